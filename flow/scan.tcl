source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

set block [open_stage $build/4_place.odb]
read_sdc $::env(LAG_SDC)

# scan flops by clock
set domain_of {}
foreach domain [dict keys $scan_domains] {
  foreach cell [all_registers -clock $domain -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![string match sky130_fd_sc_hd__s* [get_property $cell ref_name]]} continue
    if {[dict exists $domain_of $name]} {
      error "scan: $name is clocked by both [dict get $domain_of $name] and $domain"
    }
    dict set domain_of $name $domain
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {![dict exists $domain_of [$inst getName]]} {
    error "scan: [$inst getName] is clocked by no scan domain"
  }
}

# Every stage of a synchronizer but the last must feed only the next, so the
# stages of each synchronizer enter a chain together and in order.
proc scan_units {block domain_of domain} {
  set groups {}
  set units {}
  dict for {name flop_domain} $domain_of {
    if {$flop_domain ne $domain} continue
    set inst [$block findInst $name]
    if {[regexp {^(.*)/sync_stage_reg\\?\[([0-9]+)\\?\]$} $name -> owner stage]} {
      dict set groups $owner $stage $inst
    } else {
      lappend units [list $inst]
    }
  }
  dict for {owner stages} $groups {
    set members {}
    foreach stage [lsort -integer [dict keys $stages]] {
      lappend members [dict get $stages $stage]
    }
    lappend units $members
  }
  return $units
}

# Chains fan out from the scan pins in sectors. Each sector is walked out in
# its first half and back in its second, in rings that alternate direction.
# The port paths have only what the port budget leaves of a cycle, so every
# chain starts and ends on one of the flops nearest the pins, and the long hop
# out to a far sector is a path between two flops.
set scan_pins {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} {
    lappend scan_pins [$bterm getBBox]
  }
}
set pins_x [expr {[tcl::mathop::+ {*}[lmap box $scan_pins {$box xCenter}]] / double([llength $scan_pins])}]
set pins_y [expr {[tcl::mathop::+ {*}[lmap box $scan_pins {$box yCenter}]] / double([llength $scan_pins])}]

proc polar {unit} {
  global pins_x pins_y
  lassign [[lindex $unit 0] getLocation] x y
  set dx [expr {$x - $pins_x}]
  set dy [expr {$y - $pins_y}]
  return [list [expr {hypot($dx, $dy)}] [expr {atan2($dy, $dx)}]]
}

proc serpentine {units band outward} {
  set keyed {}
  foreach unit $units {
    lassign [polar $unit] radius angle
    set ring [expr {int($radius / $band)}]
    if {$ring % 2} { set angle [expr {-$angle}] }
    if {!$outward} { set ring [expr {-$ring}] }
    lappend keyed [list $ring $angle $unit]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc split_by_count {units parts} {
  set total 0
  foreach unit $units { incr total [llength $unit] }
  set result {}
  set part {}
  set count 0
  set index 1
  foreach unit $units {
    lappend part $unit
    incr count [llength $unit]
    if {$index < $parts && $count >= $index * $total / double($parts)} {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  return $result
}

set band [expr {$scan_band * [$block getDbUnitsPerMicron]}]
set chains {}
proc by_polar {units index} {
  set keyed [lmap unit $units {list [lindex [polar $unit] $index] $unit}]
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

dict for {domain count} $scan_domains {
  set units [by_polar [scan_units $block $domain_of $domain] 0]
  set ends [by_polar [lrange $units 0 [expr {2 * $count - 1}]] 1]
  set sectors [split_by_count [by_polar [lrange $units [expr {2 * $count}] end] 1] $count]
  foreach sector $sectors {head tail} $ends {
    lassign [split_by_count $sector 2] out back
    set order {}
    foreach unit [concat [list $head] [serpentine $out $band 1] [serpentine $back $band 0] [list $tail]] {
      lappend order {*}$unit
    }
    lappend chains [list $domain $order]
  }
}

# scan input buffers
set index 0
foreach chain $chains {
  set first [lindex $chain 1 0]
  set port_net [[$block findBTerm scan_in\[$index\]] getNet]
  set scan_input [$first findITerm SCD]
  $scan_input disconnect
  $scan_input connect $port_net
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets "scan_in\[$index\]"] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
  incr index
}

# stitch
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_enable [[$scan_enable_buffer findITerm X] getNet]
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [[lindex $order 0] findITerm SCD]
  set previous_net [$previous getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    if {$inst ne [lindex $order 0]} {
      $scan_input disconnect
      $scan_input connect $previous_net
    }
    set output [$inst findITerm Q]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$inst getName]_scan_q]
      $output connect $previous_net
    }
  }

  # The RTL ties every scan output low, and the outputs must still read 0
  # outside shift. The tie cell is replaced by a gate of the last flop with
  # the scan enable, which also leaves the port without a path in mode func.
  set port_net [[$block findBTerm scan_out\[$index\]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set buffer_input [$buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} {
      error "scan: scan_out\[$index\] is driven through [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] scan_out_gate_$index]
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated_net
  $buffer_input connect $gated_net
  incr index
}

# checks
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} continue
  set output [$inst findITerm Q]
  if {[$scan_input getNet] eq [$output getNet]} {
    error "scan: [$inst getName] is left out of every chain"
  }
  if {[regexp {/sync_stage_reg\\?\[0\\?\]$} [$inst getName]]} {
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      if {![regexp {/sync_stage_reg\\?\[1\\?\]$} [[$iterm getInst] getName]]} {
        error "scan: first stage [$inst getName] feeds [[$iterm getInst] getName]"
      }
    }
  }
}

# chain order
set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain order
  puts $report "chain $index clock $domain flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  incr index
}
set index 0
foreach chain $chains {
  lassign $chain domain order
  puts $report ""
  puts $report "chain $index"
  puts $report "  scan_in\[$index\]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts $report "  scan_out\[$index\]"
  incr index
}
close $report

# repair
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_supply_pins scan

write_db $build/5_1_scan.odb
