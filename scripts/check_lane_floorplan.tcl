# TARGETS
set utilization_target 52.0
set utilization_tolerance 3.0
set chain_count 4
set failures 0

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# DATABASE AND SETTINGS
foreach name {LANE_ODB LANE_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
set settings {}
set handle [open $::env(LANE_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

read_db $::env(LANE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION
# Standard cells, taps and macros over the core, as placed
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (target %.0f%% +- %.0f)" $utilization $utilization_target $utilization_tolerance]

# MACROS
# Channel RAMs on the west edge mirrored (pins east), LLR RAMs on the east edge unturned (pins west)
set expected {fakeram7_64x256 {2 MY west east} fakeram_256x64 {4 R0 east west}}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
dict for {master_name rule} $expected {
  lassign $rule count orientation edge pin_side
  set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
  verdict [expr {[llength $found] == $count}] "$count macros $master_name ([llength $found] found)"
  foreach inst $found {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] (expected $orientation)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    if {$edge eq "west"} {
      set flush [expr {[$box xMin] == [$core xMin]}]
    } else {
      set flush [expr {[$box xMax] == [$core xMax]}]
    }
    verdict $flush "$name on the $edge edge of the core"
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr pins
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set side [expr {$pin_x / max($pins, 1) > $centre ? "east" : "west"}]
    verdict [expr {$side eq $pin_side}] "$name pins face $side (expected $pin_side)"
  }
}

# KEEP-OUTS
# No row and no placement within the halo of a macro, and a soft blockage for hold buffers beside each
# pin edge. Cells of a legalized lane sit on rows only, so the rows and the hard blockage decide.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * 1000)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * 1000)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  set rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      incr rows
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] && [$area xMin] <= $x1 && [$area yMin] <= $y1 && \
        [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set blocked 1
    }
  }
  verdict [expr {$rows == 0 && $blocked}] "[$macro getName] halo: $rows rows inside, hard blockage [expr {$blocked ? "present" : "missing"}]"

  set pin_edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax] && \
        [expr {min(abs([$area xMin] - $pin_edge), abs([$area xMax] - $pin_edge))}] <= $halo_x} {
      set covered 1
    }
  }
  verdict $covered "[$macro getName] hold buffer strip beside its pin edge"
}

# PINS
# Every signal pin on the south edge, inputs west of the centre, the LLR link east of it
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] != [$die yMin]} {
    lappend misplaced "$name not on the south edge"
  } elseif {[string match llr_* $name]} {
    if {$x <= $centre_x} {
      lappend misplaced "$name west of the centre"
    }
  } elseif {[$bterm getIoType] eq "INPUT" && $x >= $centre_x} {
    lappend misplaced "$name east of the centre"
  }
}
verdict [expr {![llength $misplaced]}] "pin sides ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# ROUTING LAYERS
# Signals on M2 to M6, supply pins on M6
set layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
verdict [expr {$layers eq "M2-M6"}] "routing layers $layers in the settings (expected M2-M6)"
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {![llength $high]}] "no signal wire above M6 ([llength $high] nets)"
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq {M6}}] "supply pins on [join [dict keys $supply_layers] {, }] (expected M6)"

# SCAN CHAINS
# Each chain is followed from scan_in[k] through scan flops, and through buffers that repair added,
# to scan_out[k]. Every scan flop belongs to exactly one chain.
proc next_stop {net} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match BUF* $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set ending ""
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    while {1} {
      set stops [next_stop $net]
      if {[llength $stops] != 1} {
        set ending "[llength $stops] successors after $length flops"
        break
      }
      lassign [lindex $stops 0] kind target
      if {$kind eq "port"} {
        set ending $target
        break
      }
      incr length
      if {$length > $scan_flops} {
        set ending "a loop"
        break
      }
      set net [[$target findITerm QN] getNet]
    }
  }
  incr chained $length
  verdict [expr {$length > 0 && $ending eq "scan_out\[$chain\]"}] \
    "scan chain $chain from scan_in\[$chain\]: $length flops, ends at [expr {$ending eq "" ? "nothing" : $ending}]"
}
verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] "every scan flop chained ($chained of $scan_flops)"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
