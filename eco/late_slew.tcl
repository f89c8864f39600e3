source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

# Slew repair after the late kit's ECO rounds, on the extraction of the
# second round's routes.
#
# The rounds' long-net step takes a net whose loads lie on both sides of its
# driver for a short net, since their centroid lies near the driver, and only
# sizes the driver. This stage splits each net whose pins are over their
# slew or capacitance limit into clusters of loads no wider than
# slew_cluster_span, and drives each cluster through a buffer of its own at
# its centroid. A buffer at the loads leaves the wire up to them on the
# driver, so where the driver's own pin is over its limit and the loads form
# one cluster, the buffer goes beside the driver instead.
#
# LAG_LATE_SLEW names the routed database, the prefix of its SPEF files and
# the database that the stage writes.
lassign $::env(LAG_LATE_SLEW) input spef output
set tag late_slew
set slew_cluster_span 250.0
set block [open_stage $build/$input.odb]
set ::clock_tree_built 1
read_sdc $::env(LAG_SDC)
set_thread_count $route_threads

estimate_parasitics -placement
read_spef -corner $setup_corner $build/${spef}_max.spef
read_spef -corner $hold_corner $build/${spef}_min.spef
read_spef -corner $typical_corner $build/${spef}_nom.spef
report_stage_timing ${output}_before

# Both modes: the scan enable and test mode nets carry edges in mode shift.
unset_case_analysis [get_ports {scan_en test_mode}]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set nets [dict create]
set driver_over [dict create]
# A clock net or a port's net is not split here; it is listed and left to
# sign-off.
set passed_over {}
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "late_slew: violator $name is not a pin"
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]]} {
    lappend passed_over "$name on [get_full_name $net]"
    continue
  }
  dict set nets [get_full_name $net] $net
  if {[get_property $pin direction] eq "output"} {
    dict set driver_over [get_full_name $net] [lmap value [sta::pin_location $pin] {expr {$value * 1e6}}]
  }
}

# Loads are split at the widest gap along the longer side of their box
# until each group spans at most slew_cluster_span (width plus height).
proc clusters {loads} {
  global slew_cluster_span
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $slew_cluster_span || [llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $loads]
  set split 1
  set widest -1.0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
    if {$gap > $widest} {
      set widest $gap
      set split $i
    }
  }
  return [concat [clusters [lrange $sorted 0 $split-1]] [clusters [lrange $sorted $split end]]]
}

set report [open $reports/${output}_nets.txt w]
foreach entry $passed_over {
  puts $report "passed over: $entry"
}
set buffers 0
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}
global_route -start_incremental
dict for {name net} $nets {
  set loads [lmap pin [sta::net_load_pins $net] {
    lassign [sta::pin_location $pin] x y
    list $pin [expr {$x * 1e6}] [expr {$y * 1e6}]
  }]
  set groups [clusters $loads]
  set at_driver [expr {[llength $groups] == 1 && [dict exists $driver_over $name]}]
  puts $report "$name: [llength $loads] loads in [llength $groups] clusters[expr {$at_driver ? ", driver over its limit" : ""}]"
  foreach group $groups {
    set pins [lmap entry $group {lindex $entry 0}]
    if {$at_driver} {
      lassign [dict get $driver_over $name] x y
    } else {
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    }
    set cell [expr {[llength $pins] > 4 ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name ${tag}_$buffers -net_name ${tag}_net_$buffers
    puts $report [format "  %s %d loads at (%.0f, %.0f)" $cell [llength $pins] $x $y]
    incr buffers
  }
}
close $report
puts "late_slew: [dict size $nets] nets over their limits, $buffers buffers inserted"

# legalization
# Only the new buffers move, each with a site of padding on both sides, so
# that none abuts a cell with which it could break npc.2.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
if {[llength $new_insts] != $buffers} {
  error "late_slew: [llength $new_insts] new cells found for $buffers buffers"
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {$buffers} {
  set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 1 -right 1
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

# route
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# clear_wires also takes the wires off every net that carries an extension
# point (about 1,550 in T34), so with no buffer it would leave those nets
# cleared and unrouted; it runs only when there is something to route.
if {$buffers} {
  puts "late_slew: [clear_wires $touched] nets routed again"
}
global_route -end_incremental -allow_congestion
if {$buffers} {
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
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
read_spef -corner $setup_corner $build/${spef}_max.spef
read_spef -corner $hold_corner $build/${spef}_min.spef
read_spef -corner $typical_corner $build/${spef}_nom.spef
report_stage_timing ${output}_after
write_db $build/$output.odb
