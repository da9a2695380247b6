# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps repeat every 5.4 um, and the M6 straps are the
# lane's supply pins, which the top reaches from its M7 straps. At an offset of 0.3 um the nearest M5
# pairs on the logic side stand 5.0 and 4.1 um from the channel and LLR RAM pin edges, where the pins
# escape on M4 and their hold buffers sit. Half a pitch further in, a pair 1.8 um in front of each pin
# edge tripled the time of the detailed route's passes.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The regular pattern ends 5.1 um short of the east edge, where the rows above and below the LLR RAMs
# had the lane's worst drop, so one more pair stands 2.7 um from that edge
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 159.3 -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The fakeram supply pins are M4 bars across the whole macro, tied to the M5 straps that pass over it
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match fakeram* $master_name] && $master_name ni $rams} {
    lappend rams $master_name
  }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $rams -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}
