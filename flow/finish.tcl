source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

# The repaired and rerouted database of the ECO's second round gets its
# fill and supply connections here, and is written as the final database
# and DEF.
set block [open_stage $build/6_2_eco.odb]

# antennas
# The antennas are only reported. A repair round on the routed wires
# (repair_antennas, then detailed_route from its first pass) stopped in
# E6's third pass on a reset pin for which the router found no access point
# (DRT-1231), although its pin access step gave that pin three. Destroying
# the wires of that net and routing again met the same fault on another
# reset pin, and the third route ended with 11,158 violations that its
# passes no longer touched. Until the cause is found, the round is left out
# and the antennas stay an open item of the sign-off.
check_antennas -report_file $reports/finish_antennas.txt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins finish

write_db $build/6_final.odb
write_def $build/6_final.def
