# PORT NET NAMES
# A routed database whose output port buffers were added with the port moved to the buffer's new net
# (route_repair.tcl before e86fe26) has the port's name on the net inside, and a netlist written from it
# shorts that net to the port. The two nets trade names, and their wires stay as they are.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set swapped 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$port_net getName] eq [$bterm getName]} {
    continue
  }
  set inner [$block findNet [$bterm getName]]
  if {$inner eq "NULL"} {
    continue
  }
  set port_name [$port_net getName]
  $inner rename ${port_name}_swap
  $port_net rename [$bterm getName]
  $inner rename $port_name
  utl::info FLW 944 "Port net names: [$bterm getName] back on its port, the net inside is $port_name."
  incr swapped
}
utl::info FLW 945 "Port net names: $swapped nets renamed."

# FINAL VIEWS
# Written as the final report writes them
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
