# ==============================================================================
# save_image.tcl : placement and congestion pictures
# ==============================================================================

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set image_dir $::env(IMAGE_DIR)
file mkdir $image_dir
set block [ord::get_db_block]
set die   [$block getDieArea]
set area  [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

# ------------------------------------------------------------------------------
# Placement by module
# ------------------------------------------------------------------------------
# Each group of the settings gets its own highlight colour, and other cells
# are hidden. Group 0 has no colour of its own, so the groups start at 1 and
# end at 7.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set group 1
foreach pattern $image_groups {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      gui::highlight_inst [$inst getName] $group
    }
  }
  incr group
}
save_image -area $area -width $image_width $image_dir/$::env(LEVEL)_placed.png
gui::clear_highlights -1

# ------------------------------------------------------------------------------
# Estimated congestion
# ------------------------------------------------------------------------------
gui::set_display_controls "Instances/*" visible false
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -width $image_width $image_dir/$::env(LEVEL)_congestion.png

exit
