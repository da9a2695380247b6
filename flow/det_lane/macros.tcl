# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 0.27

proc macros_of {block master_name expected} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $expected} {
    error "macros: $expected of $master_name expected, [llength $found] found"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

# The fakeram pins are 24 to 36 nm tall on M4, so a pin holds a routing track only where the macro's
# origin puts its centre on the M4 track grid. The router finds no access to pins between tracks.
proc on_m4_tracks {block inst y dbu} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  set tracks [$block findTrackGrid $layer]
  lassign [lrange [$tracks getGridY] 0 1] first second
  set pitch [expr {$second - $first}]
  set pin_centre ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set origin [expr {round($y * $dbu)}]
  set offset [expr {($first - $origin - $pin_centre) % $pitch}]
  return [expr {($origin + $offset) / double($dbu)}]
}

proc m4_pitch {block dbu} {
  set layer [[[ord::get_db] getTech] findLayer M4]
  lassign [lrange [[$block findTrackGrid $layer] getGridY] 0 1] first second
  return [expr {($second - $first) / double($dbu)}]
}

proc size_of {inst dbu} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# STACK SEAMS
# A read-data pin sits on the lower edge of each RAM, so a wire leaving it on M4 runs beside the top
# corner of the RAM below. Stacked RAMs are kept four M4 tracks apart, where abutted ones left one M4
# spacing marker at every seam.
set seam_gap [expr {4 * [m4_pitch $block $dbu]}]

# CHANNEL STORE
# Both channel RAMs are stacked against the west edge, mirrored so that their pins face east into the
# logic, and centred on the lane's height to keep the covariance builder's reads short.
set channel_rams [macros_of $block fakeram7_64x256 2]
lassign [size_of [lindex $channel_rams 0] $dbu] channel_width channel_height
set y [expr {$core_bottom + ($core_top - $core_bottom - 2 * $channel_height - $seam_gap) / 2}]
set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
set y [on_m4_tracks $block [lindex $channel_rams 0] $y $dbu]
foreach inst $channel_rams {
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY -exact
  set y [expr {$y + $channel_height + $seam_gap}]
}

# LLR REORDER
# The four LLR RAMs are stacked against the east edge, pins facing west, from a strip above the south
# edge that holds the LLR output registers next to their pins
set llr_rams [macros_of $block fakeram_256x64 4]
lassign [size_of [lindex $llr_rams 0] $dbu] llr_width llr_height
set output_strip 21.6
set x [expr {$core_right - $llr_width}]
set y [on_m4_tracks $block [lindex $llr_rams 0] [expr {$core_bottom + $output_strip}] $dbu]
foreach inst $llr_rams {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + $llr_height + $seam_gap}]
}

foreach inst [concat $channel_rams $llr_rams] {
  $inst setPlacementStatus FIRM
}
