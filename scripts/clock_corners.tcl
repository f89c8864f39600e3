source $::env(LAG_SETTINGS)

# One corner a session, with its own parasitics, so that each arrival is
# that corner's alone.
set corner $::env(LAG_CLOCK_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty -corner $corner [cell_lib $corner]
read_liberty -corner $corner $::env(LAG_BUILD)/lib/${sram}_$corner.lib
read_db $::env(LAG_CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(LAG_SDC)
read_spef -corner $corner $::env(LAG_CLOCK_SPEF)

source scripts/clock_report.tcl
clock_report $::env(LAG_CLOCK_REPORT)

# The report's legend speaks of the flow's sessions, which load ss and ff
# together; here both sides are this corner's.
set legend "max is the late arrival over all corners (ss), min the early one (ff), in ns."
set f [open $::env(LAG_CLOCK_REPORT)]
set text [read $f]
close $f
if {[string first $legend $text] < 0} {
  error "clock_corners: the report has no legend to restate"
}
set f [open $::env(LAG_CLOCK_REPORT) w]
puts -nonewline $f [string map [list $legend "max is the late and min the early arrival at $corner, in ns."] $text]
close $f
