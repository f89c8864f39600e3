source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

set block [open_stage $build/4_1_global.odb]
read_sdc $::env(LAG_SDC)
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_supply_pins place

# timing
estimate_parasitics -placement
set report [open $reports/place_timing.txt w]
puts $report "setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
puts $report "setup tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"
puts $report "hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
puts $report "hold tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ns"
puts $report "cell area [format %.0f [expr {[rsz::design_area] * 1e12}]] um2"
close $report
report_checks -path_delay max -scenes $setup_corner -group_path_count 5 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $reports/place_setup.txt
report_checks -path_delay min -scenes $hold_corner -group_path_count 5 \
  -format full_clock_expanded > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build/4_place.odb

# picture
save_image -width 1600 [file normalize $reports/place.png]
