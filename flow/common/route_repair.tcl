# WIRE REPAIR
# Runs inside route_eco.tcl, on the routed database with its extracted parasitics, before the flavour
# swaps. Global route repairs slews on estimated wires, and lane run 11 still had 138 pins over the
# 320 ps limit at SS once extracted, on long wires that end at the same slew at every corner. Each such
# net gets a buffer halfway between its driver and the loads that fail, a port that meets logic gets a
# buffer beside its pin, and a clock net whose sinks see too slow an edge gets a stronger driver. Only
# the new and resized cells are placed, and only the nets that they touch are routed again.
set ::repair_buffer [[ord::get_db] findMaster $::env(ROUTE_REPAIR_BUFFER)]
set ::repair_serial 0
set ::repair_touched [dict create]
set ::repair_cells {}
set ::repair_new_insts {}
set ::repair_new_nets {}
set ::repair_reconnects {}
set ::repair_swaps {}

proc repair_name {prefix} {
  return ${prefix}_[incr ::repair_serial]
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every change is noted, so that the repair can be taken back whole
proc new_inst {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::repair_new_insts $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::repair_new_nets $net
  return $net
}

proc reconnect {iterm net} {
  lappend ::repair_reconnects [list $iterm [$iterm getNet]]
  $iterm disconnect
  $iterm connect $net
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A buffer on a net, driving the given loads, or the net's output port with every instance pin moved to
# the buffer's input. A netlist writer names a port's net after the port, so the port keeps its net.
proc split_net {net loads x y with_port} {
  set buffer [new_inst $::repair_buffer [repair_name route_repair]]
  set new_net [new_net [$buffer getName]_net]
  if {$with_port} {
    foreach iterm [$net getITerms] {
      reconnect $iterm $new_net
    }
    [$buffer findITerm A] connect $new_net
    [$buffer findITerm Y] connect $net
  } else {
    foreach load $loads {
      reconnect $load $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set ::repair_touched [$net getName] 1
  dict set ::repair_touched [$new_net getName] 1
  lappend ::repair_cells $buffer
  return $buffer
}

# SLEWS
# Pins over ROUTE_REPAIR_MAX_SLEW at the slow corner, where slews are largest, by their net. The limit
# is lowered for the report alone, so that a net just under it is not left to the next change of wires.
set_max_transition $::env(ROUTE_REPAIR_MAX_SLEW) [current_design]
report_check_types -max_slew -violators -scenes [lindex $::env(CORNERS) 0] -max_count 100000 -digits 4 \
  > $::env(REPORTS_DIR)/route_repair_slew.rpt
set failing [dict create]
set file [open $::env(REPORTS_DIR)/route_repair_slew.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    dict set failing [[$iterm getNet] getName] $pin_name $iterm
  }
}
close $file
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
annotate $::route_eco_spef

set slew_nets 0
dict for {name pins} $failing {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [dict values $pins]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [center_of $load] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
  }
  lassign [center_of $driver] driver_x driver_y
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  split_net $net $loads $x $y 0
  incr slew_nets
}

# PORTS
# Sign-off wants a buffer between each switching port and the logic behind it. Clock ports are left
# alone, since a buffer there would move the root of the tree.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set driver [net_driver_iterm $net]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    split_net $net $iterms $x $y 0
  } else {
    split_net $net {} $x $y 1
  }
  incr port_buffers
}

# CLOCK PINS
# Where ROUTE_REPAIR_CLOCK_SLEW is set, a clock net whose slowest register or macro clock pin is over it
# at the slow corner gets the next stronger buffer as its driver, for up to three rounds with the
# parasitics read again after each
proc slowest_clock_sink {net} {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      set slowest [expr {max($slowest, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
    }
  }
  return $slowest
}

set clock_drivers 0
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
if {[info exists ::env(ROUTE_REPAIR_CLOCK_SLEW)] && $::env(ROUTE_REPAIR_CLOCK_SLEW) ne ""} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [net_driver_iterm $net] ne "NULL"} {
      lappend clock_nets $net
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach net $clock_nets {
      set slowest [slowest_clock_sink $net]
      if {$slowest <= $::env(ROUTE_REPAIR_CLOCK_SLEW)} {
        continue
      }
      set inst [[net_driver_iterm $net] getInst]
      if {![regexp {^(BUF\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} {
        continue
      }
      set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
      set master [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
      if {$next eq "" || $master eq "NULL"} {
        continue
      }
      utl::info FLW 936 [format "Route repair: %s drives a clock sink at %.1f ps, %s to %s." \
        [$inst getName] $slowest [[$inst getMaster] getName] [$master getName]]
      lappend ::repair_swaps [list $inst [$inst getMaster]]
      $inst swapMaster $master
      if {[lsearch -exact $::repair_cells $inst] < 0} {
        lappend ::repair_cells $inst
      }
      incr resized
    }
    incr clock_drivers $resized
    if {$resized == 0} {
      break
    }
    annotate $::route_eco_spef
  }
}
utl::info FLW 935 "Route repair: $slew_nets nets split for slew, $port_buffers port buffers, $clock_drivers clock driver steps."

# PORT REGISTER SKEW
# Where ROUTE_REPAIR_PORT_SKEW is set, a register that captures from an input port and misses setup at SS
# while its clock comes before the reference register of the port's input delay is clocked later, by
# BUFx2 stages in front of its clock pin. The shift stays within 25 ps past the reference, since
# sign-off holds port registers to 30 ps of the mean, leaves 20 ps on the paths that the register
# launches, and keeps 5 ps of hold at FF on the paths into it.
proc skew_stage_chain {inst count} {
  set clock_iterm [$inst findITerm CLK]
  set net [$clock_iterm getNet]
  lassign [$inst getLocation] x y
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [new_inst $::skew_master [repair_name port_skew]]
    set output [new_net [$buffer getName]_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::repair_cells $buffer
    dict set ::repair_touched [$output getName] 1
    set input $output
  }
  reconnect $clock_iterm $input
  dict set ::repair_touched [$net getName] 1
}

set skewed 0
if {[info exists ::env(ROUTE_REPAIR_PORT_SKEW)] && $::env(ROUTE_REPAIR_PORT_SKEW)} {
  lassign $::env(CORNERS) slow fast
  set ::skew_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set stage_slow 25.0
  set stage_fast 11.0
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    dict set references [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
  }
  # A later search frees the paths of an earlier one, so the failing port paths are noted first
  set failing_ports {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max 0 -scenes $slow] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set clock [get_name [get_property $path endpoint_clock]]
    if {[$start is_top_level_port] && ![$end is_top_level_port] && [dict exists $references $clock]} {
      lappend failing_ports [list [get_full_name $start] $end $clock [get_property $path slack]]
    }
  }
  set done {}
  foreach failing $failing_ports {
    lassign $failing port end clock slack
    set name [get_full_name [$end instance]]
    set inst [sta::sta_to_db_inst [$end instance]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || $name in $done} {
      continue
    }
    lappend done $name
    set clock_pin [sta::find_pin $name/CLK]
    set reference [get_property [dict get $references $clock] arrival_max_rise]
    set own [get_property $clock_pin arrival_max_rise]
    set launched 1e9
    foreach launch [find_timing_paths -from $clock_pin -path_delay max -scenes $slow] {
      set launched [expr {min($launched, [get_property $launch slack])}]
    }
    set held 1e9
    foreach capture [find_timing_paths -to $end -path_delay min -scenes $fast] {
      set held [expr {min($held, [get_property $capture slack])}]
    }
    set needed [expr {int(ceil((5.0 - $slack) / $stage_slow))}]
    set count [expr {min($needed, int(floor(($reference + 25.0 - $own) / $stage_slow)),
      int(floor(($launched - 20.0) / $stage_slow)), int(floor(($held - 5.0) / $stage_fast)))}]
    utl::info FLW 939 [format "Route repair: %s misses %.1f ps from port %s, clocked %.1f ps before its reference; %d stages." \
      $name $slack $port [expr {$reference - $own}] [expr {max($count, 0)}]]
    if {$count > 0} {
      skew_stage_chain $inst $count
      incr skewed
    }
  }
}
utl::info FLW 940 "Route repair: $skewed port registers clocked later."

# HOLD
# Where ROUTE_REPAIR_HOLD_MARGIN is set, every endpoint under that hold slack at any corner gets a chain
# of BUFx2 cells in front of its pin, placed beside it. Most such endpoints are scan inputs between
# register files on different gated clocks, where the routed clock nets differ from the tree's estimate.
# The margin is set above the flavour swaps' own, since setup swaps that follow can speed up the launching
# flops. An endpoint keeps at least ROUTE_REPAIR_HOLD_GUARD (else ROUTE_ECO_SETUP_GUARD) of setup slack at
# SS, counted with the chain.
proc hold_chain {iterm count} {
  set net [$iterm getNet]
  lassign [center_of $iterm] x y
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [new_inst $::hold_master [repair_name hold_repair]]
    set output [new_net [$buffer getName]_net]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::repair_cells $buffer
    dict set ::repair_touched [$output getName] 1
    set input $output
  }
  reconnect $iterm $input
  dict set ::repair_touched [$net getName] 1
}

set hold_chains 0
set hold_buffers 0
set too_far 0
if {[info exists ::env(ROUTE_REPAIR_HOLD_MARGIN)] && $::env(ROUTE_REPAIR_HOLD_MARGIN) ne ""} {
  set margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
  set guard $::env(ROUTE_ECO_SETUP_GUARD)
  if {[info exists ::env(ROUTE_REPAIR_HOLD_GUARD)] && $::env(ROUTE_REPAIR_HOLD_GUARD) ne ""} {
    set guard $::env(ROUTE_REPAIR_HOLD_GUARD)
  }
  set ::hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  # A BUFx2 stage on a short net, at FF and at SS
  set stage_fast 12.0
  set stage_slow 30.0
  set failing {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend failing [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach item $failing {
    lassign $item pin slack
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # A miss that would take more than four stages (about 48 ps at FF) comes from the constraints or
    # the views, not from the wires, and an endpoint without a setup path has an unbounded setup slack
    set count [expr {int(ceil(($margin - $slack) / $stage_fast))}]
    if {$count > 4} {
      incr too_far
      if {$too_far <= 10} {
        utl::warn FLW 946 [format "Route repair: %s misses hold by %.1f ps, beyond four stages; left alone." $name $slack]
      }
      continue
    }
    set setup [get_property $pin slack_max]
    set count [expr {int(min($count, floor(($setup - $guard) / $stage_slow)))}]
    if {$count <= 0} {
      utl::warn FLW 942 [format "Route repair: %s misses hold by %.1f ps and has %.1f ps of setup slack; left alone." \
        $name $slack $setup]
      continue
    }
    hold_chain $iterm $count
    incr hold_chains
    incr hold_buffers $count
  }
}
utl::info FLW 943 "Route repair: $hold_chains endpoints under the hold margin given $hold_buffers buffers,\
 $too_far left alone beyond four stages."

# PLACEMENT AND ROUTING
# The new and resized cells are legalized among the placed ones. Where ROUTE_REPAIR_LOCK is set (the top)
# the placed cells are locked meanwhile, so that only the repair's own cells move and only their nets are
# routed again. Unlocked, the legalizer moved 4,491 cells for 241 new buffers on a top, and the
# incremental global route of their nets did not end in two hours. A cell that the legalizer moves to
# make room has its nets routed again too. The wires of every touched net are set aside, so that the
# router connects them afresh and leaves the rest as it was, and so that the repair can be taken back.
proc legalize_repair_cells {} {
  set own [dict create]
  foreach inst $::repair_cells {
    dict set own [$inst getName] 1
  }
  set locked {}
  if {[info exists ::env(ROUTE_REPAIR_LOCK)] && $::env(ROUTE_REPAIR_LOCK)} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $own [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc note_moved_cells {before} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]
        && [lsearch -exact $::repair_cells $inst] < 0} {
      lappend ::repair_cells $inst
      incr moved
    }
  }
  return $moved
}

proc set_wires_aside {} {
  foreach inst $::repair_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set ::repair_touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for {name unused} $::repair_touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [dict exists $::repair_wires $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set ::repair_wires $name $wire
    }
  }
}

# Pins that the router's last attempt found without an access point (DRT-1231). The error that reaches
# the script names only the message, so the pins are read from what the step's log gained since.
proc log_sizes {} {
  set sizes [dict create]
  foreach log [glob -nocomplain [file join $::env(LOG_DIR) *.tmp.log]] {
    dict set sizes $log [file size $log]
  }
  return $sizes
}

proc stuck_pins {sizes} {
  set pins {}
  foreach log [glob -nocomplain [file join $::env(LOG_DIR) *.tmp.log]] {
    set channel [open $log]
    if {[dict exists $sizes $log]} {
      seek $channel [dict get $sizes $log]
    }
    foreach line [split [read $channel] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $channel
  }
  return [lsort -unique $pins]
}

# The whole repair is taken back: connections, new cells and nets, swapped masters, moved cells and the
# wires set aside
proc undo_repair {before} {
  foreach change [lreverse $::repair_reconnects] {
    lassign $change iterm net
    $iterm disconnect
    if {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  foreach inst $::repair_new_insts {
    odb::dbInst_destroy $inst
  }
  foreach net $::repair_new_nets {
    odb::dbNet_destroy $net
  }
  foreach change [lreverse $::repair_swaps] {
    lassign $change inst master
    $inst swapMaster $master
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] x y orient
      if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setOrient $orient
        $inst setLocation $x $y
      }
    }
  }
  dict for {name wire} $::repair_wires {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  set ::repair_wires [dict create]
  set ::repair_cells {}
}

set ::repair_wires [dict create]
set ::repair_undone 0
if {[llength $::repair_cells] > 0} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  legalize_repair_cells
  utl::info FLW 937 "Route repair: [note_moved_cells $before] placed cells moved to make room."
  set_wires_aside
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1]
  foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
      DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend route_args $flag $::env($variable)
    }
  }

  # A pin without an access point (DRT-1231) stops the router, also on a cell that the repair did not
  # touch. The wires of every net on an old cell named are set aside, and a new cell named gets a free
  # site on either side and is legalized again. The route then runs once more, at most three times. If
  # it still stops, or names only nets already set aside, the repair is taken back and the stage goes on
  # with the routed database as it was. Any other error ends the stage.
  set attempts 0
  set sizes [log_sizes]
  while {[catch {detailed_route {*}$route_args} message]} {
    incr attempts
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set pins [stuck_pins $sizes]
    set nets 0
    set padded 0
    foreach pin $pins {
      regexp {^(.+)/([^/]+)$} $pin -> inst_name pin_name
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      if {[lsearch -exact $::repair_new_insts $inst] >= 0} {
        dpl::set_padding_inst $inst 1 1
        incr padded
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $::repair_touched [$net getName]]} {
          dict set ::repair_touched [$net getName] 1
          incr nets
        }
      }
    }
    # A route that stops again with nothing new to mend would stop the same way
    if {$attempts > 3 || ($nets == 0 && $padded == 0)} {
      utl::warn FLW 947 "Route repair: DRT-1231 after $attempts routes ([join $pins {, }]); the repair is taken back."
      # The global router stays in its incremental mode, as after a repair that routed, and nothing
      # that it would route again is used
      global_route -start_incremental
      undo_repair $before
      set ::repair_undone 1
      break
    }
    utl::warn FLW 938 "Route repair: DRT-1231 on [join $pins {, }]; $nets more nets routed again, $padded new cells moved."
    if {$padded > 0} {
      global_route -start_incremental
      legalize_repair_cells
      utl::info FLW 948 "Route repair: [note_moved_cells $before] placed cells moved."
      set_wires_aside
      global_route -end_incremental
    } else {
      set_wires_aside
    }
    set sizes [log_sizes]
  }
  dict for {name wire} $::repair_wires {
    odb::dbWire_destroy $wire
  }
  if {!$::repair_undone} {
    global_route -start_incremental
  }
}
