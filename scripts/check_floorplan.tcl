source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)

# targets
set target_utilization 0.45
set utilization_tolerance 0.005
set target_aspect 1.5
set aspect_tolerance 0.01
set min_strip 20.0
set target_rows {
  north {u_tx_arb0 MY u_tx_arb1 R0 u_tx_arb2 MY u_tx_arb3 R0}
  south {u_rx_arb0 R180 u_rx_arb1 MX u_rx_arb2 R180 u_rx_arb3 MX}
}
# Each port group has its edge, and on the south edge the channel mouths of
# the south macro row that it may use.
set target_pins {
  {lane_* lane_interval_start} {east {}}
  {s_axis_* m_axis_*} {west {}}
  {pclk presetn apb_*} {south {west}}
  {ack_*} {south {centre east}}
  {clk rst_n test_mode scan_en scan_in* scan_out*} {south {centre}}
}
set target_signal_layers {met1 met4}
set target_supply_layer met5

set failures {}
proc miss {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: $message"
}

proc target_of {name} {
  global target_pins
  foreach {patterns target} $target_pins {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $target
      }
    }
  }
  return {}
}

# settings
foreach {group setting} $pin_groups {
  foreach pattern [dict get $setting ports] {
    set target [target_of $pattern]
    if {$target eq ""} {
      miss "settings: pin group $group names $pattern, which has no place in the pin plan"
    } elseif {[dict get $setting edge] ne [lindex $target 0]} {
      miss "settings: pin group $group puts $pattern on the [dict get $setting edge] edge, the pin plan on the [lindex $target 0]"
    }
  }
}
if {$core_utilization != $target_utilization} {
  miss "settings: utilization $core_utilization, the target is $target_utilization"
}
if {$core_aspect != $target_aspect} {
  miss "settings: aspect $core_aspect, the target is $target_aspect"
}
if {$edge_strip < $min_strip} {
  miss "settings: strip of $edge_strip um, the target is at least $min_strip um"
}
if {$macro_rows ne $target_rows} {
  miss "settings: macro rows $macro_rows differ from the plan's"
}
if {$signal_layers ne $target_signal_layers} {
  miss "settings: signals on [join $signal_layers -], the target is [join $target_signal_layers -]"
}
set layer_order {met1 met2 met3 met4 met5}
if {[lsearch $layer_order [lindex $clock_layers 1]] > [lsearch $layer_order [lindex $target_signal_layers 1]]} {
  miss "settings: clocks up to [lindex $clock_layers 1], above the signal layers"
}

# utilization at the floorplan
# Taps and endcaps are not part of the netlist whose area sets the outline.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set instance_area 0.0
foreach inst [$block getInsts] {
  if {[string match TAP_* [$inst getName]] || [string match ENDCAP_* [$inst getName]]} continue
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$instance_area / $core_width / $core_height}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  miss [format "floorplan: utilization %.4f, the target is %.2f" $utilization $target_utilization]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  miss [format "floorplan: core aspect %.3f, the target is %.2f" $aspect $target_aspect]
}
puts [format "check_floorplan: utilization %.4f, core %.2f x %.2f um, aspect %.3f" \
  $utilization $core_width $core_height $aspect]

# placed database
read_db $::env(LAG_CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# macros
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set unit [lindex [split [$inst getName] /] 0]
    set box [$inst getBBox]
    dict set boxes $unit [list \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getOrient]]
  }
}
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set channels {}
foreach {row banks} $target_rows {
  set previous {}
  set column 0
  foreach {unit orientation} $banks {
    if {![dict exists $boxes $unit]} {
      miss "layout: no macro under $unit"
      continue
    }
    lassign [dict get $boxes $unit] x1 y1 x2 y2 placed
    if {$placed ne $orientation} {
      miss "layout: $unit is $placed, the plan has $orientation"
    }
    if {$row eq "north" && $core_uy - $y2 < $min_strip} {
      miss [format "layout: %s leaves a north strip of %.2f um" $unit [expr {$core_uy - $y2}]]
    }
    if {$row eq "south" && $y1 - $core_ly < $min_strip} {
      miss [format "layout: %s leaves a south strip of %.2f um" $unit [expr {$y1 - $core_ly}]]
    }
    if {$column == 0 && $x1 - $core_lx < $min_strip} {
      miss [format "layout: %s leaves a west strip of %.2f um" $unit [expr {$x1 - $core_lx}]]
    }
    if {$column == 3 && $core_ux - $x2 < $min_strip} {
      miss [format "layout: %s leaves an east strip of %.2f um" $unit [expr {$core_ux - $x2}]]
    }
    if {$previous ne ""} {
      lassign [dict get $boxes $previous] px1 py1 px2
      if {$x1 <= $px2} {
        miss "layout: $unit does not lie east of $previous with a channel between them"
      } elseif {$row eq "south"} {
        dict set channels [lindex {west centre east} [expr {$column - 1}]] [list $px2 $x1]
      }
      if {$y1 != $py1} {
        miss "layout: $unit and $previous are not in one row"
      }
    }
    set previous $unit
    incr column
  }
}
if {[dict exists $boxes u_tx_arb0] && [dict exists $boxes u_rx_arb0] &&
    [lindex [dict get $boxes u_tx_arb0] 1] <= [lindex [dict get $boxes u_rx_arb0] 3]} {
  miss "layout: the transmit row does not lie north of the receive row"
}

# rows
# No row may run under a macro, and each strip beside a macro row must hold
# rows for its tie cells and taps.
set strip_rows {north 0 south 0 west 0 east 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  dict for {unit macro} $boxes {
    lassign $macro mx1 my1 mx2 my2
    if {$x1 < $mx2 && $mx1 < $x2 && $y1 < $my2 && $my1 < $y2} {
      miss "layout: row [$row getName] runs under $unit"
    }
  }
  if {[dict exists $boxes u_tx_arb0] && $y1 >= [lindex [dict get $boxes u_tx_arb0] 3]} {
    dict incr strip_rows north
  }
  if {[dict exists $boxes u_rx_arb0] && $y2 <= [lindex [dict get $boxes u_rx_arb0] 1]} {
    dict incr strip_rows south
  }
  if {[dict exists $boxes u_tx_arb0] && $x2 <= [lindex [dict get $boxes u_tx_arb0] 0]} {
    dict incr strip_rows west
  }
  if {[dict exists $boxes u_tx_arb3] && $x1 >= [lindex [dict get $boxes u_tx_arb3] 2]} {
    dict incr strip_rows east
  }
}
dict for {strip count} $strip_rows {
  if {$count == 0} {
    miss "layout: the $strip strip holds no rows"
  }
}

# pins
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$kind eq "POWER" || $kind eq "GROUND"} {
        if {[$layer getName] ne $target_supply_layer} {
          miss "layout: supply pin $name on [$layer getName], the target is $target_supply_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_signal} {
        miss "layout: pin $name on [$layer getName], above [lindex $target_signal_layers 1]"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edges {}
      if {$x <= double([$die xMin]) / $dbu + 1} { lappend edges west }
      if {$x >= double([$die xMax]) / $dbu - 1} { lappend edges east }
      if {$y <= double([$die yMin]) / $dbu + 1} { lappend edges south }
      if {$y >= double([$die yMax]) / $dbu - 1} { lappend edges north }
      set target [target_of $name]
      if {$target eq ""} {
        miss "layout: pin $name has no place in the pin plan"
        continue
      }
      lassign $target edge mouths
      if {$edge ni $edges} {
        miss "layout: pin $name is on the [join $edges /] edge, the plan puts it on the $edge"
        continue
      }
      if {[llength $mouths]} {
        set inside 0
        foreach mouth $mouths {
          if {[dict exists $channels $mouth]} {
            lassign [dict get $channels $mouth] low high
            if {$x >= $low && $x <= $high} {
              set inside 1
            }
          }
        }
        if {!$inside} {
          miss [format "layout: pin %s at x %.2f lies outside the %s channel of the south row" $name $x [join $mouths " or "]]
        }
      }
    }
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] misses"
  exit 1
}
puts "check_floorplan: PASS"
