source flow/settings.tcl

# the transmit lanes on the host edge
dict set pin_groups lanes_transmit edge west
