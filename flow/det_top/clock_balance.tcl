# LEAF BALANCE
# The tree builder leaves the leaves of this long, thin die spread over about 170 ps, latest at the
# decoder port registers on the east edge, which sign-off holds within 30 ps of the mean. Every leaf
# net whose registers are clocked early gets a chain of buffers after its driver, so that each clock's
# leaves meet its latest one. A buffer is counted at more than its delay (about 22 ps at SS), 30 ps
# and then 20 ps, so that no chain overshoots, and the rounds go on until no leaf is a stage short.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::delay_serial 0

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {$arrival eq "" ? 0.0 : $arrival}]
}

proc leaf_nets {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] [pin_arrival $pin]
  }
  return $leaves
}

# Puts a chain of buffers in front of a clock input pin, between it and the net it was on
proc delay_chain {pin stages master} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  set previous $net
  for {set k 0} {$k < $stages} {incr k} {
    set name [string map {\\ {} [ _ ] _ / _} [[$pin getInst] getName]]_delay
    set buffer [odb::dbInst_create $block $master ${name}_[incr ::delay_serial]]
    set output [odb::dbNet_create $block [$buffer getName]_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  $pin disconnect
  $pin connect $previous
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set inserted 0
set targets [dict create]
set round 0
foreach stage_delay {30.0 30.0 30.0 30.0 20.0 20.0} {
  incr round
  estimate_parasitics -placement
  set chains 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set leaves [leaf_nets $clock_name]
    set means [dict create]
    dict for {name arrivals} $leaves {
      dict set means $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    if {![dict exists $targets $clock_name]} {
      dict set targets $clock_name [tcl::mathfunc::max {*}[dict values $means]]
    }
    set target [dict get $targets $clock_name]
    dict for {name mean} $means {
      set stages [expr {int(($target - $mean) / $stage_delay)}]
      if {$stages == 0} {
        continue
      }
      set driver [[net_driver [$block findNet $name]] getInst]
      set clock_input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ([string match BUF* [[$driver getMaster] getName]] || [[$iterm getMTerm] getName] eq "CLK")} {
          set clock_input $iterm
        }
      }
      if {$clock_input eq "NULL"} {
        continue
      }
      delay_chain $clock_input $stages $delay_master
      incr inserted $stages
      incr chains
    }
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    utl::info FLW 909 [format "Clock balance round %d, %s: %d leaf nets over %.1f ps, target %.1f ps." $round $clock_name [dict size $means] $spread $target]
  }
  if {$chains == 0 && $stage_delay < 30.0} {
    break
  }
}
utl::info FLW 910 "Clock balance: $inserted buffers."

# LANE CLOCK PINS
# The lanes were taken off the clock before the tree (pre_cts.tcl), because the tree builder would
# balance them on a branch of their own, 300 delay buffers long, apart from the top's registers. Each
# now joins the net of the ungated tree whose driver's arrival, plus the wire to the lane at an
# estimated 0.5 ps a micron, comes nearest to the moment that puts the lane's registers, one insertion
# delay later, level with the top's. A lane's registers are clocked between the minimum and maximum
# clock tree path of its view (334 and 573 ps from a lane with its tree), so the middle is taken. With
# views of a placed lane, whose registers are timed from an ideal clock, that moment is the top's own
# mean.
set wire_delay 0.5
proc lane_insertion {} {
  if {!$::env(LANE_TREE_BUILT)} {
    return 0.0
  }
  set file [open $::env(LANE_LIB_SLOW)]
  set text [read $file]
  close $file
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> shortest]
      || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> longest]} {
    error "clock balance: no clock tree path in $::env(LANE_LIB_SLOW)"
  }
  return [expr {($shortest + $longest) / 2.0}]
}

estimate_parasitics -placement
set registers {}
dict for {name arrivals} [leaf_nets clk] {
  lappend registers {*}$arrivals
}
set top_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set insertion [lane_insertion]
set goal [expr {$top_mean - $insertion}]

# Nets of the ungated tree, from the clock port through buffers only. The leaf balance chains are left
# out: a lane's wire on one of their small buffers made it, and its registers, up to 95 ps late.
set candidates {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![string match *_delay_* [[$driver getInst] getName]]} {
    set arrival [pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set box [$driver getBBox]
    lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

foreach entry $::detached_lane_clocks {
  lassign $entry lane_name
  set iterm [[$block findInst $lane_name] findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net net_x net_y arrival
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set error [expr {abs($arrival + $wire_delay * $distance / 1000.0 - $goal)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 911 "Clock balance: $lane_name clocked from [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away."
}

# The joins are long wires, which get repeaters as the tree's own branches do. Their nets, up to and
# including the tree net that a lane joins, keep no non-default rule, since its double spacing at a
# lane's clock pin, on the edge of the lane's blockage, overflowed one gcell 200 times and cost the
# global router 20 minutes.
estimate_parasitics -placement
repair_clock_nets
foreach entry $::detached_lane_clocks {
  set net [[[$block findInst [lindex $entry 0]] findITerm clk] getNet]
  while {1} {
    $net setNonDefaultRule NULL
    set driver [[net_driver $net] getInst]
    if {[llength [$net getITerms]] > 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
estimate_parasitics -placement
foreach entry $::detached_lane_clocks {
  set lane_name [lindex $entry 0]
  set arrival [pin_arrival [get_pins $lane_name/clk]]
  utl::info FLW 912 [format "Clock balance: %s clock pin at %.1f ps, its registers at about %.1f against the top's mean %.1f ps." $lane_name $arrival [expr {$arrival + $insertion}] $top_mean]
}
