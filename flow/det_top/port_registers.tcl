# DECODER PORT REGISTERS
# The decoder ports keep 330 ps inside the block, so each must be registered beside its pin. The placer
# alone left some of those registers hundreds of microns inland, pulled by their other loads (the
# dec_restart register 530 um from its pin, 236 ps short). Before global placement, the cells between
# each decoder port and its first registers, and those registers, are put in the east column beside
# the pin and held there, so that the placer arranges the rest around them. They are released for
# repair and legalization after global placement (global_place.tcl).
set block [ord::get_db_block]
set core [$block getCoreArea]

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# Cells from a port to its first registers, inclusive
proc port_cone {bterm} {
  set cone {}
  set pending [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || $inst in $cone} {
        continue
      }
      lappend cone $inst
      if {[is_register $inst]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {($input ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $cone
}

# East ends of the rows, filled from the die edge inward around the taps already there
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] + [[$row getSite] getWidth] > [$core xMax]} {
    lappend rows [list $row [$box yMin] [$box xMax] {}]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set index 0
  foreach entry $rows {
    if {[lindex $entry 1] == [$box yMin]} {
      lset rows $index 3 [concat [lindex $entry 3] [list [list [$box xMin] [$box xMax]]]]
    }
    incr index
  }
}

proc place_east {inst y} {
  upvar rows rows
  set width [[$inst getMaster] getWidth]
  set best -1
  set index 0
  foreach entry $rows {
    lassign $entry row row_y free_x
    set distance [expr {abs($row_y - $y)}]
    if {$free_x - $width >= [[$row getBBox] xMin] && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $rows $best] row row_y free_x blocked
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (($free_x - $width - $origin) / $site_width) * $site_width}]
  foreach interval [lsort -integer -decreasing -index 0 $blocked] {
    lassign $interval x0 x1
    if {$x < $x1 && $x + $width > $x0} {
      set x [expr {$origin + (($x0 - $width - $origin) / $site_width) * $site_width}]
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lset rows $best 2 $x
}

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match dec_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach inst [port_cone $bterm] {
    if {[$inst getName] ni $::held_cells} {
      place_east $inst $y
      lappend ::held_cells [$inst getName]
    }
  }
}
utl::info FLW 908 "Decoder ports: [llength $::held_cells] cells held beside their pins through global placement."
