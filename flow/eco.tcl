source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

# LAG_ECO names the routed database, the prefix of its SPEF files and the
# database that the round writes.
lassign $::env(LAG_ECO) input spef output

# New cells and nets are named after the round's input database, so that a
# second round on another database (the late kit's) makes no name twice.
# The tag begins with a letter, since write_verilog does not escape a name
# that begins with a digit and the netlist of T12 failed to parse on
# 6_1_eco_hold_delay_net_0.
set tag eco_$input
set block [open_stage $build/$input.odb]
set ::clock_tree_built 1

# cell pairs that break the nitride poly cut spacing, for the legalization
set npc_file [open $::env(LAG_NPC_PAIRS)]
set npc_pairs [read $npc_file]
close $npc_file
read_sdc $::env(LAG_SDC)
set_thread_count $route_threads

# parasitics
# Repair reads the setup and hold corners, extracted from the routed
# database in a stage of its own. The placement estimate comes first only
# to set the source that repair uses for the nets it changes. Without it
# their wires counted as nothing (EST-0027), and E8's second round put a
# clkbuf_1 on a net whose route came to 250.8 fF at ss.
estimate_parasitics -placement
read_spef -corner $setup_corner $build/${spef}_max.spef
read_spef -corner $hold_corner $build/${spef}_min.spef
read_spef -corner $typical_corner $build/${spef}_nom.spef
report_stage_timing ${output}_before

remove_fillers

# taps beside the macros
# The rows that run between a macro's halo and the core edge are shorter
# than the tap distance, and tapcell leaves them without a tap, so each row
# without one gets a tap in the free site nearest its centre.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set row_taps [dict create]
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] getName] eq $tap_cell} {
    dict lappend row_taps [$box yMin] [$box xMin]
  }
}
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set y [$box yMin]
  set tapped 0
  if {[dict exists $row_taps $y]} {
    foreach x [dict get $row_taps $y] {
      if {$x >= $x1 && $x < $x2} { set tapped 1 }
    }
  }
  if {$tapped} continue
  set site [[$row getSite] getWidth]
  set occupied [expr {[dict exists $row_cells $y] ? [dict get $row_cells $y] : {}}]
  set centre [expr {$x1 + (($x2 - $x1) / 2 / $site) * $site}]
  set best ""
  for {set x $x1} {$x + $tap_width <= $x2} {incr x $site} {
    set free 1
    foreach span $occupied {
      if {$x < [lindex $span 1] && $x + $tap_width > [lindex $span 0]} { set free 0; break }
    }
    if {$free && ($best eq "" || abs($x - $centre) < abs($best - $centre))} { set best $x }
  }
  if {$best eq ""} {
    error "eco: no free site for a tap in row [$row getName]"
  }
  set tap [odb::dbInst_create $block $tap_master TAP_ECO_$taps_added]
  $tap setOrient [$row getOrient]
  $tap setLocation $best $y
  $tap setPlacementStatus FIRM
  incr taps_added
}
puts "eco: $taps_added taps in short rows"

# repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# The tree's non-default rules come off before the incremental global
# route. Under congestion the router dropped them from three clock nets and
# then stopped on a heap underflow in its maze search (GRT-0183, E5); the
# sign-off command's notes on closing give the same cure for the same
# fault. The routed clock wires keep their wider spacing; only rerouted
# clock wires take the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rules taken off $ndr_nets nets"

global_route -start_incremental

# clock pins
# The tree builder hung a few registers on inner nets of the tree, whose
# wires run hundreds of microns to the next level's buffers, and their clock
# pins had the slowest edges at the typical corner (T3: 248.9 ps at
# u_rx_arb3/rdata_reg[28]/CLK, on a level-6 net that reaches 500 um south;
# 41 pins over the specification's 150 ps). Each net with such pins gets a
# buffer among them that drives only them, ahead of timing repair, which
# then answers the delay that it adds. The bar lies below the limit since
# this extraction read lower edges than sign-off's. Every such buffer is
# of the strongest size, since sign-off read 287.74 ps at
# u_rx_window/ack_out_bitmap_reg[62]/CLK behind a clkbuf_8 of this step
# (T11).
set clock_pin_bar 0.130
set slow_pins [dict create]
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  sta::redirect_string_begin
  report_slews -scenes $typical_corner $pin
  set slews [sta::redirect_string_end]
  set worst 0.0
  foreach {match slew} [regexp -all -inline {[0-9.]+:([0-9.]+)} $slews] {
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst > $clock_pin_bar} {
    dict lappend slow_pins [[$iterm getNet] getName] $pin
    dict set slow_nets [[$iterm getNet] getName] [get_nets -of_objects $pin]
  }
}
set clock_pin_buffers 0
set clock_pin_resized 0
set strong_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
dict for {name pins} $slow_pins {
  # A net that a buffer of this step already drives (an earlier round's)
  # gets that buffer's strongest size instead of a second one: in E6 a
  # clkbuf_8 among ten spread registers of a tone-map row still gave
  # 227.65 ps at tt (T4).
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match eco_*_clkpin_* [$driver getName]]} {
    if {[[$driver getMaster] getName] ne [$strong_buffer getName]} {
      $driver swapMaster $strong_buffer
      puts "eco: clock pin buffer [$driver getName] on $name resized for [llength $pins] pins"
      incr clock_pin_resized
    }
    continue
  }

  # Pins within reach of each other share a buffer at their centre. In
  # T10 one buffer took two port registers of a level-6 net 440 um apart,
  # and its own net gave 287.74 ps at tt (T11).
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  set clusters {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set joined 0
    for {set i 0} {$i < [llength $clusters]} {incr i} {
      lassign [lindex $clusters $i] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset clusters $i 2 [linsert $members end [list $pin $x $y]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $x $y [list [list $pin $x $y]]]
    }
  }
  set cell [$strong_buffer getName]
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members] / double($dbu)}]
    insert_buffer -buffer_cell $cell -net [dict get $slow_nets $name] -load_pins [lmap member $members {lindex $member 0}] \
      -location [list $x $y] -buffer_name ${tag}_clkpin_$clock_pin_buffers -net_name ${tag}_clkpin_net_$clock_pin_buffers
    puts "eco: clock pin buffer $clock_pin_buffers ($cell) on $name for [llength $members] pins"
    incr clock_pin_buffers
  }
}
puts "eco: [llength [concat {*}[dict values $slow_pins]]] clock pins over $clock_pin_bar ns at tt, $clock_pin_buffers buffers inserted, $clock_pin_resized resized"

# The weakest buffers are kept out of repair, since a new net's route
# under congestion can run several times its estimate.
set weak_buffers [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]
set_dont_use $weak_buffers

# Design repair aims below the slew and capacitance limits (in percent),
# since the reroute and the antenna diodes come after it (T11: 67 slew and
# 5 capacitance pins over at ss on the ECO's routes). At 30%, T22 still
# found 56 slew pins over 1.5 ns, 47 of them at diodes that the antenna
# passes had added and 41 within 5 ps of the limit. At 50% (T23's first
# ECO), repair resized 4,124 cells and inserted 1,452 buffers, 14,846 nets
# were to be routed again, and the detailed router stopped on congested
# guides (DRT-0352), so the margin stays at 30%.
set slew_margin 30
set cap_margin 20

# The test inputs are released while the design is repaired. Held at 0,
# their nets carry no edge, and repair left the scan enable at 2.02 ns on
# u_rx_arb1/after_last_reg[1]/SCE, which sign-off checks in both modes (T12).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# long nets
# Repair judges a net by its estimate, so a route that detoured far from
# its pins keeps its slew. In R4 u_tx_ingress/net5327 joined pins 974 um
# apart with 3,542 um of route, 1,978 um of it on met1, and gave 3.24 ns
# at ss. Every net still over a slew or capacitance limit on the extracted
# wires gets a buffer halfway to its loads, or near its driver when that
# is a macro. A net whose loads are near gets its driver's strongest size.
proc repair_long_nets {label {keep ""}} {
  global tag long_buffers long_resized
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violators [sta::redirect_string_end]
  set long_nets [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $violators] {
    # A port in the list names no pin, and its net is left alone below, so
    # it is passed over here (R6: pclk stopped the round).
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {![$db_net isSpecial] && [$db_net getSigType] eq "SIGNAL" && [llength [$db_net getBTerms]] == 0 &&
        ($keep eq "" || [$keep $db_net])} {
      dict set long_nets [get_full_name $net] $net
    }
  }
  dict for {name net} $long_nets {
    set driver [lindex [sta::net_driver_pins $net] 0]
    set loads [sta::net_load_pins $net]
    if {$driver eq "" || [llength $loads] == 0} continue
    set driver_inst [[sta::sta_to_db_pin $driver] getInst]
    if {[string match eco_*_clkpin_* [$driver_inst getName]]} continue
    lassign [sta::pin_location $driver] x0 y0
    set xs {}
    set ys {}
    foreach pin $loads {
      lassign [sta::pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) * 1e6}]
    set macro_driver [[$driver_inst getMaster] isBlock]
    if {$distance < 150 && !$macro_driver} {
      set master [$driver_inst getMaster]
      if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+_)[0-9]+$} [$master getName] -> family]} continue
      set strongest $master
      set strongest_drive 0
      foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
          if {[regexp "^${family}(\[0-9\]+)\$" [$candidate getName] -> drive] && $drive > $strongest_drive} {
            set strongest $candidate
            set strongest_drive $drive
          }
        }
      }
      if {$strongest ne $master} {
        $driver_inst swapMaster $strongest
        incr long_resized
      }
      continue
    }
    if {$macro_driver} {
      set location [list [expr {$x0 * 1e6}] [expr {$y0 * 1e6}]]
    } else {
      set location [list [expr {($x0 + $x1) / 2 * 1e6}] [expr {($y0 + $y1) / 2 * 1e6}]]
    }
    set cell [expr {[llength $loads] > 4 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
      -buffer_name ${tag}_long_$long_buffers -net_name ${tag}_long_net_$long_buffers
    incr long_buffers
  }
  puts "eco: $label: [dict size $long_nets] nets over their limits, $long_buffers buffers inserted, $long_resized drivers resized"
}
set long_buffers 0
set long_resized 0
repair_long_nets design
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $eco_setup_margin

# Repair times every net that it changes on a placement estimate, which can
# be half the routed load on a long net (T15: 0.19 against 0.39 pF on
# net3175), so the round's -0.058 ns came to -0.501 ns at sign-off. The
# extraction is read again, so that every net that kept its name times on
# its routed wires. A net that kept its cells and is over a limit there
# goes through the long-net step once more; a net that repair split still
# carries its whole old load in the extraction and is left alone. The
# drivers are then sized once more. On T15's routes this took the worst
# path from -0.73 to -0.43 ns on the extracted wires. That pass only sizes
# and swaps pins, since buffer removal crashed the resizer on re-read
# parasitics and buffering stopped it (RSZ-0074).
read_spef -corner $setup_corner $build/${spef}_max.spef
report_stage_timing ${output}_reread
proc kept_cells {net} {
  global before
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_long_nets reread kept_cells
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap"
unset_dont_use $weak_buffers
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves the paths from the scan inputs to the chains' first
# flops short (T10: -0.11 ns at ff after repair), as at the clock tree.
# The delay cells aim 50 ps past zero, since sign-off read 20 ps less than
# this extraction on such a path (T12: -0.020 ns from scan_in[2] to
# u_tx_window/port_base_reg[14]/SCD).
puts "eco: [delay_hold_endpoints ${tag}_hold_delay 0 0.05] hold delay cells"
set_case_analysis 0 [get_ports scan_en]
report_stage_timing ${output}_repair

# Cells that kept their master and place are held, so that only new and
# resized cells move and the router has only their nets to redo. A resized
# cell must stay free: held, it kept its old place and overlapped its
# neighbours (121 overlaps in E4).
proc legalize_holding {holds} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$holds $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
legalize_holding unchanged

# nitride poly cut spacing
# Some cells break npc.2 where they abut in a row, as o21ai_0 does to the
# left of and2_0 (T11: four findings, each at such a pair that the
# placement had left). scripts/npc_pairs.py lists every such pair of the
# kit's layouts. The left cell of each pair found here moves with a site
# of padding on its right, every other cell held.
proc npc_conflicts {pairs} {
  set forbidden [dict create]
  foreach {left right left_orient right_orient} $pairs {
    dict set forbidden [list $left $right $left_orient $right_orient] 1
  }
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set conflicts {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i-1] x1 x2 left
      lassign [lindex $cells $i] x3 x4 right
      if {$x2 != $x3} continue
      set key [list [[$left getMaster] getName] [[$right getMaster] getName]]
      foreach inst [list $left $right] {
        lappend key [expr {[$inst getOrient] in {R0 MX} ? "R0" : "MY"}]
      }
      if {[dict exists $forbidden $key]} {
        lappend conflicts $left
      }
    }
  }
  return $conflicts
}
proc npc_held {inst} {
  global npc_moving
  return [expr {![dict exists $npc_moving [$inst getName]]}]
}
for {set round 0} {$round < 3} {incr round} {
  set conflicts [npc_conflicts $npc_pairs]
  puts "eco: [llength $conflicts] cells abut a neighbour that breaks npc.2"
  if {![llength $conflicts]} break
  set npc_moving [dict create]
  foreach inst $conflicts {
    dict set npc_moving [$inst getName] 1
  }
  set_placement_padding -instances [get_cells [dict keys $npc_moving]] -right 1
  legalize_holding npc_held
}

# The router keeps a net's old wires, so every net on a new, resized or
# moved cell loses them and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[unchanged $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [clear_wires $touched] nets routed again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

# antennas
# Diodes go in on the routed wires in the router's own session, which then
# routes only what the repair changed. T10's two passes left 253, 28 and 4
# nets, so a third pass follows.
set antenna_passes 0
while {[check_antennas] && $antenna_passes < 3} {
  repair_antennas $diode_cell
  detailed_route -output_drc $reports/${output}_antenna_drc.rpt -verbose 1
  incr antenna_passes
}

# diodes at the pins still over the rule
# repair_antennas passes over a net that already carries diodes (GRT-0243),
# so a pin that its passes left over the rule keeps its fault (T22:
# u_rx_window/_10048_/B1 at 610.67 against 400 on met1, on a net whose
# diodes sat at other pins). Each such pin gets a diode of its own beside
# its cell; the legalization below places it, and its net is routed again.
proc antenna_pins {report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins [dict create]
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "eco: antenna report line without its net and pin: $line"
      }
      dict set pins $pin $net
    }
  }
  return $pins
}
set pin_diodes 0
proc place_pin_diodes {report} {
  global block diode_cell tag pin_diodes
  set left_pins [antenna_pins $report]
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set nets {}
  dict for {pin_name net_name} $left_pins {
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "eco: antenna pin $pin_name has no instance"
    }
    # The report escapes brackets. A database read from a netlist keeps the
    # escapes in its names and one built in the flow may not, so both are
    # tried.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $net_name]]
    }
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "eco: antenna pin $pin_name or net $net_name not in the database"
    }
    set diode [odb::dbInst_create $block $diode_master ${tag}_pin_diode_$pin_diodes]
    set box [$inst getBBox]
    $diode setOrient [$inst getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend nets $net
    incr pin_diodes
  }
  puts "eco: [dict size $left_pins] pins over the antenna rule, [llength $nets] diodes placed beside them"
  return $nets
}

# diodes beside tie cells
# The antenna repair placed two diodes inside a tie cell's padding (E10),
# so the diodes are legalized again with every other cell held. The nets of
# those that moved, and of the new pin diodes, lose their wires and are
# routed again, as above: in E10 the router, left to mend them itself, kept
# the old wires, and both diodes were left open.
proc not_diode {inst} {
  global diode_cell
  return [expr {[[$inst getMaster] getName] ne $diode_cell}]
}
proc legalize_diodes {pin_diode_nets label} {
  global block reports output
  set diodes [dict create]
  foreach inst [$block getInsts] {
    if {![not_diode $inst]} {
      dict set diodes [$inst getName] [$inst getLocation]
    }
  }
  global_route -start_incremental
  legalize_holding not_diode
  set moved_nets {}
  dict for {name location} $diodes {
    set diode [$block findInst $name]
    if {[$diode getLocation] ne $location} {
      foreach iterm [$diode getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend moved_nets [$net getName]
        }
      }
    }
  }
  foreach net $pin_diode_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[lsearch -exact $moved_nets [$net getName]] < 0} {
      lappend moved_nets [$net getName]
    }
  }
  puts "eco: $label: [llength $moved_nets] nets of diodes routed again, [dict size $diodes] diodes legalized"
  global_route -end_incremental -allow_congestion
  if {[llength $moved_nets]} {
    detailed_route -output_drc $reports/${output}_${label}_drc.rpt -verbose 1
  }
}

# The reroute of a pin diode's net can push a neighbour onto a long met1
# run (on T23's routes, with one pin diode placed, net3218 rose to a side
# ratio of 1030 at u_rx_window/_10031_/A2), so the pin diodes are placed
# in up to three rounds, each on the antenna check of the last.
check_antennas -report_file $reports/${output}_antennas_left_0.txt
legalize_diodes [place_pin_diodes $reports/${output}_antennas_left_0.txt] diode
set diode_round 1
while {$diode_round < 3 && [check_antennas -report_file $reports/${output}_antennas_left_$diode_round.txt]} {
  legalize_diodes [place_pin_diodes $reports/${output}_antennas_left_$diode_round.txt] pin_diode_$diode_round
  incr diode_round
}
check_antennas -report_file $reports/${output}_antennas.txt

check_placement -verbose
write_db $build/$output.odb
