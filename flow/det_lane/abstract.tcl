# DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The views leave out the port drivers, which write_timing_model would count into every arc
set ::timing_views 1
set ::clock_tree_built $::env(VIEW_TREE_BUILT)
read_sdc $::env(LANE_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/det_lane_$::env(CORNERS).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/det_lane.lef
