# ==============================================================================
# route_image.tcl : picture of the routed tile
# ==============================================================================

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
save_image -area $area -width 1200 $::env(IMAGE_FILE)

exit
