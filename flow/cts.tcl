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
report_clock_skew > $reports/cts_skew.txt

# repair
repair_design
repair_timing -setup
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
set delay_count 0
for {set round 0} {$round < 3} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max 0 \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $ends]} break
  foreach end $ends {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_property $end endpoint] \
      -buffer_name hold_delay_$delay_count -net_name hold_delay_net_$delay_count
    incr delay_count
  }
  estimate_parasitics -placement
}
puts "cts: $delay_count hold delay cells"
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
