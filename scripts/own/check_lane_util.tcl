set target 52.0
set tolerance 3.0

proc verdict {result figure} {
  puts "CHECK lane-util $result $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(LANE_ODB)] || ![file readable $::env(LANE_ODB)]} {
  verdict FAIL "no lane database ([expr {[info exists ::env(LANE_ODB)] ? $::env(LANE_ODB) : {LANE_ODB unset}}])"
}
if {[catch {read_db $::env(LANE_ODB)} message]} {
  verdict FAIL "database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "det_lane"} {
  verdict FAIL "no det_lane block in $::env(LANE_ODB)"
}

# CELL AREA
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$unplaced > 0} {
  verdict FAIL "$unplaced instances not placed"
}
if {$macro_area == 0.0 || $cell_area == 0.0} {
  verdict FAIL "no macros or no cells in the database"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2, limit %.0f +- %.0f)" \
  $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] $target $tolerance]
verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}] $figure
