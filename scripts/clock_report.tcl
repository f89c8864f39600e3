proc clock_pin_summary {report label pins} {
  if {![llength $pins]} {
    puts $report [format "%-28s %6d" $label 0]
    return
  }
  foreach side {max min} {
    set values [lmap pin $pins {get_property $pin arrival_${side}_rise}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-28s %6d %5s %8.3f %8.3f %8.3f %8.3f" \
      $label [llength $pins] $side $low $mean $high [expr {$high - $low}]]
  }
}

proc clock_report {file} {
  set skipped {clk pclk rst_n presetn test_mode scan_en}
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in $skipped ? [continue] : $port}
  }]
  set port_cells {}
  foreach {side ports} [list -from $inputs -to [all_outputs]] {
    set ends [find_timing_paths $side $ports -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set pin [get_property $end [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
      if {[catch {get_cells -of_objects $pin} cell]} continue
      dict set port_cells [get_full_name $cell] 1
    }
  }

  set report [open $file w]
  puts $report [format "%-28s %6s %5s %8s %8s %8s %8s" group pins side min mean max skew]
  foreach clock {clk pclk} {
    set clock_pins [all_registers -clock $clock -clock_pins]
    set port_pins {}
    set macro_pins {}
    foreach pin $clock_pins {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend macro_pins $pin
      } elseif {[dict exists $port_cells [get_full_name $cell]]} {
        lappend port_pins $pin
      }
    }
    clock_pin_summary $report "$clock registers" $clock_pins
    clock_pin_summary $report "$clock port registers" $port_pins
    clock_pin_summary $report "$clock SRAM clock pins" $macro_pins
  }
  puts $report ""
  puts $report "max is the late arrival over all corners (ss), min the early one (ff), in ns."
  puts $report ""
  foreach pin [get_pins {*/u_sram/u_macro/clk0 */u_sram/u_macro/clk1}] {
    puts $report [format "%-40s %8.3f %8.3f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $report
}
