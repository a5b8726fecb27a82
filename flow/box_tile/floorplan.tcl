# ==============================================================================
# floorplan.tcl : box_tile die, rows, tracks and pins
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area   0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set scan [scan_master $master]
  if {$scan ne ""} {
    set scan_growth [expr {$scan_growth + [master_area $scan] - [master_area $master]}]
  }
}

# Taps depend on the core width, so the size is found in two passes. The tap
# rows alternate, so a row holds one tap for every two tap distances and an
# endcap at each end.
set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
set core_side [expr {sqrt(($cell_area + $scan_growth) / $core_utilization)}]
for {set pass 0} {$pass < 2} {incr pass} {
  set rows [expr {int(ceil($core_side / $row_height))}]
  set taps [expr {$rows * (2 + $core_side / (2 * $tap_distance))}]
  set core_area [expr {($cell_area + $scan_growth + $taps * $tap_area) / $core_utilization}]
  set core_side [expr {sqrt($core_area)}]
}

set core_width  [expr {ceil($core_side / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

utl::info FLW 10 [format "cells %.1f um2, scan growth %.1f um2, %.0f taps, core %.3f x %.3f um" \
  $cell_area $scan_growth $taps $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# One tie cell for each constant input, placed later beside its load
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set library [get_name [get_property [get_lib_cells */[file dirname $tie_pin]] library]]
  repair_tie_fanout $library/$tie_pin
}

# ------------------------------------------------------------------------------
# West and east pins
# ------------------------------------------------------------------------------
set core_low  $core_margin
set core_high [expr {$core_margin + $core_height}]

set west_pins [ordered_ports {ray_in_valid ray_in_data[*] scan_in[*]}]
set east_pins [ordered_ports {ray_out_valid ray_out_data[*] scan_out[*]}]
if {[llength $west_pins] != [llength $east_pins]} {
  utl::error FLW 11 "west edge has [llength $west_pins] pins, east edge [llength $east_pins]"
}

set tracks [free_tracks $ray_layer $core_low $core_high]
set offsets [place_edge_pins $west_pins west $ray_layer $tracks $pin_length]
place_twin_pins $east_pins east $ray_layer $offsets $pin_length

# ------------------------------------------------------------------------------
# North pins
# ------------------------------------------------------------------------------
# Child operands take the west part of the edge, hits the east part, and the
# clock and control pins sit in the middle, where the clock tree starts.
set strap_pitch [edge_to_edge_strap_pitch $core_width [expr {2 * $strap_width + $strap_spacing}] \
  $strap_pitch $strap_grid]
set blocked [strap_spans $strap_layer [expr {$strap_width / 2}] $strap_pitch $strap_width \
  $strap_spacing $core_margin [expr {$core_margin + $core_width}]]

set control_pins [ordered_ports {core_rst_n hold core_clk scan_en}]
set child_pins   [ordered_ports {child_valid child_box[*]}]
set hit_pins     [ordered_ports {hit_valid hit hit_distance[*]}]

set middle   [expr {$die_width / 2}]
set control_half [expr {0.05 * $core_width}]
set west_end [expr {$middle - $control_half}]
set east_end [expr {$middle + $control_half}]
set core_right [expr {$core_margin + $core_width}]

place_edge_pins $child_pins north $north_layer \
  [free_tracks $north_layer $core_margin $west_end $blocked] $pin_length
place_edge_pins $control_pins north $north_layer \
  [free_tracks $north_layer $west_end $east_end $blocked] $pin_length
place_edge_pins $hit_pins north $north_layer \
  [free_tracks $north_layer $east_end $core_right $blocked] $pin_length

# ------------------------------------------------------------------------------
# Unplaced pins
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 12 "port [$bterm getName] has no place on the tile edge"
  }
}

report_design_area
save_stage
