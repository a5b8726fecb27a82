# ==============================================================================
# route_image.tcl : picture of a routed level
# ==============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
# The block's M8 and M9 straps cover its whole outline, so a picture of the
# block shows its signal routing only with the supply nets hidden.
if {[info exists ::env(HIDE_SUPPLIES)] && $::env(HIDE_SUPPLIES)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
save_image -area $area -width 1200 $::env(IMAGE_FILE)

exit
