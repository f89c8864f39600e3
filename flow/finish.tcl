source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

# The repaired and rerouted database of the ECO stage gets its antenna
# repair, fill and supply connections here, and is written as the final
# database and DEF. The ECO stage writes its routed database first, so that
# a fault in this stage's global router leaves the repair to restart from.
set block [open_stage $build/6_1_eco.odb]
set_thread_count $route_threads

# antennas
# A repair round on routed wires inserts diodes, legalizes them and reruns
# the router from its first pass, so each round costs about a whole route.
check_antennas -report_file $reports/finish_antennas_before.txt
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 1} {
  repair_antennas $diode_cell -ratio_margin 10
  detailed_route -output_drc $reports/finish_drc.rpt -verbose 1
  incr antenna_rounds
}
puts "finish: $antenna_rounds antenna repair rounds"

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins finish

write_db $build/6_final.odb
write_def $build/6_final.def
check_antennas -report_file $reports/finish_antennas.txt
