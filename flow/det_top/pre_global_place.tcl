# CELLS HELD THROUGH GLOBAL PLACEMENT
set ::held_cells {}
source $::env(TOP_DIR)/port_registers.tcl
source $::env(TOP_DIR)/merge_stages.tcl
