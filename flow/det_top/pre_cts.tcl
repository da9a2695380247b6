source $::env(TOP_DIR)/legalize.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# LANE CLOCK PINS
# The tree builder would put the lanes on a branch of their own, with a chain of delay buffers as long
# as a lane's insertion delay (about 300 buffers), apart from the registers, and the top's registers
# came out spread over 190 ps. The lanes are taken off the clock here and joined to the built tree by
# clock_balance.tcl, at the point that accounts for their insertion delay.
set block [ord::get_db_block]
set ::detached_lane_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "det_lane"} {
    set iterm [$inst findITerm clk]
    lappend ::detached_lane_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 905 "Clock tree: [llength $::detached_lane_clocks] lane clock pins taken off the tree."
