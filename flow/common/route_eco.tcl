# POST-ROUTE REPAIR
# Runs on the routed database before fill. Timing is read from parasitics extracted from the wires, and
# the last misses are repaired by swapping cells between threshold flavours: to SLVT on setup misses, to
# RVT on hold misses. The flavours of a cell differ only in their implant, so no pin or wire moves and the
# extraction stays valid. Slews, port buffers and clock drivers need new cells and wires, which
# route_repair.tcl places and routes first where ROUTE_REPAIR is set.
set hook_dir [file dirname [info script]]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# The global router's database callbacks crash on a cell swap unless it has been started
global_route -start_incremental

proc slack_line {label} {
  puts [format "route eco %-7s setup %8.1f ps  TNS %10.1f ps  hold %7.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# EXTRACTION
# Parasitics come from the routed wires, in a session of their own (extract.tcl)
proc extract_routed {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit [file join $::route_eco_dir extract.tcl] >@ stdout 2>@ stderr
}

# A swap hands its nets to the global router's estimate, whose detours are far slower than the wires,
# so the extracted parasitics are read again after every round. The wires do not move.
proc annotate {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set ::route_eco_dir $hook_dir
set ::route_eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_routed $::env(RESULTS_DIR)/5_2_route.odb $::route_eco_spef
annotate $::route_eco_spef

# Buffers and stronger drivers where the wires need them, with the changed nets routed again
if {[info exists ::env(ROUTE_REPAIR)] && $::env(ROUTE_REPAIR)} {
  slack_line before_repair
  source [file join $hook_dir route_repair.tcl]
  if {[llength $::repair_cells] > 0} {
    write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb
    extract_routed $::env(RESULTS_DIR)/5_2_route_repaired.odb $::route_eco_spef
    annotate $::route_eco_spef
  }
}

# The twin of a cell in another flavour, or an empty string where the kit has none
proc twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem current]} {
    return ""
  }
  if {$current eq $flavour} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem$flavour]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# Instances on the worst paths that end below the margin
proc path_insts {min_max margin count} {
  set insts [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        set inst [$iterm getInst]
        dict set insts [$inst getName] $inst
      }
    }
  }
  return [dict values $insts]
}

# SLVT budget
# The specification allows SLVT on at most 32% of the cells, and setup swaps stop at ROUTE_ECO_SLVT_SHARE
set logic_cells 0
set ::slvt_cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    incr logic_cells
    if {$flavour eq "SL"} {
      incr ::slvt_cells
    }
  }
}
set ::slvt_budget [expr {int($::env(ROUTE_ECO_SLVT_SHARE) * $logic_cells)}]

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc swap_round {min_max margin flavour guard} {
  set ::round_swaps {}
  foreach inst [path_insts $min_max $margin 2000] {
    set other [twin [$inst getMaster] $flavour]
    if {$other eq ""} {
      continue
    }
    if {$flavour eq "SL" && $::slvt_cells >= $::slvt_budget} {
      break
    }
    # Clock buffers and gates keep their flavour: a swap moves the clock of every register behind them,
    # which no hold check of the swap sees
    if {[drives_clock $inst]} {
      continue
    }
    # A hold swap slows the cell, so it is made only where setup keeps its margin
    if {$guard ne ""} {
      set setup_slack 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [sta::find_pin [$iterm getName]]
          set setup_slack [get_property $pin slack_max]
        }
      }
      if {$setup_slack < $guard} {
        continue
      }
    }
    lappend ::round_swaps [list $inst [$inst getMaster]]
    swap_to $inst $other
  }
  return [llength $::round_swaps]
}

proc swap_to {inst master} {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr ::slvt_cells -1
  }
  $inst swapMaster $master
  if {[string match *_SL [$master getName]]} {
    incr ::slvt_cells
  }
}

# Swaps of one round interact, and on long wires a weaker flavour costs more than its guard. A round
# that leaves the worst setup slack lower than before, or below zero where it was met, is undone.
proc keep_round {setup_before} {
  annotate $::route_eco_spef
  set setup_after [sta::worst_slack -max]
  if {$setup_after >= min($setup_before, 0.0) - 0.1} {
    return 1
  }
  foreach swap [lreverse $::round_swaps] {
    swap_to {*}$swap
  }
  annotate $::route_eco_spef
  utl::info FLW 933 [format "Route eco: a round of %d swaps undone, setup %.1f ps against %.1f ps before." \
    [llength $::round_swaps] $setup_after $setup_before]
  return 0
}

slack_line before

# SETUP
set rounds 0
set setup_swaps 0
while {[sta::worst_slack -max] < 0 && $rounds < $::env(ROUTE_ECO_ROUNDS)} {
  set setup_before [sta::worst_slack -max]
  set count [swap_round max 0 SL ""]
  if {$count == 0 || ![keep_round $setup_before]} {
    break
  }
  incr setup_swaps $count
  incr rounds
}

# HOLD
set rounds 0
set hold_swaps 0
while {[sta::worst_slack -min] < $::env(ROUTE_ECO_HOLD_MARGIN) && $rounds < $::env(ROUTE_ECO_ROUNDS)} {
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  set count [swap_round min $::env(ROUTE_ECO_HOLD_MARGIN) R $::env(ROUTE_ECO_SETUP_GUARD)]
  if {$count == 0 || ![keep_round $setup_before]} {
    break
  }
  if {[sta::worst_slack -min] <= $hold_before} {
    foreach swap [lreverse $::round_swaps] {
      swap_to {*}$swap
    }
    annotate $::route_eco_spef
    utl::info FLW 934 "Route eco: a hold round of $count swaps undone, since hold did not improve."
    break
  }
  incr hold_swaps $count
  incr rounds
}

puts [format "route eco: %d cells swapped to SLVT for setup, %d to RVT for hold, SLVT %d of %d cells" \
  $setup_swaps $hold_swaps $::slvt_cells $logic_cells]
slack_line after
set ::env(STAGE_NAME) 5_3_route_eco
source [file join $hook_dir stage_report.tcl]
