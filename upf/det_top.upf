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
# The clamps already stand in the RTL as det_clamp instances in the spine.
# These strategies describe them, and no isolation cell is to be inserted.
# The enable iso is pwr_south_iso taken by the flop at its pin.
set_isolation ISO_SOUTH -domain PD_SOUTH \
  -applies_to outputs \
  -isolation_supply_set SS_VDD \
  -clamp_value 0 \
  -isolation_signal iso \
  -isolation_sense high \
  -location parent

# idle clamps high so that a lane without power reads as idle. Naming its
# ports gives this strategy precedence over ISO_SOUTH, which names none.
set_isolation ISO_SOUTH_IDLE -domain PD_SOUTH \
  -elements {u_lane4/idle u_lane5/idle u_lane6/idle u_lane7/idle} \
  -isolation_supply_set SS_VDD \
  -clamp_value 1 \
  -isolation_signal iso \
  -isolation_sense high \
  -location parent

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
