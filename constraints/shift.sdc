# clocks
# The tester drives both clock ports at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# mode
# test_mode bypasses the reset synchronizers and scan_en selects the scan
# inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while the chains shift. With the
# synchronizers bypassed, a reset input timed like data at 10 ns would have
# to reach thousands of flops and both reset synchronizers within the cycle.
set_case_analysis 1 [get_ports {rst_n presetn}]

# crossings
# The chains are stitched within each clock domain, so while they shift no
# captured path crosses between clk and pclk. The crossings' own paths end
# on D inputs, which the scan enable, held at 1, deselects in every flop,
# but the library's hold check on D has no condition on it, and the two
# trees' insertion delays differ by about 4 ns: those checks failed hold by
# up to 2.67 ns at ss in T4. Each crossing is bounded as in mode func, by
# one core clock period without the trees' latency, and its hold check is
# false.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No captured path runs from pclk to clk while the chains shift (above).
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from clk to pclk.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No captured path runs from clk to pclk while the chains shift (above).
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {lane_tx_data* lane_tx_first* lane_tx_valid* lane_rx_ready*}]
set_load 0.010 [get_ports {s_axis_tready m_axis_t* ack_in_ready ack_out_bitmap* ack_out_base* ack_out_valid}]
set_load 0.010 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is characterised at the typical corner only, so its arcs
# carry twice the derate of the kit cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The kit limits the SRAM address and mask pins to 0.04 ns, which no cell can
# drive, and the flow reads a copy of its Liberty without that limit. Every pin
# is held to 1.5 ns, the kit cells' own limit, in its place.
set_max_transition 1.5 [current_design]

# port budgets
# Every port has 10 ns each way against the clock of its domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set core_inputs [get_ports {rst_n test_mode scan_en lane_rx_data* lane_rx_first* lane_rx_valid* lane_tx_ready* lane_interval_start s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready ack_in_bitmap* ack_in_base* ack_in_valid ack_out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {lane_tx_data* lane_tx_first* lane_tx_valid* lane_rx_ready* s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid ack_in_ready ack_out_bitmap* ack_out_base* ack_out_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
