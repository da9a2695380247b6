# PLACED SUMMARY
set ::env(STAGE_NAME) 3_place
source [file join [file dirname [info script]] .. common stage_report.tcl]
