# FLOPS KEPT OUT OF THE CHAINS
# Two kinds of flop stay plain flops, found here from the netlist and handed to the scan swap as exact
# names. The clamp enable registers, one a south lane, would toggle the south clamps while the chains
# shift and corrupt the south lanes' chains, so they are found by tracing the enable of every clamp
# back through inverters and buffers. As plain flops they keep loading pwr_south_iso, which is low in
# shift. The first stage of every synchronizer is found as the constraints find it, so that no chain
# starts, passes or ends on a flop that may be metastable.
set block [ord::get_db_block]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc register_behind {net} {
  while {1} {
    set inst [driver_inst $net]
    if {$inst eq "NULL"} {
      error "scan exclusion: clamp enable net [$net getName] has no driving cell"
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      error "scan exclusion: clamp enable reaches [$inst getName] ($master), not a register"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc exact_pattern {name} {
  return [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name]
}

# South lanes, as the lane rows script orders them
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "det_lane"} {
    lappend lanes [$inst getName]
  }
}
set south_lanes [lrange [lsort -dictionary $lanes] 4 7]

# CLAMP ENABLE
set enable_registers {}
set clamps 0
foreach name $south_lanes {
  set lane [$block findInst $name]
  foreach iterm [$lane getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $lane} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      error "scan exclusion: $name/[[$iterm getMTerm] getName] drives [llength $loads] pins, not one clamp"
    }
    set clamp [[lindex $loads 0] getInst]
    foreach pin [$clamp getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne $net} {
        set register [[register_behind [$pin getNet]] getName]
        if {$register ni $enable_registers} {
          lappend enable_registers $register
        }
      }
    }
    incr clamps
  }
}
if {[llength $enable_registers] != [llength $south_lanes]} {
  error "scan exclusion: $clamps clamps enabled from [llength $enable_registers] registers, not one a south lane: $enable_registers"
}

# SYNCHRONIZER FIRST STAGES
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [string match {*.u_sync_*.meta*} [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}
if {[llength $first_stages] == 0} {
  error "scan exclusion: no synchronizer first stage found"
}

set ::env(SCAN_EXCLUDE) [lmap name [concat $enable_registers $first_stages] {exact_pattern $name}]
utl::info FLW 904 "Scan: clamp enables [join $enable_registers {, }] ($clamps clamps) and [llength $first_stages] synchronizer first stages kept out of the chains."
