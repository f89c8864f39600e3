source $::env(LAG_SETTINGS)
set build $::env(LAG_BUILD)
set reports $::env(LAG_REPORTS)

read_views
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# core grid
# The two nets' straps run as close pairs, so that every row segment longer
# than a strap pitch, and the strips beside the outer macros, hold one of each.
set core_box [$block getCoreArea]
set core_width [expr {double([$core_box xMax] - [$core_box xMin]) / $dbu}]
set pair_spacing 3.4
set west_offset 5.0
set east_offset [expr {$core_width - $west_offset - 2 * $strap_width - $pair_spacing}]

define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $pair_spacing \
  -pitch $met4_pitch -offset $west_offset
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $pair_spacing \
  -pitch $met4_pitch -offset $east_offset -number_of_straps 1
add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $pair_spacing \
  -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grid
# The macros' rings are on met4 and met3, so the met5 straps that pass over
# each one drop onto its vccd1 and vssd1 columns.
# Its halo is a micron short of the rows' own, so no rail ends in a sliver.
define_pdn_grid -name sram -macro -cells $sram -halo [lrepeat 4 [expr {$macro_halo - 1.0}]] \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# feed points
# Each net is fed at both ends of its met5 straps, on the west and east
# edges, and nowhere else.
set die [$block getDieArea]
set feed [expr {round($feed_length * $dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set feeds 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} continue
      if {[$box getDX] <= [$box getDY]} continue
      foreach edge {west east} {
        if {$edge eq "west" && [$box xMin] == [$die xMin]} {
          set x1 [$die xMin]
          set x2 [expr {$x1 + $feed}]
        } elseif {$edge eq "east" && [$box xMax] == [$die xMax]} {
          set x2 [$die xMax]
          set x1 [expr {$x2 - $feed}]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    error "pdn: $net_name has no met5 strap that reaches the west or east edge"
  }
  puts "pdn: $net_name fed at $feeds strap ends"
}

# checks
foreach net_name {VPWR VGND} {
  check_power_grid -net $net_name -error_file $reports/pdn_$net_name.rpt
}

check_supply_pins pdn

write_db $build/3_pdn.odb

