# SETUP REPAIR
# Setup is repaired on the globally placed netlist at both corners, before legalization. The effort is
# bounded by PLACE_REPAIR_ITERATIONS, so that a netlist that misses by more than sizing and buffering can
# recover stops here with its paths reported, instead of running for hours.
repair_timing_helper -setup -max_iterations $::env(PLACE_REPAIR_ITERATIONS)

# SUPPLIES
global_connect
