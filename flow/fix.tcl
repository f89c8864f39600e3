source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

# LAG_FIX names the routed database, the prefix of its SPEF files and the
# database that the stage writes.
lassign $::env(LAG_FIX) input spef output
set block [open_stage $build/$input.odb]
set ::clock_tree_built 1
read_sdc $::env(LAG_SDC)
set_thread_count $route_threads

# parasitics
estimate_parasitics -placement
read_spef -corner $setup_corner $build/${spef}_max.spef
read_spef -corner $hold_corner $build/${spef}_min.spef
read_spef -corner $typical_corner $build/${spef}_nom.spef
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_stage_timing ${output}_before

proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  return [list [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# setup repair by sizing
# The second ECO round's repair reached +0.014 ns on its estimate and the
# final extraction read -0.040 ns (T37), because the nets that the round
# buffered are timed on the placement estimate until they are routed. Sizing
# and pin swaps keep every net, so the extracted wires stay valid and the
# repair's figure holds after the reroute. The margin covers the small moves
# of the resized cells.
set fix_setup_margin 0.1
global_route -start_incremental
repair_timing -setup -setup_margin $fix_setup_margin -sequence "sizeup,swap"
report_stage_timing ${output}_repair

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "fix: repair added $name"
  }
  if {[cell_state $inst] ne [dict get $before $name]} {
    lappend changed $inst
  }
}
puts "fix: [llength $changed] cells resized or with swapped pins"

# legalization
# Only the changed cells move, each with a site of padding on both sides,
# so that none abuts a cell with which it could break npc.2.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[llength $changed]} {
  set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# route
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# clear_wires also clears every net with an extension point, so it runs
# only when there is something to route.
if {[llength $changed]} {
  puts "fix: [clear_wires $touched] nets routed again"
}
global_route -end_incremental -allow_congestion
if {[llength $changed]} {
  detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
  set antenna_passes 0
  while {[check_antennas] && $antenna_passes < 3} {
    repair_antennas $diode_cell
    detailed_route -output_drc $reports/${output}_antenna_drc.rpt -verbose 1
    incr antenna_passes
  }
}
check_antennas -report_file $reports/${output}_antennas.txt
check_placement -verbose
write_db $build/$output.odb
