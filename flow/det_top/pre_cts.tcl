source $::env(TOP_DIR)/legalize.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above
set_wire_rc -clock -layer M5
