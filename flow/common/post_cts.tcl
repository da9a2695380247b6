set hook_dir [file dirname [info script]]
source [file join $hook_dir hang_macros.tcl]
source [file join $hook_dir gate_tree.tcl]
source [file join $hook_dir scan_restitch.tcl]

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now that
# the tree is built, and only then are setup and hold repaired. CTS_REPAIR_ITERATIONS bounds setup repair,
# and 0 leaves it out for a netlist whose misses are in the RTL.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
estimate_parasitics -placement
if {$::env(CTS_REPAIR_ITERATIONS) > 0} {
  repair_timing_helper -setup -max_iterations $::env(CTS_REPAIR_ITERATIONS)
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLOCK TREE SUMMARY
set ::env(STAGE_NAME) 4_cts
source [file join $hook_dir stage_report.tcl]
