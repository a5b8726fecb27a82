# ==============================================================================
# pdn.tcl : box_tile rails and M5 supply straps
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# The straps run across the whole tile and are its supply pins, so the top can
# join them anywhere along their length. The first pair lies on the core's
# west edge and the last on its east edge, with at most strap_pitch between
# pairs, so the cells at the edges are fed from both sides as well; the north
# pins in floorplan.tcl keep clear of the same positions.
set core_box    [$block getCoreArea]
set core_width  [expr {[$core_box dx] / double([$block getDbUnitsPerMicron])}]
set strap_pitch [edge_to_edge_strap_pitch $core_width [expr {2 * $strap_width + $strap_spacing}] \
  $strap_pitch $strap_grid]
utl::info FLW 30 [format "%s straps every %.3f um over a core %.3f um wide" \
  $strap_layer $strap_pitch $core_width]
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_width / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $strap_layer]

pdngen

save_stage
