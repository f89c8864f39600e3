source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

set block [open_stage $build/4_1_global.odb]
read_sdc $::env(LAG_SDC)
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# macro ties
# The global placer pushes the ties of macro pins out of the soft blockages
# over the strips and channels, so each goes back to its pin before
# legalization.
set macro_ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        lappend pins $load
      }
    }
  }
  set macro_pins 0
  foreach pin $pins {
    incr macro_pins [[[$pin getInst] getMaster] isBlock]
  }
  if {!$macro_pins || $macro_pins != [llength $pins]} continue
  lassign [[lindex $pins 0] getAvgXY] found x y
  if {$found} {
    $inst setLocation $x $y
    incr macro_ties
  }
}
puts "place: $macro_ties macro ties moved to their pins"

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
check_supply_pins place

# timing
estimate_parasitics -placement
report_stage_timing place

write_db $build/4_place.odb

# picture
save_image -width 1600 [file normalize $reports/place.png]
