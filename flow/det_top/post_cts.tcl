# PORT BUDGETS AFTER THE TREE
# The constraints read the mean clock arrival once the tree exists, so they are read again here
# before setup and hold are repaired. Reading them defines the clocks afresh, and ideal, so they are
# propagated again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
