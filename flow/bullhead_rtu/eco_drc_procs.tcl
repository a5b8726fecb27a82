# ==============================================================================
# eco_drc_procs.tcl : search and routing in wide router cells
# ==============================================================================

# Sourced by the stage flow/bullhead_rtu/eco_drc.tcl and by its child
# sessions, which read only a database and this file. The settings that the
# procedures read are the stage's (drc_*); the children need none.

# ------------------------------------------------------------------------------
# Cells of the router
# ------------------------------------------------------------------------------
# The global-route cell grid of the database, made factor times as wide. The
# last cell of each axis reaches the die's edge.
proc widen_gcell_grid {factor} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {([lindex $xs 1] - [lindex $xs 0]) * $factor}]
  set step_y [expr {([lindex $ys 1] - [lindex $ys 0]) * $factor}]
  set count_x [expr {max(1, ([$die xMax] - [lindex $xs 0]) / $step_x)}]
  set count_y [expr {max(1, ([$die yMax] - [lindex $ys 0]) / $step_y)}]
  $grid resetGrid
  $grid addGridPatternX [lindex $xs 0] $count_x $step_x
  $grid addGridPatternY [lindex $ys 0] $count_y $step_y
  utl::info FLW 130 [format "router cells %.2f x %.2f um (%d x %d)" \
    [expr {double($step_x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($step_y) / [$block getDbUnitsPerMicron]}] $count_x $count_y]
}

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
# The router's report as a list of markers: type, layer, box in um and the
# nets that it names.
proc parse_markers {report} {
  set markers {}
  set type ""
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set type [string trim $type]
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer [list $x1 $y1 $x2 $y2] [lsort -unique $nets]]
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|bbox|cell|comment)} $line]} {
      utl::error FLW 131 "unread line in $report: $line"
    }
  }
  close $file
  return $markers
}

# A marker found at several widths counts once.
proc unique_markers {markers} {
  set seen [dict create]
  set unique {}
  foreach marker $markers {
    lassign $marker type layer box
    set key [list $type $layer {*}[lmap value $box {format %.3f $value}]]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    lappend unique $marker
  }
  return $unique
}

proc marker_counts {markers} {
  set counts [dict create]
  foreach marker $markers {
    dict incr counts "[lindex $marker 0] [lindex $marker 1]"
  }
  set text {}
  foreach key [lsort [dict keys $counts]] {
    lappend text "$key: [dict get $counts $key]"
  }
  return [join $text ", "]
}

# ------------------------------------------------------------------------------
# Search in sessions of their own
# ------------------------------------------------------------------------------
# The router's checker over the given boxes, in a child session with
# the cells factor times as wide; returns the markers. A session that stops
# without its report stops the stage, since a search that did not run finds
# nothing.
proc search_session {name factor boxes} {
  set base [file rootname $::env(OUTPUT_DB)]_$name
  set report $base.rpt
  file delete $report
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script [list read_db $base.odb]
  puts $script [list source $::env(FLOW_DIR)/bullhead_rtu/eco_drc_procs.tcl]
  puts $script [list widen_gcell_grid $factor]
  puts $script [list check_boxes $boxes $base $report]
  close $script
  if {[catch {
    exec openroad -threads $::eco_route_threads -no_init -no_splash -exit $base.tcl > $base.log 2>@1
  } message] || ![file exists $report]} {
    utl::error FLW 132 "DRC search: session $name stopped, see $base.log"
  }
  set markers [parse_markers $report]
  file delete $base.odb $base.tcl
  utl::info FLW 133 "DRC search $name: cells $factor times as wide, [llength $boxes] boxes, [llength $markers] markers"
  return $markers
}

# Run in the child session: the checker over each box, its reports joined
# into one, which is written only once every box is done.
proc check_boxes {boxes base report} {
  set out [open $report.part w]
  set index 0
  foreach box $boxes {
    set part $base.$index.rpt
    file delete $part
    drt::check_drc -box $box -output_file $part
    if {![file exists $part]} {
      utl::error FLW 137 "DRC search: no report for box $box"
    }
    set in [open $part]
    puts -nonewline $out [read $in]
    close $in
    file delete $part
    incr index
  }
  close $out
  file rename -force $report.part $report
}

# Boxes of the search are in database units, as the checker takes them.
proc die_strips {count} {
  set die [[ord::get_db_block] getDieArea]
  set y1 [$die yMin]
  set y2 [$die yMax]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    lappend strips [list [$die xMin] [expr {$y1 + ($y2 - $y1) * $i / $count}] \
                         [$die xMax] [expr {$y1 + ($y2 - $y1) * ($i + 1) / $count}]]
  }
  return $strips
}

# Boxes around the markers (um) by margin (um), merged where they overlap
# and clipped to the die
proc search_boxes {markers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set boxes {}
  foreach marker $markers {
    lassign [lindex $marker 2] x1 y1 x2 y2
    lappend boxes [list [expr {max([$die xMin], round(($x1 - $margin) * $dbu))}] \
                        [expr {max([$die yMin], round(($y1 - $margin) * $dbu))}] \
                        [expr {min([$die xMax], round(($x2 + $margin) * $dbu))}] \
                        [expr {min([$die yMax], round(($y2 + $margin) * $dbu))}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box a1 b1 a2 b2
      set joined 0
      for {set i 0} {$i < [llength $result]} {incr i} {
        lassign [lindex $result $i] c1 d1 c2 d2
        if {$a1 <= $c2 && $c1 <= $a2 && $b1 <= $d2 && $d1 <= $b2} {
          lset result $i [list [expr {min($a1, $c1)}] [expr {min($b1, $d1)}] [expr {max($a2, $c2)}] [expr {max($b2, $d2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

proc search {name boxes} {
  set markers {}
  foreach factor $::drc_search_factors {
    lappend markers {*}[search_session ${name}_x$factor $factor $boxes]
  }
  set markers [unique_markers $markers]
  utl::info FLW 134 "DRC search $name: [llength $markers] distinct markers ([marker_counts $markers])"
  return $markers
}

# ------------------------------------------------------------------------------
# Nets to free
# ------------------------------------------------------------------------------
# The nets that a marker names, and every signal net with a wire shape
# within margin (um) of a marker's box. Boxes are sorted into bins of
# drc_bin_um, so that each shape is held only to the boxes of its bins.
set ::drc_bin_um 10.0

proc nets_near {markers margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round($::drc_bin_um * $dbu)}]
  set names {}
  set bins [dict create]
  foreach marker $markers {
    lappend names {*}[lindex $marker 3]
    lassign [lindex $marker 2] x1 y1 x2 y2
    set box [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
                  [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
    lassign $box a1 b1 a2 b2
    for {set i [expr {$a1 / $bin}]} {$i <= $a2 / $bin} {incr i} {
      for {set j [expr {$b1 / $bin}]} {$j <= $b2 / $bin} {incr j} {
        dict lappend bins "$i $j" $box
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    set near 0
    while {!$near && [$paths getNextPath $path]} {
      while {!$near && [$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        set c1 [$box xMin]
        set d1 [$box yMin]
        set c2 [$box xMax]
        set d2 [$box yMax]
        for {set i [expr {$c1 / $bin}]} {!$near && $i <= $c2 / $bin} {incr i} {
          for {set j [expr {$d1 / $bin}]} {!$near && $j <= $d2 / $bin} {incr j} {
            if {![dict exists $bins "$i $j"]} continue
            foreach rect [dict get $bins "$i $j"] {
              lassign $rect a1 b1 a2 b2
              if {$c1 <= $a2 && $a1 <= $c2 && $d1 <= $b2 && $b1 <= $d2} {
                set near 1
                break
              }
            }
          }
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  # Only signal nets with a wire can be freed
  set free {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    lappend free $name
  }
  return $free
}

# ------------------------------------------------------------------------------
# Routing in wide cells in a session of its own
# ------------------------------------------------------------------------------
proc route_wide {name free iterations} {
  set base [file rootname $::env(OUTPUT_DB)]_$name
  set report $::env(REPORT_DIR)/15_eco_drc_${name}.rpt
  file delete $report
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script [list set_routing_layers -signal $::route_signal_layers -clock $::route_clock_layers]
  puts $script [list source $::env(FLOW_DIR)/bullhead_rtu/eco_route.tcl]
  puts $script [list source $::env(FLOW_DIR)/bullhead_rtu/eco_drc_procs.tcl]
  puts $script [list widen_gcell_grid $::drc_route_factor]
  puts $script [list route_free $free $report $iterations]
  puts $script "write_db $base.routed.odb"
  close $script
  if {[catch {
    exec openroad -threads $::eco_route_threads -no_init -no_splash -exit $base.tcl > $base.log 2>@1
  } message] || ![file exists $base.routed.odb] || ![file exists $report]} {
    utl::error FLW 135 "DRC routing: session $name stopped, see $base.log"
  }
  copy_wires $base.routed.odb $free
  set left [llength [parse_markers $report]]
  file delete $base.odb $base.routed.odb $base.tcl
  utl::info FLW 136 "DRC routing $name: [llength $free] free nets, $left router markers at its last pass"
  return $left
}
