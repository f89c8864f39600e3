/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_core_reset_sync\/sync_stage_reg\[[01]\] /,/;$/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
/^ *sky130_fd_sc_hd__[a-z0-9_]* \\u_core_reset_sync\/u_bypass /,/;$/s/\.A1([^)]*)/.A1(1'b1)/
