# ==============================================================================
# floorplan.tcl : bullhead_rtu die, macros, tiles, pins and keep-outs
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc width_of {inst} {
  expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc height_of {inst} {
  expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Nearest position (um) at or above a value, or at or below it, that lies on a
# step with a given residue, so that a macro's pins land on the top's tracks
proc snap_up {value step residue} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set value   [expr {round($value * $dbu)}]
  set step    [expr {round($step * $dbu)}]
  set residue [expr {round($residue * $dbu) % $step}]
  set snapped [expr {$value + (($residue - $value) % $step + $step) % $step}]
  expr {double($snapped) / $dbu}
}

proc snap_down {value step residue} {
  set up [snap_up $value $step $residue]
  expr {$up - $value > 1e-6 ? $up - $step : $up}
}

# ------------------------------------------------------------------------------
# Macros and tiles by query
# ------------------------------------------------------------------------------
set tile_master [[ord::get_db] findMaster box_tile]
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile_master} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    set name [$inst getName]
    if {[string match *u_ray_store* $name]} {
      dict set srams R $inst
    } elseif {[regexp {g_bank\\?\[([0-9])\\?\].*u_macro_([abc])} $name -> bank part]} {
      dict set srams [string toupper $part]$bank $inst
    } else {
      utl::error FLW 40 "macro $name has no place in the memory column"
    }
  }
}
if {[llength $tiles] != 8 || [dict size $srams] != 7} {
  utl::error FLW 41 "expected 8 tiles and 7 SRAMs, found [llength $tiles] and [dict size $srams]"
}

# Chain order follows the ray bus: each tile's ray_in_valid is driven by the
# tile before it, and tile 0's by top logic.
proc ray_source {tile} {
  foreach iterm [[[$tile findITerm ray_in_valid] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set chain {}
foreach tile $tiles {
  if {[ray_source $tile] ni $tiles} {
    lappend chain $tile
  }
}
while {[llength $chain] < [llength $tiles]} {
  set next {}
  foreach tile $tiles {
    if {[ray_source $tile] eq [lindex $chain end]} {
      set next $tile
    }
  }
  if {$next eq "" || $next in $chain} {
    utl::error FLW 42 "ray bus chain breaks after [[lindex $chain end] getName]"
  }
  lappend chain $next
}
utl::info FLW 43 "tile chain: [lmap tile $chain {$tile getName}]"

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------
set tile_width    [width_of [lindex $chain 0]]
set tile_height   [height_of [lindex $chain 0]]
set plain_channel [expr {2 * $macro_halo}]
set tile_rows_width [expr {4 * $tile_width + 3 * $plain_channel}]

# The ray bus turns north at the east end and enters tile 0 from below the
# west end. Each strip takes the bus on M5 and M7 at a share of their tracks.
set bus_wires 0
foreach mterm [$tile_master getMTerms] {
  if {[regexp {^(ray_in_|scan_in)} [$mterm getName]]} {
    incr bus_wires
  }
}
set m5_pitch [expr {[[$tech findLayer M5] getPitch] / double($dbu)}]
set m7_pitch [expr {[[$tech findLayer M7] getPitch] / double($dbu)}]
set bus_strip [expr {$bus_wires / ((1 / $m5_pitch + 1 / $m7_pitch) * $bus_track_share)}]
set bus_strip [expr {ceil($bus_strip / $plain_channel) * $plain_channel}]

# Memory column of three rows, south to north, every macro with its pin
# channel on its east side. The ray store, which every request reads, ends the
# bottom row beside the band. The C macros, which have no reader, share its row,
# so that each bank's A and B macros fill a row of their own.
set column_rows {{C0 C1 R} {A0 B0} {A1 B1}}
set sram_height [height_of [dict get $srams A0]]
set column_width 0.0
foreach row $column_rows {
  set row_width 0.0
  foreach role $row {
    set row_width [expr {$row_width + [width_of [dict get $srams $role]] + $sram_pin_channel}]
  }
  set column_width [expr {max($column_width, $row_width)}]
}
set column_bottom [expr {$port_strip + $macro_halo}]

# A pin channel of the bottom row ends under a macro of the row above, where
# the M5 straps stop at that macro's halo. When the halo's edge fell 0.03 um
# above a rail, the grid dropped the rail's only via stack and left the row
# unpowered (PDN-0195). The rows are therefore moved apart in M4 pitches until
# every halo edge stands at least a third of a row above the rail below it.
set m4_pitch  [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set row_pitch [expr {$sram_height + 2 * $macro_halo}]
set row_pitch [expr {ceil($row_pitch / $m4_pitch - 1e-6) * $m4_pitch}]
for {set row 1} {$row < [llength $column_rows]} {incr row} {
  set edge [expr {$column_bottom + $row * $row_pitch - $macro_halo}]
  if {fmod($edge + 1e-6, $row_height) < $row_height / 3} {
    set row_pitch [expr {$row_pitch + $m4_pitch}]
    set row 0
  }
}
set column_height [expr {$column_bottom + ([llength $column_rows] - 1) * $row_pitch + $sram_height}]

# The column sets the height. East of it the tile rows and the logic channel
# take their own sizes, and the band under the south row takes the rest.
set core_width  [expr {$column_width + 2 * $bus_strip + $tile_rows_width}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($column_height / $row_height) * $row_height}]
if {$core_height < 2 * $tile_height + $logic_channel + $macro_halo} {
  utl::error FLW 54 "the memory column leaves no band under the tile rows"
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
utl::info FLW 46 [format "die %.3f x %.3f um (%.0f um2, %.3f:1), column %.2f x %.2f um, bus strips %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $column_width $column_height $bus_strip]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set library [get_name [get_property [get_lib_cells */[file dirname $tie_pin]] library]]
  repair_tie_fanout $library/$tie_pin
}

# ------------------------------------------------------------------------------
# Memory column
# ------------------------------------------------------------------------------
# Mirrored about the y axis, every macro faces its pins east to the transform.
# The column stands on the port strip. Its first row starts on the 2.16 um grid
# and the rows are a whole number of M4 pitches apart, so every pin meets a track.
set core_left   $core_margin
set core_bottom $core_margin
set y [expr {$core_bottom + $column_bottom}]
foreach row $column_rows {
  set x $core_left
  foreach role $row {
    set sram [dict get $srams $role]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY
    set x [expr {$x + [width_of $sram] + $sram_pin_channel}]
  }
  set y [expr {$y + $row_pitch}]
}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# South row R0 west to east, north row R180 east to west, north edges facing
# the logic channel. Each position is nudged onto the track grid so that the
# tile's M4 and M5 pins meet the top's tracks.
set m4_origin [expr {[lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 0] / double($dbu)}]
set m5_origin [expr {[lindex [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] 0] / double($dbu)}]
# The north row closes the core at the top, so the band takes the spare height.
set core_top [expr {$core_bottom + $core_height}]
set first_x  [expr {$core_left + $column_width + $bus_strip}]
set north_y  [snap_down [expr {$core_top - $tile_height}] $m4_pitch [expr {2 * $m4_origin - $tile_height}]]
set south_y  [snap_down [expr {$north_y - $logic_channel - $tile_height}] $m4_pitch 0]

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_x + $column * ($tile_width + $plain_channel)}]
  set south [lindex $chain $column]
  set north [lindex $chain [expr {7 - $column}]]
  place_macro -macro_name [$south getName] -orientation R0 \
    -location [list [snap_up $x $m5_pitch 0] $south_y]
  place_macro -macro_name [$north getName] -orientation R180 \
    -location [list [snap_up $x $m5_pitch [expr {2 * $m5_origin - $tile_width}]] $north_y]
}

# ------------------------------------------------------------------------------
# Region loads
# ------------------------------------------------------------------------------
# The port strip, the band and the logic channel must hold the modules named
# for them at the band utilization.
set band_area    0.0
set strip_area   0.0
set channel_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [master_area $master]
  set scan [scan_master $master]
  if {$scan ne ""} {
    set area [master_area $scan]
  }
  set top_name [lindex [split [$inst getName] "./"] 0]
  regsub {\\?\[.*} $top_name {} top_name
  if {$top_name in $band_modules} {
    set band_area [expr {$band_area + $area}]
  } elseif {$top_name in $port_strip_modules} {
    set strip_area [expr {$strip_area + $area}]
  } elseif {$top_name in $channel_modules} {
    set channel_area [expr {$channel_area + $area}]
  }
}
set band_height  [expr {$south_y - $core_bottom}]
set channel      [expr {$north_y - $south_y - $tile_height}]
set fills [dict create \
  "port strip"    [expr {$strip_area / ($port_strip * $column_width)}] \
  band            [expr {$band_area / ($band_height * ($core_width - $column_width))}] \
  "logic channel" [expr {$channel_area / ($channel * $tile_rows_width)}]]
utl::info FLW 44 [format "port strip %.2f um high, %.0f%% full; band %.2f um high, %.0f%% full; logic channel %.2f um, %.0f%% full" \
  $port_strip [expr {100 * [dict get $fills "port strip"]}] $band_height [expr {100 * [dict get $fills band]}] \
  $channel [expr {100 * [dict get $fills "logic channel"]}]]
dict for {region fill} $fills {
  if {$fill > $band_utilization} {
    utl::warn FLW 45 "$region cells exceed the band utilization"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# The plain channels between tiles carry only the ray bus, so they hold no cells.
for {set column 0} {$column < 3} {incr column} {
  foreach row {0 1} {
    set left  [lindex $chain [expr {$row == 0 ? $column : 7 - $column}]]
    set right [lindex $chain [expr {$row == 0 ? $column + 1 : 6 - $column}]]
    set low  [[$left getBBox] xMax]
    set high [[$right getBBox] xMin]
    set box  [$left getBBox]
    odb::dbBlockage_create $block $low [$box yMin] $high [$box yMax]
  }
}


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set order [dict create south {} west {} east {}]
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge port
  if {[$block findBTerm $port] ne "NULL"} {
    dict lappend order $edge {*}[ordered_ports [list $port]]
  } else {
    dict lappend order $edge {*}[ordered_ports [list "$port\[*\]"]]
  }
}
close $file

set core_right [expr {$core_left + $core_width}]

# South edge in the traversal unit's pin order. The fill and ray load pins
# stand under the memory column, over their port registers in the strip, and
# the rest spread over the width east of it.
set column_right [expr {$core_left + $column_width}]
set under_column {}
set east_of_column {}
foreach pin [dict get $order south] {
  if {[regexp {^(node_fill_|ray_load_)} $pin]} {
    lappend under_column $pin
  } else {
    lappend east_of_column $pin
  }
}
if {[dict get $order south] ne [concat $under_column $east_of_column]} {
  utl::error FLW 49 "fill and ray load ports must come first in the pin order"
}
place_edge_pins $under_column south $south_layer \
  [free_tracks $south_layer $core_left $column_right] $pin_length
place_edge_pins $east_of_column south $south_layer \
  [free_tracks $south_layer $column_right $core_right] $pin_length

# West and east edges at the height of the band, where the register ring
# stands. The west pins cross the bottom macro row on M6, above the SRAMs'
# M1 to M4, and every east pin stands at its west twin's offset.
set side_low  [expr {$core_bottom + $column_bottom}]
set side_high [expr {$south_y - $macro_halo}]
set offsets [place_edge_pins [dict get $order west] west $side_layer \
  [free_tracks $side_layer $side_low $side_high] $pin_length]
set twins {}
set twin_offsets {}
foreach pin [dict get $order west] offset $offsets {
  if {[regsub {^ring_in_} $pin ring_out_ twin] || [regsub {^scan_in} $pin scan_out twin]} {
    lappend twins $twin
    lappend twin_offsets $offset
  }
}
if {[lsort $twins] ne [lsort [dict get $order east]]} {
  utl::error FLW 47 "east pins do not match the twins of the west pins"
}
place_twin_pins $twins east $side_layer $twin_offsets $pin_length

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 48 "port [$bterm getName] has no place on the block edge"
  }
}

# ------------------------------------------------------------------------------
# Result port register
# ------------------------------------------------------------------------------
# The port register of every result output stands at its pin: the cell that
# drives the port (the inverter behind the register's QN) and the select that
# feeds the register's D are placed FIRM in the bottom rows under the pin, and
# the register between them follows. The register itself cannot be anchored
# here, because the scan stage replaces every flop by a new instance.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc anchor {inst x row} {
  global core_bottom row_height site_width dbu
  set width [width_of $inst]
  set x [expr {round(($x - $width / 2) / $site_width) * $site_width}]
  set y [expr {$core_bottom + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set anchored 0
foreach pin $east_of_column {
  set bterm [$block findBTerm $pin]
  if {![string match result_* $pin] || [$bterm getIoType] ne "OUTPUT"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
  anchor $driver $x 1
  incr anchored
  set input [$driver findITerm A]
  if {$input eq "NULL"} continue
  set register [driver_of [$input getNet]]
  if {$register eq "NULL" || [scan_master [$register getMaster]] eq ""} continue
  set select [driver_of [[$register findITerm D] getNet]]
  if {$select ne "NULL" && ![[$select getMaster] isBlock] && [$select getPlacementStatus] ne "FIRM"} {
    anchor $select $x 3
    incr anchored
  }
}
utl::info FLW 52 "$anchored result port cells placed under their pins"

report_design_area
save_stage
