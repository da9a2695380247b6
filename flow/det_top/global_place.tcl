source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(TOP_DIR)/clamps.tcl
