set limit_um 12.0
set lane_count 8

proc verdict {result figure} {
  puts "CHECK channels $result $figure"
  exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(TOP_ODB)] || ![file readable $::env(TOP_ODB)]} {
  verdict FAIL "no top database ([expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : {TOP_ODB unset}}])"
}
if {[catch {read_db $::env(TOP_ODB)} message]} {
  verdict FAIL "database not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "det_top"} {
  verdict FAIL "no det_top block in $::env(TOP_ODB)"
}

# LANES BY ROW
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_lane"} {
    continue
  }
  if {![$inst isPlaced]} {
    verdict FAIL "[$inst getName] not placed"
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set found [llength [concat {*}[dict values $rows]]]
if {$found != $lane_count || [dict size $rows] != 2} {
  verdict FAIL "$found lanes in [dict size $rows] rows (expected $lane_count in 2)"
}

# GAPS
set widest -1.0
set where ""
set narrowest 1e9
dict for {y lanes} $rows {
  set lanes [lsort -integer -index 0 $lanes]
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    lassign [lindex $lanes [expr {$i - 1}]] west_x1 west_x2 west_name
    lassign [lindex $lanes $i] east_x1 east_x2 east_name
    set gap [expr {($east_x1 - $west_x2) / 1000.0}]
    puts [format "channel %s %s %.3f um" $west_name $east_name $gap]
    if {$gap > $widest} {
      set widest $gap
      set where "$west_name $east_name"
    }
    set narrowest [expr {min($narrowest, $gap)}]
  }
}
if {$narrowest < 0.0} {
  verdict FAIL [format "lanes overlap (%.3f um)" $narrowest]
}
set figure [format "%.3f um widest (%s, limit %.0f um)" $widest $where $limit_um]
verdict [expr {$widest <= $limit_um ? "PASS" : "FAIL"}] $figure
