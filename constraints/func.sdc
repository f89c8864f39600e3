# clocks
create_clock -name clk -period 12.8 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# mode
# Both test inputs are tied low in operation, which closes the scan muxes and
# the reset bypasses and leaves every clock gate to its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# lanes
set lane_inputs [get_ports {lane_rx_data* lane_rx_first* lane_rx_valid* lane_tx_ready* lane_interval_start}]
set lane_outputs [get_ports {lane_tx_data* lane_tx_first* lane_tx_valid* lane_rx_ready*}]
set_input_delay {*}$core -max 8.3 $lane_inputs
set_input_delay {*}$core -min 0.0 $lane_inputs
set_output_delay {*}$core -max 8.3 $lane_outputs
set_output_delay {*}$core -min 0.0 $lane_outputs

# host streams
set host_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready}]
set host_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 5.8 $host_inputs
set_input_delay {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max 5.8 $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# acknowledgments
set ack_inputs [get_ports {ack_in_bitmap* ack_in_base* ack_in_valid ack_out_ready}]
set ack_outputs [get_ports {ack_in_ready ack_out_bitmap* ack_out_base* ack_out_valid}]
set_input_delay {*}$core -max 6.4 $ack_inputs
set_input_delay {*}$core -min 0.0 $ack_inputs
set_output_delay {*}$core -max 6.4 $ack_outputs
set_output_delay {*}$core -min 0.0 $ack_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports
# They carry nothing in this mode, but once the chains are stitched the first
# and last flop of each chain meet them, so they keep their shift budget
# against the clock of their chain (chain 15 is the pclk one).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 10.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 10.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_n and presetn are asynchronous and reach only the first stages of their
# reset synchronizers here. Their paths are bounded to one core period, and a
# hold check against a clock they do not follow means nothing.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings
set request_first [get_pins {u_regs/u_request_sync/sync_stage_reg[0]/D}]
set acknowledge_first [get_pins {u_regs/u_acknowledge_sync/sync_stage_reg[0]/D}]
set reset_stretch [get_pins {u_regs/u_core_reset_stretch/sync_stage_reg*/RESET_B}]
set apb_held [get_cells {u_regs/held_addr_reg* u_regs/held_write_reg u_regs/tm_wdata_reg*}]
set core_held [get_cells {u_regs/core_rdata_reg*}]

# The request and the acknowledge each enter the other domain through a
# two-stage synchronizer, whose first stage may go metastable by design.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to $request_first
set_false_path -hold -from [get_clocks pclk] -to $request_first
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first

# Address, write data and direction are loaded as the request rises and held
# until the acknowledge returns, and the core reads them only after its
# synchronized request, at least one clk cycle later. The held write data
# drive tm_wdata directly, and synthesis names the register after that port.
set_max_delay 12.8 -ignore_clock_latency -from $apb_held -to [get_clocks clk]
set_false_path -hold -from $apb_held -to [get_clocks clk]

# Read data are loaded with the acknowledge and held until the next request,
# with no reset, so a core reset does not change them either. The APB side
# takes them only after its synchronized acknowledge.
set_max_delay 12.8 -ignore_clock_latency -from $core_held -to [get_clocks pclk]
set_false_path -hold -from $core_held -to [get_clocks pclk]

# The synchronized core reset clears the pclk-side reset synchronizer that
# tells the APB side the core is in reset. Its release is synchronized there.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to $reset_stretch
set_false_path -hold -from [get_clocks clk] -to $reset_stretch
