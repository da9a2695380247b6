# PIN GROUPS
# The front end and the power controller enter from the west and the decoder leaves to the east.
# Each group is centred on the spine, where its logic sits, with clocks and resets in the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set spine_y [expr {$die_y1 / 2.0}]
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_name $port]
    }
    set found [lsort -dictionary $found]
    if {$found eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Place names on M4 tracks along an edge from y_start, one every step um, downward for a negative step
proc place_column {names x y_start step} {
  set y $y_start
  foreach name $names {
    set snapped [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $snapped] -pin_size {0.24 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# WEST EDGE
# The scan enable and the scan inputs, which reach across the whole die, enter next to the spine
set middle [ports_matching {clk_fe rst_fe_n clk rst_n scan_en pwr_south_req pwr_south_iso pwr_south_rst_n pwr_south_idle}]
set north [ports_matching {fe_chan_valid fe_chan_ready fe_chan_data*}]
set south [ports_matching {scan_in* fe_smp_cfg fe_smp_valid fe_smp_ready fe_smp_data*}]
place_column $middle $die_x0 [expr {$spine_y + 3.0}] -0.768
set span [expr {$die_y1 / 2.0 - 10.0}]
place_column $north $die_x0 [expr {$spine_y + 5.0}] [expr {$span / [llength $north]}]
place_column $south $die_x0 [expr {$spine_y - 5.0}] [expr {-$span / [llength $south]}]

# EAST EDGE
set north [ports_matching {dec_apriori_valid dec_apriori_ready dec_apriori_data* dec_restart dec_restart_ack}]
set south [ports_matching {dec_llr_valid dec_llr_ready dec_llr_last dec_llr_data* scan_out*}]
place_column $north $die_x1 [expr {$spine_y + 2.0}] 0.768
place_column $south $die_x1 [expr {$spine_y - 2.0}] -0.768

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "port [$bterm getName] has no side"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports left unplaced"
}
