source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

read_views
read_verilog $build/1_synth.v
link_design lag

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# outline
# The core is sized from the area of every instance of the netlist, macros
# included, and snapped to whole sites and rows.
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {sqrt($instance_area / $core_utilization * $core_aspect)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_width / $core_aspect / $row_height) * $row_height}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/make_tracks.tcl

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [lindex [split [$inst getName] /] 0] $inst
  }
}
set macro_master [[lindex [dict values $macros] 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set west_x [expr {$core_lx + ceil($edge_strip / $site_width) * $site_width}]
set east_x [expr {$core_ux - $edge_strip - $macro_width}]
set east_x [expr {$core_lx + floor(($east_x - $core_lx) / $site_width) * $site_width}]
set channel [expr {($east_x - $west_x) / 3.0 - $macro_width}]
if {$channel < 2 * $macro_halo} {
  error "floorplan: channels of [format %.1f $channel] um leave no room between the macros"
}

set north_top [expr {$core_uy - $edge_strip}]
set north_top [expr {floor(($north_top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
set south_top [expr {$core_ly + $edge_strip + $macro_height}]
set south_top [expr {ceil(($south_top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
set row_bottom [dict create \
  north [expr {$north_top - $macro_height}] \
  south [expr {$south_top - $macro_height}]]

set macro_boxes {}
foreach {row banks} $macro_rows {
  set column 0
  foreach {unit orientation} $banks {
    if {![dict exists $macros $unit]} {
      error "floorplan: no macro found under $unit"
    }
    set x [expr {$west_x + $column * ($east_x - $west_x) / 3.0}]
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    set y [dict get $row_bottom $row]
    set inst [dict get $macros $unit]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set macro_boxes $row $column [list $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}]]
    incr column
  }
}

# channels
# Soft blockages keep the global placer out of the channels, which carry the
# south pins and the macros' side pins, and leave them to the router and to
# the cells that legalization puts there.
set channels {}
foreach row {north south} {
  foreach left {0 1 2} name {west centre east} {
    lassign [dict get $macro_boxes $row $left] x0 y1 x1 y2
    set x2 [lindex [dict get $macro_boxes $row [expr {$left + 1}]] 0]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
    dict set channels $row $name [list $x1 $x2]
  }
}

# edge strips
# The strips between the macros' outer long edges and the core edge get
# soft blockages too, so the global placer leaves them to the port-1 tie
# cells. Left open, they drew the receive window's acknowledgment output
# logic toward the south pins (110 cells under u_rx_arb1 to u_rx_arb3 in
# T13), whose routes then ran around the macros (T16: 658 fF on an
# ack_out_bitmap register).
foreach row {north south} {
  for {set column 0} {$column < 4} {incr column} {
    lassign [dict get $macro_boxes $row $column] x1 y1 x2 y2
    set left [expr {$column == 0 ? $core_lx : $x1 - $macro_halo}]
    set right [expr {$column == 3 ? $core_ux : $x2 + $macro_halo}]
    set bottom [expr {$row eq "south" ? $core_ly : $y2}]
    set top [expr {$row eq "south" ? $y1 : $core_uy}]
    set blockage [odb::dbBlockage_create $block \
      [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
  }
}

# rows, taps and endcaps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -tap_prefix TAP_ \
  -endcap_master $endcap_cell -endcap_prefix ENDCAP_

# pins
set band_low [lindex [dict get $macro_boxes south 0] 3]
set band_high [lindex [dict get $macro_boxes north 0] 1]
set band_mid [expr {($band_low + $band_high) / 2.0}]
set spans [dict create \
  band_north [list $band_mid $band_high] \
  band_south [list $band_low $band_mid] \
  channel_west [dict get $channels south west] \
  channel_centre [dict get $channels south centre] \
  channel_east [dict get $channels south east]]

set span_pins {}
foreach {group setting} $pin_groups {
  set names {}
  foreach pattern [dict get $setting ports] {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "floorplan: pin group $group: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  set key [list [dict get $setting edge] [dict get $setting span]]
  dict lappend span_pins $key {*}$names
}

set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
foreach key [dict keys $span_pins] {
  lassign $key edge span
  set names [dict get $span_pins $key]
  lassign [dict get $spans $span] low high
  if {$edge eq "south"} {
    set layer $pin_layer_vertical
    set track 0.46
    set offset 0.23
  } else {
    set layer $pin_layer_horizontal
    set track 0.68
    set offset 0.34
  }
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < $track} {
    error "floorplan: [llength $names] pins on the $edge edge do not fit on the tracks of $span"
  }
  set index 0
  foreach name $names {
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [expr {round(($position - $offset) / $track) * $track + $offset}]
    switch $edge {
      south { set location [list $position 0] }
      east { set location [list $die_ux $position] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# report
set report [open $reports/floorplan.txt w]
puts $report [format "instance area     %10.0f um2" $instance_area]
puts $report [format "core              %10.2f x %.2f um" $core_width $core_height]
puts $report [format "utilization       %10.4f" [expr {$instance_area / $core_width / $core_height}]]
puts $report [format "channel           %10.2f um" $channel]
puts $report [format "north strip       %10.2f um" [expr {$core_uy - $north_top}]]
puts $report [format "south strip       %10.2f um" [expr {[dict get $row_bottom south] - $core_ly}]]
puts $report [format "centre band       %10.2f um" [expr {$band_high - $band_low}]]
close $report

write_db $build/2_floorplan.odb
