set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FLAT $mode $corner ERROR missing $name ($::env($name))"
    exit 1
  }
}

# LIBRARIES
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
# The fakeram macros have a typical view only, derated in the constraints
read_liberty $kit/fakeram7_64x256.lib
read_liberty $kit/fakeram_256x64.lib

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design det_top
read_spef $::env(FLAT_TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# CONSTRAINTS
# The lane's own derates for its typical-only SRAMs apply here as well
read_sdc constraints/det_top_$mode.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_propagated_clock [all_clocks]

# RESULTS
set boundary [get_pins {u_lane*/*}]
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  puts [format "FLAT %s %s %s worst %.1f total %.1f" $mode $corner $check $worst $total]
  puts "FLAT $mode $corner $check: worst paths across the lane boundary"
  report_checks -path_delay $delay -through $boundary -group_path_count $::env(FLAT_PATHS) -format end
}
report_checks -path_delay max -through $boundary -fields {slew cap fanout} -digits 1
report_checks -path_delay min -through $boundary -fields {slew cap fanout} -digits 1
puts "FLAT $mode $corner DONE"
