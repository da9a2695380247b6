set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
  if {![file readable $::env($name)]} {
    puts "FLAT $mode $corner ERROR missing $name ($::env($name))"
    exit 1
  }
}

if {$corner ni {SS FF}} {
  puts "FLAT $mode $corner ERROR unknown corner $corner"
  exit 1
}

# LIBRARIES
suppress_msg 1212
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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
# Port budgets count from the mean clock arrival of the built tree, as at sign-off
set clock_tree_built 1
read_sdc constraints/det_top_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The lane's own derates for its typical-only SRAMs apply here as well
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# RESULTS
report_parasitic_annotation
foreach {check delay} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  puts [format "FLAT %s %s %s worst %.1f total %.1f" $mode $corner $check $worst $total]
}

# Each search through the lane pins retimes the whole design, so one search a direction finds both checks
set lane_inputs [get_pins -filter "direction == input" u_lane*/*]
set lane_outputs [get_pins -filter "direction == output" u_lane*/*]
foreach {direction pins} [list into $lane_inputs out_of $lane_outputs] {
  set found [find_timing_paths -path_delay min_max -through $pins -group_path_count $::env(FLAT_PATHS) \
    -sort_by_slack]
  foreach {check delay} {setup max hold min} {
    set ends {}
    foreach end $found {
      if {[$end min_max] eq $delay} {
        lappend ends [list [get_property $end slack] $end]
      }
    }
    if {![llength $ends]} {
      puts "FLAT $mode $corner $check $direction lanes none"
      continue
    }
    set ends [lmap pair [lsort -real -index 0 $ends] {lindex $pair 1}]
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts [format "FLAT %s %s %s %s lanes %.1f from %s to %s" $mode $corner $check $direction \
      [get_property $end slack] $from $to]
    set options {-format end}
    sta::parse_report_path_options flat options full 0
    sta::report_path_ends $ends
    set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
    sta::parse_report_path_options flat options full 0
    sta::report_path_ends [list $end]
  }
}
puts "FLAT $mode $corner DONE"
