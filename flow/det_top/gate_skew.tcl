# CLOCK GATE SKEW
# A clock gate is clocked one branch earlier than its registers, so an enable that comes late in the
# cycle misses the gate's setup (the channel FIFO's head gate missed by 106 ps after top run 16's tree).
# A gate whose enable misses setup is therefore clocked later, by a chain of buffers in front of its
# clock pin, as far as the paths that its registers launch allow with 20 ps to spare, in three rounds
# since a buffer is counted at a little more than its delay. The shift is also bounded by the hold of
# the paths into those registers, and repair then finds the hold that it costs.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_stage 25.0
set gate_stage_fast 11.0

# Hold debt at FF that the shift may leave on the paths into the gate's registers. Shifted 150 ps at SS
# without this bound, the registers behind the channel FIFO's head gate missed hold by up to 254 ps,
# and hold repair stopped at -161 ps.
set hold_debt 30.0

proc gated_registers {gate} {
  set registers {}
  set pending {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# Register clock pins by instance, so that paths are found from the timer's own pins and not by name
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
}

foreach round {1 2 3} {
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable [get_pins [$gate getName]/ENA]
    set enable_slack [get_property $enable slack_max]
    if {$enable_slack eq "" || $enable_slack >= 0} {
      continue
    }
    set launch_pins {}
    foreach name [gated_registers $gate] {
      if {[dict exists $clock_pins $name]} {
        lappend launch_pins [dict get $clock_pins $name]
      }
    }
    if {[llength $launch_pins] == 0} {
      continue
    }
    set launch_slack 1e9
    foreach path [find_timing_paths -from $launch_pins -path_delay max -sort_by_slack -group_path_count 1] {
      set launch_slack [expr {min($launch_slack, [get_property $path slack])}]
    }
    set capture_slack 1e9
    foreach path [find_timing_paths -to [get_cells -of_objects $launch_pins] -path_delay min -sort_by_slack -group_path_count 1 -scenes fast] {
      set capture_slack [expr {min($capture_slack, [get_property $path slack])}]
    }
    set shift [expr {min(-$enable_slack + 10.0, $launch_slack - 20.0)}]
    set stages [expr {min(int($shift / $gate_stage), int(($capture_slack + $hold_debt) / $gate_stage_fast))}]
    if {$stages <= 0} {
      continue
    }
    delay_chain [$gate findITerm CLK] $stages $gate_master
    utl::info FLW 913 [format "Clock gate %s: enable %.1f ps, its registers' paths %.1f ps, hold into them %.1f ps, clocked %d buffers later." [$gate getName] $enable_slack $launch_slack $capture_slack $stages]
  }
  estimate_parasitics -placement
}
