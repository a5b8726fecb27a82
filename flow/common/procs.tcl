# ==============================================================================
# procs.tcl : helpers shared by the stages of both levels
# ==============================================================================

proc save_stage {} {
  write_db $::env(OUTPUT_DB).part
  file rename -force $::env(OUTPUT_DB).part $::env(OUTPUT_DB)
}

proc read_spef_corners {spef} {
  if {![llength $::corner_names]} {
    read_spef $spef
  }
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# DFFHQNxN maps to SDFHxN, which has the same D, CLK and QN pins.
proc scan_master {master} {
  set name [$master getName]
  if {![regsub {^DFFHQN} $name SDFH scan_name]} {
    return ""
  }
  set scan [[ord::get_db] findMaster $scan_name]
  if {$scan eq "NULL"} {
    utl::error FLW 1 "no scan twin $scan_name for $name"
  }
  return $scan
}

# Port names in bus order: scalar ports as given, buses by ascending index.
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      utl::error FLW 2 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Track centres of a layer between two coordinates (um), minus blocked spans.
proc free_tracks {layer_name low high {blocked {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set tracks {}
  foreach position $positions {
    set um [expr {double($position) / $dbu}]
    if {$um < $low || $um > $high} continue
    set free 1
    foreach span $blocked {
      if {$um >= [lindex $span 0] && $um <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $um
    }
  }
  return $tracks
}

# Spreads pins evenly over a list of tracks on one die edge. Returns the
# offsets used, so that a twin edge can repeat them.
proc place_edge_pins {pins edge layer tracks length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $pins]
  if {$count > [llength $tracks]} {
    utl::error FLW 3 "$count pins need more than the [llength $tracks] free $layer tracks on the $edge edge"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set offsets {}
  set index 0
  foreach pin $pins {
    if {$count == 1} {
      set offset [lindex $tracks [expr {[llength $tracks] / 2}]]
    } else {
      set offset [lindex $tracks [expr {round($index * ([llength $tracks] - 1) / double($count - 1))}]]
    }
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $offset]
              set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $offset]
              set size [list $length $width] }
      south { set location [list $offset [expr {[$die yMin] / double($dbu) + $length / 2}]]
              set size [list $width $length] }
      north { set location [list $offset [expr {[$die yMax] / double($dbu) - $length / 2}]]
              set size [list $width $length] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    lappend offsets $offset
    incr index
  }
  return $offsets
}

# Places twin pins at given offsets on one edge.
proc place_twin_pins {pins edge layer offsets length} {
  foreach pin $pins offset $offsets {
    place_edge_pins [list $pin] $edge $layer [list $offset] $length
  }
}

# Spans (um) that the supply straps of a layer cover along a die edge, widened
# by one track pitch on each side to keep pins off them. pdngen centres the
# first strap of each pair on the offset.
# Pitch of a strap set that runs from one end of a span to the other: the
# first pair starts at the low end, the last ends at the high end or just
# short of it, and no pitch is wider than max_pitch. Every cell then lies
# between two straps, the cells at the edges too.
proc edge_to_edge_strap_pitch {span pair_width max_pitch grid} {
  set count [expr {int(ceil(($span - $pair_width) / $max_pitch))}]
  return [expr {floor(($span - $pair_width) / $count / $grid) * $grid}]
}

proc strap_spans {layer_name offset pitch width spacing low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {[$layer getPitch] / double($dbu)}]
  set spans {}
  for {set x [expr {$low + $offset}]} {$x < $high} {set x [expr {$x + $pitch}]} {
    set start [expr {$x - $width / 2}]
    lappend spans [list [expr {$start - $clearance}] [expr {$start + 2 * $width + $spacing + $clearance}]]
  }
  return $spans
}
