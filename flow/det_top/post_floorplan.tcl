# EXCEPTIONS ACROSS THE SCAN SWAP
# The swap rebuilds every flop under its own name, and an exception that names flops (the synchronizer
# inputs, the front-end FIFO entries) is left with empty ends, which the next stage cannot read back.
# Every exception is therefore dropped while its flops still exist, and the constraints are read again
# once the scan flops stand in their place.
set constraints $::env(OBJECTS_DIR)/before_scan_swap.sdc
write_sdc -no_timestamp $constraints
set file [open $constraints]
set text [string map [list "\\\n" " "] [read $file]]
close $file

proc drop_exception {args} {
  set ends {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set option [lindex $args $i]
    if {$option in {-from -rise_from -fall_from -through -rise_through -fall_through -to -rise_to -fall_to}} {
      lappend ends $option [lindex $args [incr i]]
    }
  }
  if {[llength $ends] > 0} {
    unset_path_exceptions {*}$ends
  }
}

set dropped 0
foreach command [split $text "\n"] {
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s(.*)$} $command -> name rest]} {
    eval drop_exception $rest
    incr dropped
  }
}
puts "exceptions dropped before the scan swap: $dropped"

source $::env(TOP_DIR)/scan_exclude.tcl
source $::env(COMMON_FLOW)/scan_swap.tcl
read_sdc $::env(TOP_SDC)
