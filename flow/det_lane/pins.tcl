# PIN ORDER
# Every pin is on the south edge, which faces the spine. The work and soft-symbol links enter west of the
# centre and the LLR link leaves east of it, so data crosses the lane from west to east.
set west_order {scan_in sf_ready sf_data sf_valid wk_ready wk_data wk_type wk_valid scan_en rst_n clk}
set east_order {llr_ready llr_valid llr_last llr_data idle scan_out}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  dict lappend ports $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

proc ordered_pins {ports order} {
  set names {}
  foreach base $order {
    if {![dict exists $ports $base]} {
      error "pins: no port named $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

foreach base [dict keys $ports] {
  if {$base ni $west_order && $base ni $east_order} {
    error "pins: no place given for port $base"
  }
}

# PLACEMENT
# Pins sit on M5 tracks, spread evenly over each half with 4 um kept clear at the corners and the centre
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set track_offset 0.012
set track_pitch 0.048
set clearance 4.0

proc spread_pins {names x_start x_end track_offset track_pitch} {
  set count [llength $names]
  set step [expr {($x_end - $x_start) / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set x [expr {$x_start + $index * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
    incr index
  }
}

set centre [expr {$width / 2}]
spread_pins [ordered_pins $ports $west_order] $clearance [expr {$centre - $clearance}] $track_offset $track_pitch
spread_pins [ordered_pins $ports $east_order] [expr {$centre + $clearance}] [expr {$width - $clearance}] $track_offset $track_pitch
