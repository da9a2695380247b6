# Decoder port cells and merge stage registers, held through global placement, go back to repair and
# the legalizer
foreach name $::held_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(TOP_DIR)/scan_outputs.tcl
source $::env(TOP_DIR)/clamps.tcl
source $::env(TOP_DIR)/fanout_trees.tcl
