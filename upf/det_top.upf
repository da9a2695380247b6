upf_version 2.0

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# SUPPLY SETS
create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_TOP -include_scope \
  -elements {u_lane0 u_lane1 u_lane2 u_lane3} \
  -supply {primary SS_VDD}

# VDD_SW is switched by the PMIC outside the block, so the domain has no switch
create_power_domain PD_SOUTH \
  -elements {u_lane4 u_lane5 u_lane6 u_lane7} \
  -supply {primary SS_VDD_SW}

# ISOLATION
# The clamps are det_clamp gates in the spine, one on every output of a south lane, and each strategy
# lists its clamps with -instance, so no isolation cell is to be inserted. Each lane's clamps are
# enabled by a register of their own beside them, which loads pwr_south_iso. Names are those of the
# flat netlist, in which the clamp gates and these registers keep their RTL paths.
# Clamp k of a lane isolates bit k of {scan_out, llr_last, llr_data, llr_valid, sf_ready, wk_ready}.
set low_clamped {wk_ready sf_ready llr_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend low_clamped "llr_data\[$bit\]"
}
lappend low_clamped llr_last
for {set bit 0} {$bit < 4} {incr bit} {
  lappend low_clamped "scan_out\[$bit\]"
}

foreach lane {4 5 6 7} {
  set clamps "g_south\[$lane\].u_south_clamp"
  set enable "g_south\[$lane\].clamp_enable"

  set low_cells {}
  set index 0
  foreach port $low_clamped {
    lappend low_cells [list "$clamps.g_low\[$index\].u_clamp.g_low.u_gate" u_lane$lane/$port]
    incr index
  }

  set_isolation ISO_SOUTH_$lane -domain PD_SOUTH \
    -elements [list u_lane$lane] \
    -applies_to outputs \
    -isolation_supply_set SS_VDD \
    -clamp_value 0 \
    -isolation_signal $enable \
    -isolation_sense high \
    -location parent \
    -instance $low_cells

  # idle clamps high so that a lane without power reads as idle. Naming the port gives this strategy
  # precedence over the lane's other one, which names the instance.
  set_isolation ISO_SOUTH_IDLE_$lane -domain PD_SOUTH \
    -elements [list u_lane$lane/idle] \
    -isolation_supply_set SS_VDD \
    -clamp_value 1 \
    -isolation_signal $enable \
    -isolation_sense high \
    -location parent \
    -instance [list [list $clamps.u_clamp_idle.g_high.u_gate u_lane$lane/idle]]
}

# LEVEL SHIFTERS
set_level_shifter LS_SOUTH -domain PD_SOUTH \
  -applies_to both \
  -no_shift

# PORT STATES
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# POWER STATES
create_pst det_top_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst det_top_pst -state {ON ON GND}
add_pst_state south_off -pst det_top_pst -state {ON OFF GND}
