read_db $::env(TOP_ODB)
set block [ord::get_db_block]
foreach name {u_lane2 u_lane3} {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 3000}] $y
  $inst setPlacementStatus FIRM
}
write_db $::env(BAD_ODB)
