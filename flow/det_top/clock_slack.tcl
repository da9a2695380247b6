# SLACK BY CLOCK
# Reports the worst and total negative setup and hold slack of each clock group of a top database, with
# placement or global-route parasitics. Run inside the flow's environment (make ... run RUN_SCRIPT=...),
# with SLACK_ODB and SLACK_SDC set.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLACK_ODB)
read_sdc $::env(SLACK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  # Clock wires as the flow estimates them before global route (pre_cts.tcl)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

foreach corner $::env(CORNERS) {
  foreach check {max min} {
    foreach clock [all_clocks] {
      set group [get_name $clock]
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group $group -path_delay $check -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -scenes $corner] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
      }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      puts [format "slack %-5s %-5s %-7s WNS %8.1f ps  TNS %10.1f ps  failing %d" $corner $name $group $worst $total $failing]
    }
  }
}
