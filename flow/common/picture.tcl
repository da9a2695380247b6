# CELLS AND MACROS ONLY
read_db $::env(PICTURE_ODB)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# WIRES OF A ROUTED DATABASE
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# WHOLE DIE
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(PICTURE_WIDTH) -area [list 0 0 [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]] $::env(PICTURE_PNG)
exit
