# SCAN CHAINS
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# SUPPLIES
# Buffers that timing-driven placement kept join the supply nets
global_connect
