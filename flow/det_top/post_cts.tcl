# PORT BUDGETS AFTER THE TREE
# The constraints read the mean clock arrival once the tree exists, so they are read again here, after
# the leaves are balanced and the lanes joined, before setup and hold are repaired. Reading them
# defines the clocks afresh, and ideal, so they are propagated again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(TOP_DIR)/clock_balance.tcl
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_DIR)/gate_skew.tcl

# About 5,700 shift and port paths need hold buffers, more than the stock limit of a fifth of the
# instance count allows (RSZ-0060 at 10,040 buffers). Total slack is worked on the worst tenth of the
# failing endpoints only: with all of them, setup repair on the soft-symbol maker's stall fanout ran at
# 20 iterations a minute and had not ended after 17 minutes.
set ::env(TNS_END_PERCENT) 10
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
