# SPINE CROSSING
# Counts the routed nets that cross the spine's middle, by layer, against the horizontal tracks that
# the spine offers there. Global route has already failed if any gcell overflows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set south_top 0
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set cut_x [expr {([$die xMin] + [$die xMax]) / 2}]

set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMin] < $cut_x && [$box xMax] > $cut_x && [$box yMin] < $north_bottom && [$box yMax] > $south_top
        && [[$guide getLayer] getDirection] eq "HORIZONTAL" && $layer ni $layers} {
      lappend layers $layer
    }
  }
  foreach layer $layers {
    dict incr crossing $layer
  }
}

set report [open $::env(REPORTS_DIR)/5_spine_crossing.rpt w]
set line [format "spine %.3f um high, cut at x = %.3f um" [expr {($north_bottom - $south_top) / double($dbu)}] [expr {$cut_x / double($dbu)}]]
puts $line
puts $report $line
set total 0
set tracks_total 0
foreach layer {M2 M4 M6} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks 0
  foreach y [$grid getGridY] {
    if {$y > $south_top && $y < $north_bottom} {
      incr tracks
    }
  }
  set nets [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
  incr total $nets
  incr tracks_total $tracks
  set line [format "%-3s %5d nets %5d tracks %5.1f%%" $layer $nets $tracks [expr {100.0 * $nets / max($tracks, 1)}]]
  puts $line
  puts $report $line
}
set line [format "all %5d nets %5d tracks %5.1f%%" $total $tracks_total [expr {100.0 * $total / max($tracks_total, 1)}]]
puts $line
puts $report $line
close $report
