source $::env(TOP_DIR)/legalize.tcl

# LAYER CAPACITY
# Lanes own M1 to M6 over their outlines, so every east-west top wire runs in the spine on M2, M4 and
# M6, and the short north-south hops on M3, M5 and M7.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# REPAIR EFFORT
# As after the tree, total slack is worked on the worst tenth of the failing endpoints only
set ::env(TNS_END_PERCENT) 10
