source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

set block [open_stage $build/5_1_scan.odb]
read_sdc $::env(LAG_SDC)
estimate_parasitics -placement

# clock trees
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the tree, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LAG_SDC)
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# clock balance
# The tree builder brings the branches behind the clock gates out about
# 0.7 ns ahead of the free flops, which breaks the skew bar at the port
# registers. Each gate whose registers are early on average gets a delay cell
# in front of its clock pin, sized to the difference, and a free register
# that is still early gets one of its own.
proc clock_gate_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return [$inst getName] }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set iterm $term }
    }
  }
}

proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate [clock_gate_of $iterm]
    dict lappend arrivals [expr {$gate eq "" ? "free" : $gate}] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc mean_arrival {entries} {
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  return [expr {$total / [llength $entries]}]
}

set gate_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[string match *sdlclkp* [get_property $cell ref_name]]} {
    dict set gate_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
}

set delay_cells {
  0.75 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.42 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.28 sky130_fd_sc_hd__clkdlybuf4s15_1
}
proc delay_cell_for {deficit} {
  foreach {delay master} $::delay_cells {
    if {$deficit >= 0.8 * $delay} { return $master }
  }
  return ""
}

set clock_delay_count 0
for {set round 0} {$round < 2} {incr round} {
  set arrivals [clock_arrivals]
  set free_mean [mean_arrival [dict get $arrivals free]]
  dict for {gate entries} $arrivals {
    if {$gate eq "free"} continue
    set master [delay_cell_for [expr {$free_mean - [mean_arrival $entries]}]]
    if {$master eq ""} continue
    set clock_pin [get_pins -of_objects [dict get $gate_cells $gate] -filter "lib_pin_name==CLK"]
    insert_buffer -buffer_cell $master -load_pins $clock_pin \
      -buffer_name clock_delay_$clock_delay_count -net_name clock_delay_net_$clock_delay_count
    incr clock_delay_count
  }
  detailed_placement
  estimate_parasitics -placement
}

set arrivals [clock_arrivals]
set free_mean [mean_arrival [dict get $arrivals free]]
foreach entry [dict get $arrivals free] {
  lassign $entry pin arrival
  set master [delay_cell_for [expr {$free_mean - 0.2 - $arrival}]]
  if {$master eq ""} continue
  insert_buffer -buffer_cell $master -load_pins $pin \
    -buffer_name clock_delay_$clock_delay_count -net_name clock_delay_net_$clock_delay_count
  incr clock_delay_count
}
puts "cts: $clock_delay_count clock delay cells"
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# repair
# The test inputs are released for design repair, since held at 0 their
# nets carry no edge and the scan enable kept a 2.02 ns slew until the ECO
# (T12).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement

# The chains shift only with scan_en high, so the enable is released while
# hold is repaired, to cover the scan paths as well.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves the paths from the scan inputs short. They have little
# setup slack, because the SCD setup time is 0.8 ns at ss, so small delay
# cells go in front of each endpoint, one a round, until hold is met without
# the margin.
puts "cts: [delay_hold_endpoints hold_delay] hold delay cells"
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
check_placement -verbose
global_connect
check_supply_pins cts

# timing
estimate_parasitics -placement
report_stage_timing cts

write_db $build/5_2_cts.odb

source scripts/clock_report.tcl
clock_report $reports/cts_clocks.txt
