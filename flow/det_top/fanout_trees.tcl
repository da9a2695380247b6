# TEST AND CLAMP ENABLE TREES
# The scan enable reaches every scan flop, clock gate and lane, and the clamp enable every clamp of
# the south row. Repair buffers such nets as one chain of buffers along the die (1.1 us of insertion
# for the scan enable in the first placement), so each gets a tree here instead. The loads are cut
# into compact groups of at most FANOUT_TREE_GROUP by splitting at the median of the longer side, one
# buffer drives each group from its centre, and the buffers are grouped again until the driver has no
# more than a group's worth. Repair then only adds repeaters on the long upper branches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tree_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set ::tree_group $::env(FANOUT_TREE_GROUP)

# Spine band, where a buffer goes whose group centre falls in a lane row
set ::spine_y0 0
set ::spine_y1 [[$block getDieArea] yMax]
set ::lane_x0 [[$block getDieArea] xMax]
set ::lane_x1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "det_lane"} {
    continue
  }
  set box [$inst getBBox]
  set ::lane_x0 [expr {min($::lane_x0, [$box xMin])}]
  set ::lane_x1 [expr {max($::lane_x1, [$box xMax])}]
  if {[$inst getOrient] eq "MX"} {
    set ::spine_y0 [expr {max($::spine_y0, [$box yMax])}]
  } else {
    set ::spine_y1 [expr {min($::spine_y1, [$box yMin])}]
  }
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Buffers already on the net, from the placer or from port buffering, are taken out first
proc strip_buffers {net} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[output_iterm $inst] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
      break
    }
  }
  return $removed
}

# Splits nodes {iterm x y} at the median of the longer side until each part has at most size nodes
proc split_groups {nodes size} {
  if {[llength $nodes] <= $size} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

proc build_tree {net prefix} {
  global tree_master tree_group spine_y0 spine_y1 lane_x0 lane_x1 row_height
  set block [ord::get_db_block]
  set nodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nodes [list $iterm {*}[pin_centre $iterm]]
    }
  }
  set sinks [llength $nodes]
  set buffers 0
  set level 0
  while {[llength $nodes] > $tree_group} {
    set next {}
    foreach group [split_groups $nodes $tree_group] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / double([llength $group]))}]
      if {$x > $lane_x0 && $x < $lane_x1 && ($y < $spine_y0 || $y > $spine_y1)} {
        set y [expr {min(max($y, $spine_y0 + $row_height), $spine_y1 - 2 * $row_height)}]
      }
      set name ${prefix}_${level}_$buffers
      set buffer [odb::dbInst_create $block $tree_master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach node $group {
        set iterm [lindex $node 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [output_iterm $buffer] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set nodes $next
    incr level
  }
  utl::info FLW 906 "Fanout tree on [$net getName]: $sinks loads, $buffers buffers in $level levels."
}

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
set removed [strip_buffers $scan_enable]
utl::info FLW 907 "Fanout tree on [$scan_enable getName]: $removed buffers taken out."
build_tree $scan_enable scan_en_tree

# CLAMP ENABLE
# Each clamp takes its enable directly or through an inverter of its own, which is moved next to it.
# The net that feeds all of them gets the tree. Its driver and the clamp enable register stand at the
# west end of the loads, nearest the pwr_south_iso pin: the path from the pin has only the port's half
# period, while the tree below the register has a whole cycle to reach the far clamps and their
# capture registers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set enable_loads {}
set removed 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "det_lane" || [$lane getOrient] ne "MX"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $lane} {
        continue
      }
      foreach pin [[$load getInst] getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq [$iterm getNet]} {
          continue
        }
        while {[string match BUF* [[[driver_of [$pin getNet]] getMaster] getName]]} {
          incr removed [strip_buffers [[input_iterm [driver_of [$pin getNet]]] getNet]]
        }
        set own [driver_of [$pin getNet]]
        if {[regexp {^(CK)?INV} [[$own getMaster] getName]] && [llength [[$pin getNet] getITerms]] == 2} {
          $own setLocation {*}[[$load getInst] getLocation]
          lappend enable_loads [input_iterm $own]
        } else {
          lappend enable_loads $pin
        }
      }
    }
  }
}

# Each south lane's clamps have an enable register of their own, and each gets its own tree
set enable_groups [dict create]
foreach pin $enable_loads {
  set net [$pin getNet]
  while {[string match BUF* [[[driver_of $net] getMaster] getName]]} {
    set net [[input_iterm [driver_of $net]] getNet]
  }
  dict lappend enable_groups [$net getName] $pin
}
if {[dict size $enable_groups] != 4} {
  error "fanout tree: the [llength $enable_loads] clamp enables come from [dict size $enable_groups] nets, not one a south lane"
}

set tree_index 0
dict for {name pins} $enable_groups {
  set enable_net [$block findNet $name]
  incr removed [strip_buffers $enable_net]
  set x [[$block getDieArea] xMax]
  set y 0
  foreach pin $pins {
    lassign [pin_centre $pin] pin_x pin_y
    set x [expr {min($x, $pin_x)}]
    incr y $pin_y
  }
  set y [expr {$y / [llength $pins]}]
  set register [driver_of $enable_net]
  set moved {}
  while {![regexp {^DFF} [[$register getMaster] getName]]} {
    lappend moved $register
    set net [[input_iterm $register] getNet]
    while {[string match BUF* [[[driver_of $net] getMaster] getName]]} {
      incr removed [strip_buffers [[input_iterm [driver_of $net]] getNet]]
      set net [[input_iterm $register] getNet]
    }
    set register [driver_of $net]
  }
  lappend moved $register
  foreach inst $moved {
    $inst setLocation $x $y
  }
  utl::info FLW 907 "Fanout tree on [$enable_net getName]: [llength $pins] clamps, [join [lmap inst $moved {$inst getName}] {, }] moved to the west end of the loads."
  build_tree $enable_net clamp_enable_tree_$tree_index
  incr tree_index
}
utl::info FLW 907 "Clamp enable trees: $removed buffers taken out."
