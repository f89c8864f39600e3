s/(scan_in\[0\])/(1'b0)/
