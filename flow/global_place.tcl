source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

set block [open_stage $build/3_pdn.odb]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# constraints
# Any warning while the SDC is read (a pattern that matches nothing, above
# all) stops the flow, since signoff would reject the file for it.
tee -variable sdc_log [list read_sdc $::env(LAG_SDC)]
if {[regexp -nocase -line {^.*warning.*$} $sdc_log warning]} {
  error "place: the SDC reads with a warning: $warning"
}

# scan flops
# Every flop becomes its scan twin of the same drive. The scan enable joins
# scan_en now and each scan input is held on the flop's own output until the
# chains are stitched.
set scan_twins {
  dfrtp sdfrtp dfxtp sdfxtp dfstp sdfstp dfrbp sdfrbp dfsbp sdfsbp
  dfxbp sdfxbp dfbbp sdfbbp dfbbn sdfbbn dfrtn sdfrtn edfxtp sedfxtp
}
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
  if {![dict exists $scan_twins $kind]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $scan_twins $kind]_$drive]
  if {$twin eq "NULL"} {
    error "place: [$inst getName] ([$master getName]) has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  foreach output {Q Q_N} {
    if {[dict exists $nets $output]} {
      [$inst findITerm SCD] connect [dict get $nets $output]
      break
    }
  }
  incr swapped
}
puts "place: $swapped flops replaced by scan flops"

# tie cells
# One tie cell for each tied pin, placed beside it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
global_connect

# checks
tee -variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set report [open $reports/check_setup.txt w]
puts -nonewline $report $setup_log
close $report

set findings {}
foreach line [split $setup_log "\n"] {
  set item [string trim $line]
  if {$item ne ""} {
    lappend findings $item
  }
}
if {[llength $findings]} {
  error "place: check_setup is not clean ([lindex $findings 0]), see $reports/check_setup.txt"
}

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "place: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
check_supply_pins place

# test input buffers
# buffer_ports passes over inputs held by case analysis, and both test inputs
# still switch between modes, so they get their port buffers here.
foreach port {test_mode scan_en} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets $port] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# high fanout
# Gain-based buffering splits the reset and scan enable nets, each with
# thousands of pins, before placement. Left to repair_design after placement,
# they took most of its run. The resizer skips a net held by case analysis,
# so the scan enable is released for this step.
unset_case_analysis [get_ports scan_en]
repair_design -pre_placement -buffer_gain 4.0
set_case_analysis 0 [get_ports scan_en]

# global placement
# Timing-driven placement repairs the netlist virtually at each reweighting,
# about eight minutes each at this size, so CI places without it.
set place_options [list -density $place_density]
if {$place_routability_driven} {
  lappend place_options -routability_driven
}
if {$::env(LAG_TIMING_DRIVEN)} {
  lappend place_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$place_options
write_db $build/4_1_global.odb
