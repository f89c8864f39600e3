read_db $::env(LAG_POWER_DB)
set block [ord::get_db_block]

# clock network
# Every cell reached from a clock port through buffers, inverters, delay
# cells and clock gates is part of the network. Registers and SRAMs end it.
proc is_clock_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|dlygate4sd\d|dlymetal6s\d+s|sdlclkp|dlclkp)_\d+$} [$master getName]]
}

set network [dict create]
set sequential [dict create]
set nets {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "power groups: no port $port" }
  lappend nets [$bterm getNet]
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $network $name]} continue
    if {![is_clock_cell [$inst getMaster]]} {
      dict set sequential $name 1
      continue
    }
    dict set network $name 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# instance power
# The table gives each instance's internal, switching, leakage and total
# power in W, from the workload's activity at the typical corner.
set table [open $::env(LAG_POWER_TABLE)]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power groups: unexpected table header '$header'"
}
set groups {clock registers combinational sram}
foreach group $groups {
  dict set sums $group {0 0.0 0.0 0.0 0.0}
}
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6} { error "power groups: unreadable row '$line'" }
  lassign $fields name cell internal switching leakage total
  foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} { error "power groups: unreadable row '$line'" }
  }
  set inst [$block findInst $name]
  if {[dict exists $network $name]} {
    set group clock
  } elseif {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[dict exists $sequential $name]} {
    set group registers
  } else {
    set group combinational
  }
  lassign [dict get $sums $group] count sum_internal sum_switching sum_leakage sum_total
  dict set sums $group [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  incr rows
}
close $table
if {$rows == 0} { error "power groups: the table has no rows" }
if {[dict size $network] == 0} { error "power groups: no clock network found" }

set all 0.0
foreach group $groups {
  set all [expr {$all + [lindex [dict get $sums $group] 4]}]
}
set report [open $::env(LAG_POWER_REPORT) w]
puts $report [format "%-14s %7s %10s %10s %10s %10s %6s" group instances internal switching leakage total share]
foreach group $groups {
  lassign [dict get $sums $group] count internal switching leakage total
  puts $report [format "%-14s %7d %10.3f %10.3f %10.4f %10.3f %5.1f%%" $group $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
    [expr {100.0 * $total / $all}]]
}
puts $report [format "%-14s %7d %10s %10s %10s %10.3f" all $rows "" "" "" [expr {$all * 1e3}]]
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set macro_mw $::env(LAG_POWER_MACRO_MW)
puts $report [format "%-14s %7d %10s %10s %10s %10.3f" "with SRAM mW" $macros "" "" "" [expr {$all * 1e3 + $macros * $macro_mw}]]
puts $report ""
puts $report "Power in mW. The clock network is every buffer, inverter, delay cell and clock gate"
puts $report "between the clk and pclk ports and the registers and SRAMs, [dict size $network] cells."
puts $report "The last line adds $macro_mw mW for each SRAM, as sign-off's total does."
close $report
puts "POWER GROUPS [format %.3f [expr {[lindex [dict get $sums clock] 4] * 1e3}]] mW clock of [format %.3f [expr {$all * 1e3}]] mW"
