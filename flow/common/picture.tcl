# Picture of a placed block, cells and macros only, for the run records. Run with openroad -gui under
# QT_QPA_PLATFORM=offscreen. Environment: PICTURE_ODB, PICTURE_PNG, PICTURE_WIDTH (pixels).
read_db $::env(PICTURE_ODB)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(PICTURE_WIDTH) -area [list 0 0 [expr {[$die xMax] / double($dbu)}] \
  [expr {[$die yMax] / double($dbu)}]] $::env(PICTURE_PNG)
exit
