# SETUP REPAIR
# Setup is repaired on the globally placed netlist at both corners, before legalization. The effort is
# bounded by PLACE_REPAIR_ITERATIONS, so that a netlist that misses by more than sizing and buffering can
# recover stops here with its paths reported, instead of running for hours.
# PLACE_SETUP_MARGIN keeps slack in hand for what the clock tree costs: OCV on the tree's paths and the
# skew of the gated branches.
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
}
repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)
set ::env(SETUP_SLACK_MARGIN) 0

# SUPPLIES
global_connect
