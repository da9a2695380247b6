# LANE ROWS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "det_lane"} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
  error "expected eight det_lane instances, found [llength $lanes]"
}

set master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# North row R0 with pins on its south edge, south row MX, so that every lane faces the spine
set south_y [snap [expr {[$die yMin] / double($dbu) + $::env(DIE_EDGE)}] $core_y $row_height]
set north_y [snap [expr {$south_y + $lane_height + $::env(SPINE_HEIGHT)}] $core_y $row_height]
for {set k 0} {$k < 4} {incr k} {
  set x [snap [expr {$::env(SIDE_COLUMN) + $k * ($lane_width + $::env(LANE_CHANNEL))}] $core_x $site_width]
  place_macro -macro_name [lindex $lanes $k] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [lindex $lanes [expr {$k + 4}]] -location [list $x $south_y] -orientation MX
}
foreach name $lanes {
  [$block findInst $name] setPlacementStatus FIRM
}

puts "lane outline [format %.3f $lane_width] x [format %.3f $lane_height] um"
set north [[$block findInst [lindex $lanes 0]] getBBox]
set south [[$block findInst [lindex $lanes 4]] getBBox]
puts "spine [format %.3f [expr {([$north yMin] - [$south yMax]) / double($dbu)}]] um"
foreach name $lanes {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "%-16s %-3s %9.3f %9.3f" $name [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
