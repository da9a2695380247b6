# PLACED DATABASE (DB)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# LIMITS
set channel_max 12.0    ;# the specification's channel between lanes
set spine_min 24.0      ;# from the wire count across the spine's middle, in the top flow notes
set clamp_reach 4.0     ;# clamp strip above the south lanes' pins

proc fail {text} {
  upvar failures failures
  puts "FAIL $text"
  incr failures
}

# Driver of a net, looking back through buffers and inverters
proc root_driver {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# An AND gate whose other input comes from scan_en, which holds a scan output low outside shift
proc scan_gate {inst iterm} {
  if {![regexp {^AND2} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    if {$pin ne $iterm && [$pin isInputSignal] && [$pin getNet] ne "NULL" && [root_driver [$pin getNet]] eq "scan_en"} {
      return 1
    }
  }
  return 0
}

# Loads of a net, looking forward through buffers and scan output gates, as instance/pin or port names
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [scan_gate $inst $iterm]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$pin getNet]]
        }
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# LANE ROWS
set missing 0
for {set l 0} {$l < 8} {incr l} {
  set inst [$block findInst u_lane$l]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "det_lane"} {
    fail "u_lane$l is not a det_lane instance"
    incr missing
    continue
  }
  set lane($l) $inst
  set box($l) [$inst getBBox]
  set expected [expr {$l < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "u_lane$l is [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "u_lane$l is [$inst getPlacementStatus], not fixed"
  }
}
if {$missing > 0} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}

for {set l 0} {$l < 4} {incr l} {
  set north $box($l)
  set south $box([expr {$l + 4}])
  if {[$north xMin] != [$south xMin]} {
    fail "u_lane$l and u_lane[expr {$l + 4}] are not stacked ([um [$north xMin]] and [um [$south xMin]])"
  }
  if {[$north yMin] != [$box(0) yMin] || [$south yMin] != [$box(4) yMin]} {
    fail "u_lane$l or u_lane[expr {$l + 4}] is out of its row"
  }
  if {$l > 0} {
    foreach row {0 4} {
      set channel [expr {([$box([expr {$row + $l}]) xMin] - [$box([expr {$row + $l - 1}]) xMax]) / double($dbu)}]
      if {$channel <= 0 || $channel > $channel_max} {
        fail "channel west of u_lane[expr {$row + $l}] is [format %.3f $channel] um"
      }
    }
  }
}
set spine_y0 [$box(4) yMax]
set spine_y1 [$box(0) yMin]
set spine [expr {($spine_y1 - $spine_y0) / double($dbu)}]
if {$spine < $spine_min} {
  fail "spine is [format %.3f $spine] um, below $spine_min um"
}

# LANE PINS FACE THE SPINE
for {set l 0} {$l < 8} {incr l} {
  set edge [expr {$l < 4 ? [$box($l) yMin] : [$box($l) yMax]}]
  foreach iterm [$lane($l) getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] > $edge + $dbu || [$pin yMax] < $edge - $dbu} {
      fail "u_lane$l/[[$iterm getMTerm] getName] is not on the edge facing the spine"
    }
  }
}

# PORT SIDES
set west_x [$die xMin]
set east_x [$die xMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(fe_|pwr_|clk$|clk_fe$|rst_n$|rst_fe_n$|scan_en$|scan_in)} $name]} {
    set side west
    set x $west_x
  } elseif {[regexp {^(dec_|scan_out)} $name]} {
    set side east
    set x $east_x
  } else {
    fail "port $name has no planned side"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  foreach bpin $pins {
    set pin [$bpin getBBox]
    if {[$pin xMin] != $x && [$pin xMax] != $x} {
      fail "port $name is not on the $side edge"
    }
  }
}

# NO TOP CELL IN A LANE ROW
set band_x0 [$box(0) xMin]
set band_x1 [$box(3) xMax]
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  if {[$cell xMax] > $band_x0 && [$cell xMin] < $band_x1 && ([$cell yMin] < $spine_y0 || [$cell yMax] > $spine_y1)} {
    if {$stray < 10} {
      fail "[$inst getName] lies in a lane row at ([um [$cell xMin]], [um [$cell yMin]])"
    }
    incr stray
  }
}
if {$stray >= 10} {
  fail "$stray cells in all lie in the lane rows"
}

# CLAMPS NEXT TO THE SOUTH LANES
# Each output of a south lane drives one two-input gate in the spine above the lane, whose other input
# comes from that lane's own clamp enable register, through buffers and inverters only
set clamps 0
set enables [dict create]
for {set l 4} {$l < 8} {incr l} {
  set lane_enables [dict create]
  foreach iterm [$lane($l) getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $lane($l)} {
        lappend loads [$load getInst]
      }
    }
    set name u_lane$l/[[$iterm getMTerm] getName]
    if {[llength $loads] != 1 || [llength [[$iterm getNet] getBTerms]] != 0} {
      fail "$name drives [llength $loads] cells, not one clamp"
      continue
    }
    set clamp [lindex $loads 0]
    set inputs {}
    foreach pin [$clamp getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne [$iterm getNet]} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    if {[llength $inputs] != 1} {
      fail "$name drives [[$clamp getMaster] getName] [$clamp getName], not a two-input clamp gate"
      continue
    }
    foreach pin [$clamp getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne [$iterm getNet]} {
        dict incr lane_enables [root_driver [$pin getNet]]
      }
    }
    set cell [$clamp getBBox]
    if {[$cell yMin] < $spine_y0 || [$cell yMax] > $spine_y0 + round($clamp_reach * $dbu)
        || [$cell xMax] < [$box($l) xMin] || [$cell xMin] > [$box($l) xMax]} {
      fail "clamp of $name is at ([um [$cell xMin]], [um [$cell yMin]]), away from its lane's pins"
    }
    incr clamps
  }
  set driver [string map [list "\\" ""] [lindex [dict keys $lane_enables] 0]]
  if {[dict size $lane_enables] != 1} {
    fail "clamps of lane $l are enabled from [dict size $lane_enables] drivers: [dict keys $lane_enables]"
  } elseif {![string match "g_south\\\[$l\\\].clamp_enable*" $driver]} {
    fail "clamps of lane $l are enabled from [dict keys $lane_enables], not its clamp enable register"
  }
  set enables [dict merge $enables $lane_enables]
}

# FLOPS KEPT OUT OF THE CHAINS
# The clamp enable register must not shift, and no synchronizer's first stage may be a scan flop
foreach name [dict keys $enables] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
    fail "clamp enable register $name is a scan flop"
  }
}
set first_stages 0
foreach inst [$block getInsts] {
  if {[string match {*.u_sync_*.meta*} [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr first_stages
    if {[string match SDF* [[$inst getMaster] getName]]} {
      fail "synchronizer first stage [$inst getName] is a scan flop"
    }
  }
}
if {$first_stages == 0} {
  fail "no synchronizer first stage found"
}

# SCAN CHAINS
# The top's chains 0 to 3 run from scan_in to scan_out through the SI pins of its scan flops, and each
# lane's four chains reach their own ports, through the clamps for the south lanes
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set done 0
  while {!$done && $flops <= 100000} {
    set next NULL
    foreach load [loads_through_buffers $net] {
      lassign $load inst pin
      if {$inst eq "port" && $pin eq "scan_out\[$chain\]"} {
        set done 1
      } elseif {$inst ne "port" && $pin eq "SI"} {
        set next $inst
      }
    }
    if {$done || $next eq "NULL"} {
      break
    }
    incr flops
    set net NULL
    foreach pin [$next getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$done} {
    fail "top chain $chain breaks after $flops flops"
  }
  set chain_length($chain) $flops
}
for {set l 0} {$l < 8} {incr l} {
  for {set i 0} {$i < 4} {incr i} {
    set port [expr {4 + 4 * $l + $i}]
    set in_loads [loads_through_buffers [[$block findBTerm "scan_in\[$port\]"] getNet]]
    if {[lsearch -exact $in_loads [list $lane($l) "scan_in\[$i\]"]] < 0} {
      fail "scan_in\[$port\] does not reach u_lane$l/scan_in\[$i\]"
    }
    set out_loads [loads_through_buffers [[$lane($l) findITerm "scan_out\[$i\]"] getNet]]
    if {$l >= 4 && [llength $out_loads] == 1 && [lindex $out_loads 0 0] ne "port"} {
      set clamp [lindex $out_loads 0 0]
      foreach pin [$clamp getITerms] {
        if {[$pin isOutputSignal]} {
          set out_loads [loads_through_buffers [$pin getNet]]
        }
      }
    }
    if {[lsearch -exact $out_loads [list port "scan_out\[$port\]"]] < 0} {
      fail "u_lane$l/scan_out\[$i\] does not reach scan_out\[$port\]"
    }
  }
}

puts "lanes 8, spine [format %.3f $spine] um, clamps $clamps, top chains [lmap chain {0 1 2 3} {expr {[info exists chain_length($chain)] ? $chain_length($chain) : 0}}] flops"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAILED ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
