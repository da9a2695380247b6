# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set channel_rams {}
set llr_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {lappend channel_rams $inst}
    fakeram_256x64 {lappend llr_rams $inst}
  }
}

# HALOS
# The rows within the halo of a macro are cut by the tap step. The same ring is a hard blockage here, so
# that global placement keeps out of it too and pin escapes on M2 and M3 stay free.
set halo_x [expr {$::env(MACRO_ROWS_HALO_X)}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y)}]
foreach inst [concat $channel_rams $llr_rams] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $halo_x, $core_left)}] \
    [expr {max([$box yMin] / double($dbu) - $halo_y, $core_bottom)}] \
    [expr {min([$box xMax] / double($dbu) + $halo_x, $core_right)}] \
    [expr {min([$box yMax] / double($dbu) + $halo_y, $core_top)}]]
}

# HOLD BUFFER ROOM
# Every fakeram input needs about 50 ps of hold, a few buffers each. A soft blockage keeps global placement
# out of a strip beside each pin edge, so that hold repair finds free sites next to the pins. A partial
# blockage would not serve, because the detailed placer treats it as hard and fails the taps inside it.
set strip 6.0
foreach inst $channel_rams {
  set box [$inst getBBox]
  set edge [expr {[$box xMax] / double($dbu) + $halo_x}]
  create_blockage -region [list $edge [expr {[$box yMin] / double($dbu)}] \
    [expr {$edge + $strip}] [expr {[$box yMax] / double($dbu)}]] -soft
}
foreach inst $llr_rams {
  set box [$inst getBBox]
  set edge [expr {[$box xMin] / double($dbu) - $halo_x}]
  create_blockage -region [list [expr {$edge - $strip}] [expr {[$box yMin] / double($dbu)}] \
    $edge [expr {[$box yMax] / double($dbu)}]] -soft
}
