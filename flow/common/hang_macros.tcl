# MACRO CLOCKS
# Each macro clock pin joins the ungated leaf net whose driver is nearest to it, among the nets that clock
# flops directly, so that the macro is clocked with the registers around it and not with the clock gates.
set block [ord::get_db_block]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ungated_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[string match {BUF*} $master_name] || [string match {INV*} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master_name]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [ungated_leaf_nets $root] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[pin_centre $iterm]]
    }
  }
}
if {![llength $leaves]} {
  error "clock tree: no ungated leaf net found below [$root getName]"
}

foreach entry $::detached_macro_clocks {
  lassign $entry inst_name net_name
  set iterm [[$block findInst $inst_name] findITerm clk]
  lassign [pin_centre $iterm] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 903 "Clock tree: $inst_name clocked from [$best getName], [expr {$best_distance / 1000.0}] um away."
}
