# LAYER ADJUSTMENTS
foreach {layers adjustment} $::env(LANE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GATED CLOCK RULES
# The tree builder gives the root of every gated tree the double-spaced rule. In lane run 15 a quarter
# of the markers after the second detailed-route pass were on those nets, most of them in the solver's
# register files, so only the ungated trunk from the clock port keeps the rule.
set block [ord::get_db_block]
set trunk [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $trunk [$net getName]]} {
    continue
  }
  dict set trunk [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set released 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $trunk [$net getName]]} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 941 "Gated clock rules: $released nets without the spacing rule, [dict size $trunk] trunk nets keep it."
