source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set handoff $::env(LAG_HANDOFF)
set view $::env(LAG_VIEW)
set corner $::env(LAG_CORNER)
set rc $::env(LAG_RC)

# Each session loads one corner only, since with several corners loaded a
# timing model can take another corner's delays.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [cell_lib $corner]
read_liberty $build/lib/${sram}_$corner.lib
read_db $build/6_final.odb
set ::clock_tree_built 1

# abstract and netlists
if {$view eq "physical"} {
  write_abstract_lef -bloat_occupied_layers $handoff/lag.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell $endcap_cell $diode_cell] $handoff/lag.v
  write_verilog -include_pwr_gnd $handoff/lag_physical.v
  exit
}

# constraints
# The mean clock arrivals of the port budgets are resolved on the final
# database, so each mode's SDC is written as read there.
if {[regexp {^sdc_(.+)$} $view -> mode]} {
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $handoff/lag_$mode.sdc
  exit
}

# timing model
# The model is written without the input driving cells, which would
# otherwise be counted into every arc from an input.
set sdc [open $::env(LAG_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set model_sdc $handoff/model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $model_sdc
file delete $model_sdc
read_spef $build/6_final_$rc.spef
write_timing_model -library_name lag_$corner -cell_name lag $handoff/lag_$corner.lib
file copy -force $build/6_final_$rc.spef $handoff/lag_$rc.spef
