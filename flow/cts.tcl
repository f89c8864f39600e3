source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

set block [open_stage $build/5_1_scan.odb]
read_sdc $::env(LAG_SDC)
estimate_parasitics -placement

# clock trees
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The APB tree is small and is left to the tree builder.
clock_tree_synthesis -clk_nets pclk -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# clk tree
# The tree is built level by level from the registers up. Each level groups
# its sinks by halving them at the median of the longer side until every
# group fits the level's count and load, and puts a cell at the group's
# centre to drive it. A group's load is its pins and a wire of the box's half
# perimeter times max(1, 0.4 sqrt(n)), the usual length of a Steiner tree
# over n pins. The registers are the leaf level's sinks, and each level's
# cells are the sinks of the next.
#
# Levels and sizes (Physical design, Clock trees): the leaf load keeps
# the edge at the registers under 150 ps at tt with a clkbuf_16; the upper
# levels are inverters, about 0.2 ns faster a level than buffers of the same
# drive, in pairs so that every level that registers or gates hang on drives
# the clock uninverted (the stage stops otherwise). The trunk level sits at
# the point of each group's box nearest the pin, and the root in the strip
# beside the pin, so that the port drives a short stub and the trunk fans
# out from the mouth of the centre channel.
#
# Clock gates are all sdlclkp_4. A gate whose registers are a small load
# drives them itself and stands in for a leaf cell: its clock pin is a sink
# of the branch level. Otherwise it drives leaf cells of its own and stands
# in for a branch cell, as a sink of the rib level. Where those leaf cells
# are still a large load (the serializer clocks and the widest gated group),
# it drives branch cells of its own and its clock pin is a sink of the trunk
# level, so that the gate, slower than a cell of the tree, stands in for the
# spine and the rib.
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_levels {
  leaf {count 24 load 0.085 cell sky130_fd_sc_hd__clkbuf_16}
  branch {count 12 load 0.30 cell sky130_fd_sc_hd__clkbuf_16}
  rib {count 10 load 0.35 cell sky130_fd_sc_hd__clkinv_8}
  spine {count 8 load 0.50 cell sky130_fd_sc_hd__clkinv_16}
  trunk {count 8 load 0.60 cell sky130_fd_sc_hd__clkinv_16 place pin}
}
set clock_root_cell sky130_fd_sc_hd__clkinv_16
set direct_gate_load 0.04
set direct_gate_level branch
set leaf_gate_level rib
set branch_gate_load 0.14
set branch_gate_level trunk
# pF per um, between met3 and met4
set clock_wire_cap 0.00018

proc pin_cap {iterm} {
  global pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $pin_caps $key]} {
    set caps [lmap pin [get_lib_pins */$key] {get_property $pin capacitance}]
    dict set pin_caps $key [tcl::mathfunc::max 0.0 {*}$caps]
  }
  return [dict get $pin_caps $key]
}

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $iterm $x $y [pin_cap $iterm]]
}

proc group_load {sinks} {
  global clock_wire_cap dbu
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set wire [expr {$half_perimeter * max(1.0, 0.4 * sqrt([llength $sinks]))}]
  return [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]] + $wire * $clock_wire_cap}]
}

proc split_sinks {sinks count load} {
  if {[llength $sinks] == 1 || ([llength $sinks] <= $count && [group_load $sinks] <= $load)} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $count $load] \
    [split_sinks [lrange $sorted $half end] $count $load]]
}

# Returns the input pin of each new buffer with its place and capacitance.
proc drive_groups {groups level cell {toward {}}} {
  global clock_cells
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inputs {}
  foreach group $groups {
    set index [dict get [dict incr clock_cells $level] $level]
    set inst [odb::dbInst_create $block $master clock_${level}_$index]
    set net [odb::dbNet_create $block clock_${level}_net_$index]
    $net setSigType CLOCK
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    if {[llength $toward]} {
      lassign $toward x y
      set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
      set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    } else {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set input [$inst findITerm A]
    lappend inputs [list $input $x $y [pin_cap $input]]
  }
  return $inputs
}

proc build_level {sinks level} {
  global clock_levels pin_x
  set toward {}
  if {[dict exists $clock_levels $level place]} {
    set toward [list $pin_x 0]
  }
  dict with clock_levels $level {
    return [drive_groups [split_sinks $sinks $count $load] $level $cell $toward]
  }
}

# Every level that registers or gates hang on must drive the clock
# uninverted.
foreach tap [list leaf $direct_gate_level $leaf_gate_level $branch_gate_level] {
  set inversions [string match *inv* $clock_root_cell]
  foreach level [lreverse [dict keys $clock_levels]] {
    incr inversions [string match *inv* [dict get $clock_levels $level cell]]
    if {$level eq $tap} break
  }
  if {$inversions % 2} {
    error "cts: the $tap level drives an inverted clock"
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_caps [dict create]
set clock_cells [dict create]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sinks [dict create]
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    dict lappend sinks leaf [sink_point $iterm]
  }
}

# gates
# A gate whose leaf buffers are still a large load drives branch buffers
# instead, and taps the clock two levels up to make up for the extra level.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set leaf_gates 0
set branch_gates 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [sink_point $iterm] }
  }
  set clock_pin [sink_point [$gate findITerm CLK]]
  if {[group_load $loads] <= $direct_gate_load} {
    dict lappend sinks $direct_gate_level $clock_pin
    continue
  }
  set drivers [build_level $loads leaf]
  if {[group_load $drivers] > $branch_gate_load} {
    set drivers [build_level $drivers branch]
    dict lappend sinks $branch_gate_level $clock_pin
    incr branch_gates
  } else {
    dict lappend sinks $leaf_gate_level $clock_pin
    incr leaf_gates
  }
  foreach input $drivers {
    [lindex $input 0] connect $gated_net
  }
}

# levels
set levels [dict keys $clock_levels]
foreach level $levels next [lrange $levels 1 end] {
  set inputs [build_level [dict get $sinks $level] $level]
  if {$next ne ""} {
    dict lappend sinks $next {*}$inputs
  }
}
lassign [drive_groups [list $inputs] root $clock_root_cell] root_input
[[lindex $root_input 0] getInst] setLocation $pin_x [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]
[lindex $root_input 0] connect $clock_net
puts "cts: clk tree cells $clock_cells, [llength $gates] gates, $leaf_gates with leaf buffers and $branch_gates with branch buffers"
detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the tree, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LAG_SDC)
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# clock balance
# Gated branches can still arrive ahead of the free flops, which would
# break the skew bar at the port registers. Each gate whose registers are early on average gets a delay cell
# in front of its clock pin, sized to the difference, and a free register
# that is still early gets one of its own.
proc clock_gate_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { return [$inst getName] }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set iterm $term }
    }
  }
}

proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate [clock_gate_of $iterm]
    dict lappend arrivals [expr {$gate eq "" ? "free" : $gate}] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc mean_arrival {entries} {
  set total 0.0
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 1]}]
  }
  return [expr {$total / [llength $entries]}]
}

set gate_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[string match *sdlclkp* [get_property $cell ref_name]]} {
    dict set gate_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
}

set delay_cells {
  0.75 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.42 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.28 sky130_fd_sc_hd__clkdlybuf4s15_1
}
proc delay_cell_for {deficit} {
  foreach {delay master} $::delay_cells {
    if {$deficit >= 0.8 * $delay} { return $master }
  }
  return ""
}

set clock_delay_count 0
for {set round 0} {$round < 2} {incr round} {
  set arrivals [clock_arrivals]
  set free_mean [mean_arrival [dict get $arrivals free]]
  dict for {gate entries} $arrivals {
    if {$gate eq "free"} continue
    set master [delay_cell_for [expr {$free_mean - [mean_arrival $entries]}]]
    if {$master eq ""} continue
    set clock_pin [get_pins -of_objects [dict get $gate_cells $gate] -filter "lib_pin_name==CLK"]
    insert_buffer -buffer_cell $master -load_pins $clock_pin \
      -buffer_name clock_delay_$clock_delay_count -net_name clock_delay_net_$clock_delay_count
    incr clock_delay_count
  }
  detailed_placement
  estimate_parasitics -placement
}

set arrivals [clock_arrivals]
set free_mean [mean_arrival [dict get $arrivals free]]
foreach entry [dict get $arrivals free] {
  lassign $entry pin arrival
  set master [delay_cell_for [expr {$free_mean - 0.2 - $arrival}]]
  if {$master eq ""} continue
  insert_buffer -buffer_cell $master -load_pins $pin \
    -buffer_name clock_delay_$clock_delay_count -net_name clock_delay_net_$clock_delay_count
  incr clock_delay_count
}
puts "cts: $clock_delay_count clock delay cells"
detailed_placement
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# repair
# The test inputs are released for design repair, since held at 0 their
# nets carry no edge and the scan enable kept a 2.02 ns slew until the ECO
# (T12).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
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
puts "cts: [delay_hold_endpoints hold_delay] hold delay cells"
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
