# SLACK
set path $::env(REPORTS_DIR)/$::env(STAGE_NAME)_summary.rpt
report_worst_slack -max -digits 1 > $path
report_tns -max -digits 1 >> $path
report_worst_slack -min -digits 1 >> $path
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format end -digits 1 >> $path
}

# CELLS AND VT SHARES
set block [ord::get_db_block]
set cells 0
set area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set report [open $path a]
puts $report [format "cells %d, area %.0f um2 without taps and macros" $cells $area]
dict for {flavour count} $flavours {
  puts $report [format "  %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report
