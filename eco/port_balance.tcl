# Clock balance of the registers on port paths, for the late kit's ECO.
#
# Sign-off holds the registers on port paths within 500 ps of the mean clock
# arrival of all registers, at every corner, since the port budgets count
# from that mean. On the release 1.1 base the late rules slow the clk tree's
# long nets, and in T30's late sign-off the eleven port registers of
# u_tx_ingress, all on the leaf buffer clock_leaf_887, arrived 0.552 ns ahead
# of the mean at ss (2.835 against 3.387 ns). Fifteen more leaves held port
# registers 0.35 to 0.50 ns ahead of it. No port register was more than
# 0.17 ns behind it, so the early side is the one to mend.
#
# Each clock driver whose port registers arrive more than port_early_bar
# ahead of the mean at ss gets a clock delay cell in front of its clock
# input, so that every register of that driver moves by the same amount and
# the driver keeps its own output slew. The delay cells are tried in turn,
# shortest first. A driver keeps the first one that brings its earliest port
# register to within port_early_aim of the mean, or the one before it if it
# puts its latest port register more than port_late_bar behind the mean, or
# else the longest. The figures are the timer's arrivals at ss, which carry
# the late derate of 5%, so they read 5% wider than sign-off's. The mean is
# the one before the step: the step moves a few dozen of some 11,500
# registers.
#
# A netlist edit leaves the timer on the placement estimate for more nets
# than the edited ones, so every measure after an edit is taken on the
# parasitics read again by the caller's command.

set port_early_bar 0.37
set port_early_aim 0.20
set port_late_bar 0.37
set port_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

# The endpoints of every path from a data input and the startpoints of every
# path to an output. The clock, reset and test inputs are left out, as in the
# flow's clock report.
proc port_register_cells {} {
  set skipped {clk pclk rst_n presetn test_mode scan_en}
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $skipped ? [continue] : $port}
  }]
  set cells [dict create]
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}

# The clock input of a clock driver: CLK on a clock gate, A on a buffer.
proc clock_input_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set pin CLK
  } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
    set pin A
  } else {
    error "port_balance: clock driver [$inst getName] is a $master"
  }
  return [get_pins [$inst getName]/$pin]
}

proc pin_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Writes the report and returns the number of delay cells. reread is the
# caller's command that reads the parasitics again.
proc balance_port_registers {report_file reread} {
  global port_early_bar port_early_aim port_late_bar port_delay_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_cells [port_register_cells]

  # clk arrivals at ss: the mean of all registers, and the port registers'
  # clock pins by the driver of their clock net
  set pins [all_registers -clock clk -clock_pins]
  set total 0.0
  set drivers [dict create]
  set port_count 0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    set cell [get_cells -of_objects $pin]
    if {![dict exists $port_cells [get_full_name $cell]]} continue
    incr port_count
    set inst [sta::sta_to_db_inst $cell]
    set driver ""
    foreach iterm [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver eq ""} {
      error "port_balance: no driver on the clock net of [get_full_name $pin]"
    }
    dict lappend drivers $driver $pin
  }
  if {!$port_count} {
    error "port_balance: no clk register on a port path"
  }
  set mean [expr {$total / [llength $pins]}]
  set before [dict create]
  set open {}
  dict for {driver driver_pins} $drivers {
    lassign [pin_range $driver_pins] low high
    dict set before $driver [list [expr {$low - $mean}] [expr {$high - $mean}]]
    if {$mean - $low > $port_early_bar} {
      lappend open $driver
    }
  }

  # trials, shortest cell first
  set cells [dict create]
  set kept [dict create]
  set count 0
  set last [expr {[llength $port_delay_cells] - 1}]
  for {set index 0} {$index <= $last && [llength $open]} {incr index} {
    set master [$db findMaster [lindex $port_delay_cells $index]]
    foreach driver $open {
      if {$index == 0} {
        set inst [$block findInst $driver]
        set input [clock_input_of $inst]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell [lindex $port_delay_cells 0] -load_pins $input \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name late_port_delay_$count -net_name late_port_delay_net_$count
        incr count
        # The resizer may give the cell a name of its own, so the cell is
        # found as the driver of the clock input.
        set delay_inst ""
        foreach iterm [[[$inst findITerm [get_property $input lib_pin_name]] getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set delay_inst [$iterm getInst] }
        }
        if {$delay_inst eq "" || [[$delay_inst getMaster] getName] ne [lindex $port_delay_cells 0]} {
          error "port_balance: no delay cell in front of $driver"
        }
        dict set cells $driver $delay_inst
      } else {
        [dict get $cells $driver] swapMaster $master
      }
    }
    uplevel #0 $reread
    set still {}
    foreach driver $open {
      lassign [pin_range [dict get $drivers $driver]] low high
      if {$high - $mean > $port_late_bar} {
        if {$index == 0} {
          error "port_balance: the shortest delay cell puts the port registers of $driver past the late bar"
        }
        dict set kept $driver [expr {$index - 1}]
      } elseif {$mean - $low <= $port_early_aim || $index == $last} {
        dict set kept $driver $index
      } else {
        lappend still $driver
      }
    }
    set open $still
  }
  set stepped_back 0
  dict for {driver index} $kept {
    set delay_inst [dict get $cells $driver]
    if {[[$delay_inst getMaster] getName] ne [lindex $port_delay_cells $index]} {
      $delay_inst swapMaster [$db findMaster [lindex $port_delay_cells $index]]
      incr stepped_back
    }
  }
  if {$stepped_back} {
    uplevel #0 $reread
  }

  # report
  set report [open $report_file w]
  puts $report "clk registers [llength $pins], on port paths $port_count, mean arrival at ss [format %.3f $mean] ns (derated)"
  puts $report "arrivals of each driver's port registers against the mean, before and after the step, in ns"
  puts $report [format "%-24s %5s %8s %8s %8s %8s  %s" driver ports early late early late "delay cell"]
  set worst_early 0.0
  set worst_late 0.0
  dict for {driver driver_pins} $drivers {
    lassign [pin_range $driver_pins] low high
    set worst_early [expr {max($worst_early, $mean - $low)}]
    set worst_late [expr {max($worst_late, $high - $mean)}]
    set cell ""
    if {[dict exists $cells $driver]} {
      set delay_inst [dict get $cells $driver]
      set cell "[$delay_inst getName] [[$delay_inst getMaster] getName]"
    } elseif {$mean - $low <= $port_early_bar && $high - $mean <= $port_late_bar} {
      continue
    }
    puts $report [format "%-24s %5d %8.3f %8.3f %8.3f %8.3f  %s" $driver [llength $driver_pins] \
      {*}[dict get $before $driver] [expr {$low - $mean}] [expr {$high - $mean}] $cell]
  }
  puts $report "after: earliest port register [format %.3f $worst_early] ns ahead of the mean, latest [format %.3f $worst_late] ns behind it, $count delay cells"
  close $report
  return $count
}
