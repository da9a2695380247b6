# GATED BRANCHES
# The tree builder puts every clock gate on a tree of its own and clocks it well before the free flops,
# so a gated flop sees the clock about as early as the gate plus its small tree. Each gate is moved here
# to a net of the register tree near it whose arrival, plus the gate's own latency, matches the free
# flops' mean arrival. The gates' old tree is then left without loads and removed.
set block [ord::get_db_block]
set wire_ps_per_um 0.5
set distance_weight 0.2
set max_gates_per_net 4
set max_distance_um 60.0

proc pin_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} {
    error "balance_gates: no timing pin for [$iterm getName]"
  }
  return [get_property $pin arrival_max_rise]
}

proc clock_cell_kind {master_name} {
  if {[string match BUF* $master_name]} {
    return buffer
  }
  if {[string match ICG* $master_name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF)} $master_name]} {
    return flop
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walks buffers from a net and returns the nets passed, the flop clock pins and the gate clock pins.
proc walk_clock {root} {
  set nets {}
  set flops {}
  set gates {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [clock_cell_kind [[$inst getMaster] getName]] {
        buffer {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
        gate {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $iterm
          }
        }
        flop {
          lappend flops $iterm
        }
      }
    }
  }
  return [list $nets $flops $gates]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc arrival_range {iterms} {
  set earliest ""
  set latest ""
  foreach iterm $iterms {
    set arrival [pin_arrival $iterm]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [format "%.1f to %.1f ps" $earliest $latest]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set root [[$block findBTerm clk] getNet]
lassign [walk_clock $root] tree_nets free_flops gate_pins
if {![llength $free_flops] || ![llength $gate_pins]} {
  error "balance_gates: [llength $free_flops] free flops and [llength $gate_pins] clock gates below [$root getName]"
}

estimate_parasitics -placement
set target [mean_arrival $free_flops]

# CANDIDATE TAPS
# Nets of the register tree that lead to free flops, with the arrival at their driver and their pin spots
set taps {}
foreach net $tree_nets {
  if {$net eq $root} {
    continue
  }
  lassign [walk_clock $net] below_nets below_flops below_gates
  if {![llength $below_flops]} {
    continue
  }
  set driver ""
  set spots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
    lappend spots [iterm_centre $iterm]
  }
  if {$driver eq ""} {
    continue
  }
  lappend taps [list $net [pin_arrival $driver] $spots]
}
utl::info FLW 910 "Gated branches: [llength $gate_pins] gates, [llength $free_flops] free flops at [format %.1f $target] ps mean, [llength $taps] taps."

# GATE MOVES
set moved 0
array set gates_on_net {}
foreach gate_pin $gate_pins {
  set gate [$gate_pin getInst]
  set gated_net [output_net $gate]
  if {$gated_net eq "NULL"} {
    continue
  }
  lassign [walk_clock $gated_net] gated_nets gated_flops gated_gates
  if {![llength $gated_flops]} {
    continue
  }
  set latency [expr {[mean_arrival $gated_flops] - [pin_arrival $gate_pin]}]
  set wanted [expr {$target - $latency}]
  lassign [iterm_centre $gate_pin] x y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival spots
    set key [$net getId]
    if {[info exists gates_on_net($key)] && $gates_on_net($key) >= $max_gates_per_net} {
      continue
    }
    set distance ""
    foreach spot $spots {
      lassign $spot spot_x spot_y
      set d [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$distance > $max_distance_um} {
      continue
    }
    set error [expr {abs($arrival + $wire_ps_per_um * $distance - $wanted)}]
    set cost [expr {$error + $distance_weight * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::warn FLW 911 "Gated branches: no tap within $max_distance_um um of [$gate getName]; left on its own tree."
    continue
  }
  $gate_pin disconnect
  $gate_pin connect $best
  incr gates_on_net([$best getId])
  incr moved
  utl::info FLW 912 "Gated branches: [$gate getName] ([llength $gated_flops] flops, [format %.1f $latency] ps behind it) on [$best getName], [format %.1f $best_distance] um, [format %.1f $best_error] ps off."
}

# OLD GATE TREE
# Buffers that now drive nothing are removed, from the leaves up
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[clock_cell_kind [[$inst getMaster] getName]] ne "buffer"} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set changed 1
  }
}

# RESULT
set gated_all {}
foreach gate_pin $gate_pins {
  set gated_net [output_net [$gate_pin getInst]]
  if {$gated_net ne "NULL"} {
    lassign [walk_clock $gated_net] gated_nets gated_flops gated_gates
    lappend gated_all {*}$gated_flops
  }
}
utl::info FLW 913 "Gated branches: $moved gates moved, $removed buffers removed; free flops [format %.1f [mean_arrival $free_flops]] ps mean, [arrival_range $free_flops], gated flops [format %.1f [mean_arrival $gated_all]] ps mean, [arrival_range $gated_all]."
