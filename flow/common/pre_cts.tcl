# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 with 19
set_wire_rc -clock -layer M5

# MACRO CLOCKS
# The tree builder would give the fakeram clock pins a tree of their own, clocked well before the
# registers. They are taken off the clock net here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::detached_macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::detached_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 902 "Clock tree: [llength $::detached_macro_clocks] macro clock pins taken off the tree."
