# PORT BUDGETS AFTER THE TREE
# The constraints read the mean clock arrival once the tree exists, so they are read again here
# before setup and hold are repaired.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
