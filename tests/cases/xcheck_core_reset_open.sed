s/\.rst_n_in(rst_n)/.rst_n_in(1'b1)/
