# GATED BRANCHES
# The tree builder clocks the clock gates from a tree of their own that shares only the clock port with
# the register tree, so every path between a free and a gated flop pays the full derate on both clock
# paths. The gates are moved here onto a small tree that starts where the register trunk first splits,
# so that the trunk is common to those paths as well. Gates of like latency are grouped behind one
# buffer each, and each group buffer is sized by the arrivals read back, so that the gated flops are
# clocked with the free flops.
set block [ord::get_db_block]
set db [ord::get_db]
set region_buffer BUFx12f_ASAP7_75t_L
set group_buffers {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}
set group_radius_um 20.0
set group_size 8
set target_bin_ps 10.0

proc pin_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} {
    error "gate_tree: no timing pin for [$iterm getName]"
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
  if {[string match *INV* $master_name]} {
    return inverter
  }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Walks buffers from a net and returns the nets passed, the flop clock pins and the gate clock pins
proc walk_clock {root} {
  set nets {}
  set flops {}
  set gates {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [input_loads $net] {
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
  set arrivals {}
  foreach iterm $iterms {
    lappend arrivals [pin_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  return [format "%.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc new_buffer {master_name name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "gate_tree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Gated flops of every gate, keyed by the gate's instance name
proc gated_flops {gate_pins} {
  set result {}
  foreach gate_pin $gate_pins {
    set net [output_net [$gate_pin getInst]]
    if {$net eq "NULL"} {
      continue
    }
    lassign [walk_clock $net] nets flops gates
    if {[llength $flops]} {
      dict set result [[$gate_pin getInst] getName] $flops
    }
  }
  return $result
}

set root [[$block findBTerm clk] getNet]
lassign [walk_clock $root] tree_nets free_flops gate_pins
if {![llength $free_flops] || ![llength $gate_pins]} {
  error "gate_tree: [llength $free_flops] free flops and [llength $gate_pins] clock gates below [$root getName]"
}
estimate_parasitics -placement
set free_mean [mean_arrival $free_flops]
set branches [gated_flops $gate_pins]
set gated_all [concat {*}[dict values $branches]]
utl::info FLW 920 "Gate tree: [llength $gate_pins] gates before, free flops [format %.1f $free_mean] ps mean, [arrival_range $free_flops], gated flops [format %.1f [mean_arrival $gated_all]] ps mean, [arrival_range $gated_all]."

# REGISTER TRUNK
# From the port, followed while exactly one buffer below the net leads to free flops and no flop hangs on
# the net itself. Other loads (the macro tree, repeaters of the gate tree) do not end the trunk.
set trunk {}
set net $root
while 1 {
  if {$net ne $root} {
    lappend trunk $net
  }
  set followers {}
  set flop_load 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    switch [clock_cell_kind [[$inst getMaster] getName]] {
      buffer {
        set next [output_net $inst]
        if {$next ne "NULL" && [llength [lindex [walk_clock $next] 1]]} {
          lappend followers $next
        }
      }
      flop {
        set flop_load 1
      }
    }
  }
  if {$flop_load || [llength $followers] != 1} {
    break
  }
  set net [lindex $followers 0]
}
# Where the port's own net splits, the trunk is that net, driven at time zero
if {![llength $trunk]} {
  set trunk [list $root]
}
set split_net [lindex $trunk end]
set split_arrival 0.0
set split_driver [output_iterm_of_net $split_net]
if {$split_driver ne "NULL"} {
  set split_arrival [pin_arrival $split_driver]
}
utl::info FLW 921 "Gate tree: register trunk splits at [$split_net getName], [format %.1f $split_arrival] ps."

# GATE LATENCIES
set gates {}
foreach gate_pin $gate_pins {
  set name [[$gate_pin getInst] getName]
  if {![dict exists $branches $name]} {
    continue
  }
  set latency [expr {[mean_arrival [dict get $branches $name]] - [pin_arrival $gate_pin]}]
  lassign [iterm_centre $gate_pin] x y
  dict set gates $name [dict create pin $gate_pin latency $latency x $x y $y region 0]
}

# REGIONS
# The gates are split into two columns at the median x and each column into four rows at its quartiles
# of y, and each region gets a buffer at the centre of its gates, hung on the split net.
set region_rows 4
set names [dict keys $gates]
set by_x [lsort -real -index 1 [lmap name $names {list $name [dict get $gates $name x]}]]
set half [expr {[llength $by_x] / 2}]
set columns [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]
set region 0
foreach column $columns {
  set by_y [lsort -real -index 1 [lmap entry $column {list [lindex $entry 0] [dict get $gates [lindex $entry 0] y]}]]
  set count [llength $by_y]
  for {set row 0} {$row < $region_rows} {incr row} {
    set first [expr {$row * $count / $region_rows}]
    set last [expr {($row + 1) * $count / $region_rows - 1}]
    foreach entry [lrange $by_y $first $last] {
      dict set gates [lindex $entry 0] region $region
    }
    incr region
  }
}
set regions {}
for {set region 0} {$region < 2 * $region_rows} {incr region} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  dict for {name gate} $gates {
    if {[dict get $gate region] == $region} {
      set sum_x [expr {$sum_x + [dict get $gate x]}]
      set sum_y [expr {$sum_y + [dict get $gate y]}]
      incr count
    }
  }
  if {!$count} {
    continue
  }
  set inst [new_buffer $region_buffer gate_tree_region_$region $split_net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set regions $region [output_net $inst]
}

# GATE GROUPS
# Gates of one region whose latencies lie within one bin are grouped by place. A gate with too long a
# latency for a group buffer below a region buffer is hung straight on the trunk later.
set region_guess [expr {$split_arrival + 40.0}]
set groups {}
set direct {}
set group_index 0
set ::gate_tree_latency {}
dict for {name gate} $gates {
  dict set ::gate_tree_latency $name [dict get $gate latency]
}
set pending {}
foreach name [lsort -command {apply {{a b} {
  set la [dict get $::gate_tree_latency $a]
  set lb [dict get $::gate_tree_latency $b]
  expr {$la > $lb ? -1 : ($la < $lb ? 1 : 0)}
}}} [dict keys $gates]] {
  if {$free_mean - [dict get $gates $name latency] < $region_guess + 25.0} {
    lappend direct $name
  } else {
    lappend pending $name
  }
}
while {[llength $pending]} {
  set seed [lindex $pending 0]
  set seed_gate [dict get $gates $seed]
  set bin [expr {floor([dict get $seed_gate latency] / $target_bin_ps)}]
  set members {}
  set rest {}
  foreach name $pending {
    set gate [dict get $gates $name]
    set distance [expr {abs([dict get $gate x] - [dict get $seed_gate x]) + abs([dict get $gate y] - [dict get $seed_gate y])}]
    if {[llength $members] < $group_size && [dict get $gate region] == [dict get $seed_gate region]
        && floor([dict get $gate latency] / $target_bin_ps) == $bin && $distance <= $group_radius_um} {
      lappend members $name
    } else {
      lappend rest $name
    }
  }
  set pending $rest
  set sum_x 0.0
  set sum_y 0.0
  foreach name $members {
    set sum_x [expr {$sum_x + [dict get $gates $name x]}]
    set sum_y [expr {$sum_y + [dict get $gates $name y]}]
  }
  set count [llength $members]
  set inst [new_buffer BUFx4_ASAP7_75t_L gate_tree_group_$group_index \
    [dict get $regions [dict get $seed_gate region]] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set net [output_net $inst]
  foreach name $members {
    move_pin [dict get $gates $name pin] $net
    dict set gates $name group $group_index
  }
  dict set groups $group_index [dict create inst $inst members $members]
  incr group_index
}

# OLD GATE TREE
# Buffers that now drive nothing but the tree builder's dummy loads are removed, from the leaves up
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[clock_cell_kind [[$inst getMaster] getName]] ne "buffer"} {
        continue
      }
      set net [output_net $inst]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set dummies {}
      set busy 0
      foreach iterm [input_loads $net] {
        set load [$iterm getInst]
        if {[clock_cell_kind [[$load getMaster] getName]] eq "inverter" && [output_net $load] eq "NULL"} {
          lappend dummies $load
        } else {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
  return $removed
}

# DIRECT GATES
# Gates with the longest latencies go to the trunk or region net whose arrival fits them best. Their
# pins are taken off first, so that the old tree can go before the arrivals are read.
foreach name $direct {
  [dict get $gates $name pin] disconnect
}
set removed [remove_idle_buffers]
estimate_parasitics -placement
set free_mean [mean_arrival $free_flops]
set taps {}
foreach net [concat $trunk [dict values $regions]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend taps [list $net [pin_arrival $iterm] {*}[iterm_centre $iterm]]
    }
  }
}
foreach name $direct {
  set gate [dict get $gates $name]
  set wanted [expr {$free_mean - [dict get $gate latency]}]
  set best ""
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [expr {abs($x - [dict get $gate x]) + abs($y - [dict get $gate y])}]
    set error [expr {abs($arrival + 0.2 * $distance - $wanted) + 0.3 * $distance}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  [dict get $gate pin] connect $best
  utl::info FLW 925 "Gate tree: $name ([format %.1f [dict get $gate latency]] ps behind it) on [$best getName]."
}
utl::info FLW 922 "Gate tree: [dict size $regions] region buffers, [dict size $groups] group buffers, [llength $direct] gates on the trunk."

detailed_placement
estimate_parasitics -placement

# GROUP BUFFER SIZES
# Every group buffer is set to each size in turn and the arrivals read, since a size changes the
# estimated wires too. Each then keeps the size that brings its gates closest to the free flops.
proc group_error {group gates branches free_mean} {
  set sum 0.0
  set members [dict get $group members]
  foreach name $members {
    set sum [expr {$sum + [mean_arrival [dict get $branches $name]] - $free_mean}]
  }
  return [expr {$sum / [llength $members]}]
}
set delay_buffer BUFx2_ASAP7_75t_R
set early_limit_ps -12.0
for {set round 1} {$round <= 2} {incr round} {
  set errors {}
  foreach master_name $group_buffers {
    dict for {index group} $groups {
      [dict get $group inst] swapMaster [$db findMaster $master_name]
    }
    estimate_parasitics -placement
    set free_mean [mean_arrival $free_flops]
    dict for {index group} $groups {
      dict set errors $index $master_name [group_error $group $gates $branches $free_mean]
    }
  }
  set delayed 0
  dict for {index group} $groups {
    set best ""
    dict for {master_name error} [dict get $errors $index] {
      if {$best eq "" || abs($error) < abs($best_error)} {
        set best $master_name
        set best_error $error
      }
    }
    set inst [dict get $group inst]
    $inst swapMaster [$db findMaster $best]
    # A group still early at the weakest size gets a delay buffer in front of its own
    if {$round == 1 && $best_error < $early_limit_ps} {
      set input [$inst findITerm A]
      set input_net [$input getNet]
      lassign [iterm_centre $input] x y
      set delay [new_buffer $delay_buffer gate_tree_delay_$index $input_net $x $y]
      move_pin $input [output_net $delay]
      incr delayed
    }
  }
  utl::info FLW 923 "Gate tree: sizing round $round, [dict size $groups] group buffers, $delayed given a delay buffer."
  if {!$delayed} {
    break
  }
  detailed_placement
}
estimate_parasitics -placement

# RESULT
set free_mean [mean_arrival $free_flops]
set worst_branch 0.0
set outside 0
dict for {name flops} $branches {
  set offset [expr {[mean_arrival $flops] - $free_mean}]
  if {abs($offset) > 15.0} {
    incr outside
  }
  if {abs($offset) > abs($worst_branch)} {
    set worst_branch $offset
  }
}
utl::info FLW 924 "Gate tree: $removed old buffers removed; free flops [format %.1f $free_mean] ps mean, [arrival_range $free_flops], gated flops [format %.1f [mean_arrival $gated_all]] ps mean, [arrival_range $gated_all], worst branch mean [format %+.1f $worst_branch] ps, $outside branches beyond 15 ps."
