source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

# LAG_LATE names the copy of the base's final database, the prefix of its
# SPEF files from the late extraction and the database that the stage
# writes.
lassign $::env(LAG_LATE) input spef output
set block [open_stage $build/$input.odb]

# The installed Liberty is read after the late one, so that the banned
# cells keep their timing until they are replaced. Swapping the master of
# a cell that has no Liberty stops OpenROAD on a segmentation fault in
# equivCellsArcs. Every cell that the late release keeps is the same in
# both files.
foreach corner $corners {
  read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
set_dont_use [get_lib_cells [lmap cell $dont_use_cells {string cat */ $cell}]]

set ::clock_tree_built 1
read_sdc $::env(LAG_SDC)
set_thread_count $route_threads

# parasitics
# The placement estimate is made first only to set the source for the nets
# that the stage changes (EST-0027, as in the flow's ECO).
proc read_parasitics {} {
  global build spef setup_corner hold_corner typical_corner
  estimate_parasitics -placement
  read_spef -corner $setup_corner $build/${spef}_max.spef
  read_spef -corner $hold_corner $build/${spef}_min.spef
  read_spef -corner $typical_corner $build/${spef}_nom.spef
}
read_parasitics
report_stage_timing ${output}_before

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# banned cells
# A drive-1 scan flop becomes the drive-2 flop of the same function, which
# has the same pins and is one site wider.
set db [ord::get_db]
set flops_swapped 0
set splits {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned_cells} continue
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    error "late: banned master $master has no drive suffix"
  }
  if {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
    set twin [$db findMaster ${family}_2]
    if {$twin eq "NULL" || "${family}_2" in $banned_cells} {
      error "late: no drive-2 flop for [$inst getName] ($master)"
    }
    $inst swapMaster $twin
    incr flops_swapped
  } else {
    lappend splits $inst
  }
}
puts "late: $flops_swapped scan flops swapped to drive 2"

# The other banned cells are split in two levels. An a2111o(i) or
# o2111a(i) keeps its name as the three-input a211o(i) or o211a(i) of the
# same drive, fed by an or2 or and2 of two of B1, C1 and D1. The two that
# arrive first take the extra level, so the latest input stays one gate
# from the output. A mux4 becomes three mux2, with S1 on the last.
proc latest_arrival {inst pin} {
  set net [get_nets -quiet -of_objects [get_pins [$inst getName]/$pin]]
  set latest -1e30
  if {$net eq ""} { return $latest }
  foreach driver [sta::net_driver_pins $net] {
    foreach edge {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $driver $edge]
      if {[string is double -strict $arrival]} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  return $latest
}

proc drive_of {family drive} {
  global db banned_cells
  foreach size [list $drive 1 2 4] {
    set name sky130_fd_sc_hd__${family}_$size
    if {[$db findMaster $name] ne "NULL" && $name ni $banned_cells && $size >= $drive} {
      return [$db findMaster $name]
    }
  }
  error "late: no allowed size of $family for drive $drive"
}

proc place_cell {master name location orient} {
  set cell [odb::dbInst_create [ord::get_db_block] $master $name]
  $cell setOrient $orient
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  return $cell
}

set plans {}
foreach inst $splits {
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> family drive
  set order {}
  if {$family ne "mux4"} {
    set order [lsort -real -index 1 [lmap pin {B1 C1 D1} {list $pin [latest_arrival $inst $pin]}]]
  }
  lappend plans [list [$inst getName] $family $drive $nets [$inst getLocation] [$inst getOrient] $order]
}

set cells_split 0
set cells_added 0
foreach plan $plans {
  lassign $plan name family drive nets location orient order
  odb::dbInst_destroy [$block findInst $name]

  # A new net never takes the name of a new cell. In L3 sign-off read no
  # or partial parasitics on 44 nets named like their driving cell.
  set inner_net [odb::dbNet_create $block ${name}_split_net]
  if {$family eq "mux4"} {
    set second_net [odb::dbNet_create $block ${name}_split1_net]
    set low [place_cell [drive_of mux2 1] ${name}_split $location $orient]
    set high [place_cell [drive_of mux2 1] ${name}_split1 $location $orient]
    set main [place_cell [drive_of mux2 $drive] $name $location $orient]
    foreach {cell pin net} [list \
        $low A0 [dict get $nets A0] $low A1 [dict get $nets A1] $low S [dict get $nets S0] $low X $inner_net \
        $high A0 [dict get $nets A2] $high A1 [dict get $nets A3] $high S [dict get $nets S0] $high X $second_net \
        $main A0 $inner_net $main A1 $second_net $main S [dict get $nets S1] $main X [dict get $nets X]] {
      [$cell findITerm $pin] connect $net
    }
    incr cells_added 2
  } else {
    set inner_family [expr {[string index $family 0] eq "a" ? "or2" : "and2"}]
    set inner [place_cell [drive_of $inner_family 1] ${name}_split $location $orient]
    set main [place_cell [drive_of [string map {2111 211} $family] $drive] $name $location $orient]
    lassign [lmap entry $order {lindex $entry 0}] first second last
    [$inner findITerm A] connect [dict get $nets $first]
    [$inner findITerm B] connect [dict get $nets $second]
    [$inner findITerm X] connect $inner_net
    foreach pin {A1 A2} {
      [$main findITerm $pin] connect [dict get $nets $pin]
    }
    [$main findITerm B1] connect [dict get $nets $last]
    [$main findITerm C1] connect $inner_net
    set output_pin [expr {[dict exists $nets Y] ? "Y" : "X"}]
    [$main findITerm $output_pin] connect [dict get $nets $output_pin]
    incr cells_added
  }
  incr cells_split
}
global_connect
puts "late: $cells_split cells split, $cells_added cells added"

# Repair refuses to start on the estimate that these edits leave behind
# (EST-0104), so the parasitics are read again.
read_parasitics
report_stage_timing ${output}_swap

# port registers
# The late rules put registers on port paths more than sign-off's 500 ps
# ahead of the mean clock arrival (T30); eco/port_balance.tcl gives their
# clock drivers delay cells, and leaves the parasitics read again.
source eco/port_balance.tcl
set port_delays [balance_port_registers $reports/${output}_port_balance.txt read_parasitics]
puts "late: $port_delays clock delay cells in front of early port registers"

# SRAM outputs
# The SRAM's Liberty limits each output to 27.56 fF. In L11 sign-off read
# 27.62 fF at ss on u_rx_arb1/u_sram/u_macro/dout0[25], where the flow's
# extraction read 27.49 fF, so neither round's long-net step saw it, and
# design repair, with its 20% margin, left that net and 13 other SRAM
# outputs above 75% of the limit as they were. Each SRAM output net above
# 75% of the limit at ss gets a buffer beside the pin, so that the SRAM
# drives only that buffer's input and a short wire, and a later reroute of
# the rest of the net loads the buffer and not the SRAM.
set sram_cap_share 0.75
set sram_cap_limit ""
set sram_lib_file [open $build/lib/${sram}_$setup_corner.lib]
foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $sram_lib_file]] {
  if {$sram_cap_limit eq "" || $value < $sram_cap_limit} { set sram_cap_limit $value }
}
close $sram_lib_file
if {$sram_cap_limit eq ""} {
  error "late: no max_capacitance in $build/lib/${sram}_$setup_corner.lib"
}
set sram_buffers 0
set sram_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    incr sram_nets
    sta::redirect_string_begin
    report_net -digits 5 -corner $setup_corner [get_full_name $net]
    set net_report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)} $net_report -> capacitance]} {
      error "late: no total capacitance for [get_full_name $net]"
    }
    if {$capacitance <= $sram_cap_share * $sram_cap_limit} continue
    set loads [sta::net_load_pins $net]
    if {![llength $loads]} continue
    lassign [sta::pin_location [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -load_pins $loads \
      -location [list [expr {$x * 1e6}] [expr {$y * 1e6}]] \
      -buffer_name late_sram_$sram_buffers -net_name late_sram_net_$sram_buffers
    puts "late: SRAM output [$inst getName]/[[$iterm getMTerm] getName] at $capacitance pF, buffered"
    incr sram_buffers
  }
}
if {!$sram_nets} {
  error "late: no SRAM output net found"
}
puts "late: $sram_buffers of $sram_nets SRAM output nets above [expr {$sram_cap_share * 100}]% of $sram_cap_limit pF buffered"

# repair
# As in the flow's ECO, the weakest buffers stay out of design and setup
# repair, design repair keeps its margins, and scan_en is released for hold
# repair.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]
set_dont_use $weak_buffers
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $weak_buffers
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
report_stage_timing ${output}_repair

# legalization
# Cells that kept master and place are held, so that only the swapped,
# split, new and resized cells move.
proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# nets to route again
# A cell that kept its place but changed master keeps the wires of the pins
# whose shapes are the same in both masters. Every other net on a new,
# moved or changed cell loses its wires.
proc pin_shapes {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} { return {} }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set touched [dict create]
set cells_moved 0
set cells_resized 0
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  set name [$inst getName]
  set same_place 0
  set old_master ""
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_name location orient
    set old_master [$db findMaster $old_name]
    set same_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
    if {!$same_place} { incr cells_moved }
    if {$old_name ne [[$inst getMaster] getName] && $old_name ni $banned_cells} { incr cells_resized }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [[$iterm getMTerm] getName]
    if {$same_place && [pin_shapes $old_master $pin] eq [pin_shapes [$inst getMaster] $pin]} continue
    dict set touched [$net getName] $net
  }
}
set nets_rerouted [clear_wires $touched]
set new_cells [llength [lmap inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set inst
}]]
set report [open $reports/${output}_changes.txt w]
puts $report "scan flops swapped   $flops_swapped"
puts $report "cells split          $cells_split"
puts $report "SRAM outputs buffered $sram_buffers"
puts $report "clock delay cells    $port_delays"
puts $report "cells added          $new_cells"
puts $report "cells resized        $cells_resized"
puts $report "cells moved          $cells_moved"
puts $report "nets routed again    $nets_rerouted"
close $report

# route
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

# The antennas of the new routes are repaired by the ECO round that
# follows, in its router's session.
check_antennas -report_file $reports/${output}_antennas.txt
check_placement -verbose
write_db $build/$output.odb
