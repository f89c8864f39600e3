source $::env(LAG_SETTINGS)
read_views
read_db $::env(LAG_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAG_PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"

# one box for each placed instance, named by its unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP_PRE"} continue
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    set unit top
  }
  if {[$master isBlock]} {
    set unit macro
  }
  set box [$inst getBBox]
  puts $out "$unit,[expr {[$box xMin] / double($dbu)}],[expr {[$box yMin] / double($dbu)}],[expr {[$box xMax] / double($dbu)}],[expr {[$box yMax] / double($dbu)}]"
}
close $out
