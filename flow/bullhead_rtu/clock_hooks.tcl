# ==============================================================================
# clock_hooks.tcl : clock spine, tile taps and register group branches
# ==============================================================================

# ------------------------------------------------------------------------------
# Sinks found by query
# ------------------------------------------------------------------------------
# Minimum and maximum clock tree path of a block's clock pin, as its Liberty
# view in LIB_FILES gives them for a rising clock
proc block_insertion {master pin} {
  foreach library $::env(LIB_FILES) {
    if {[file rootname [file tail $library]] ne "${master}_ss"} continue
    set channel [open $library]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} break
    set paths {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if {![regexp -start $start $pattern $text -> value]} break
      lappend paths $value
    }
    if {[llength $paths] == 2} {
      return $paths
    }
  }
  utl::error FLW 80 "no clock tree paths for $master/$pin in the slow Liberty views"
}

proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_block_masters} continue
    set iterm [$inst findITerm $::clock_block_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 81 "[$inst getName] has no clock on $::clock_block_pin"
    }
    lappend pins $iterm
  }
  return $pins
}

proc sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_early_masters} continue
    set driver [[[$inst findITerm $::clock_early_pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 58 "[$inst getName] is not clocked through a clock gate of its own"
    }
    lappend gates [list [[$driver getInst] getName] [$inst getName]]
  }
  return $gates
}

# ------------------------------------------------------------------------------
# Clock gate split
# ------------------------------------------------------------------------------
# A gate whose registers spread over the block gets a deep subtree of its
# own, which no branch of matched length can follow. Such a gate is copied,
# each copy with the same clock, enable and test enable, and its registers
# are shared among the copies by halving the longer side of their spread
# until each share holds at most clock_gate_registers registers within
# clock_gate_span um (width plus height). No share holds fewer than
# clock_gate_least registers, because the tree builder gives a gate of one
# register no tree and it would come early.

proc register_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc split_registers {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [register_span $iterms] width height
  if {[llength $iterms] < 2 * $::clock_gate_least
      || ([llength $iterms] <= $::clock_gate_registers && $width + $height <= $::clock_gate_span * $dbu)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  concat [split_registers [lrange $sorted 0 [expr {$half - 1}]]] \
         [split_registers [lrange $sorted $half end]]
}

proc iterm_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set sram_gate_names [lmap gate $::early_gates {lindex $gate 0}]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    if {[$inst getName] in $sram_gate_names} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set registers {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend registers $iterm
      }
    }
    set shares [split_registers $registers]
    if {[llength $shares] < 2} continue
    incr gates
    set index 0
    foreach share [lrange $shares 1 end] {
      incr index
      set name "[$inst getName]_split$index"
      set copy [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $share {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[iterm_centre $share]
      $copy setPlacementStatus PLACED
      incr copies
    }
    $inst setLocation {*}[iterm_centre [lindex $shares 0]]
  }
  global_connect
  detailed_placement
  utl::info FLW 82 "$gates clock gates split into $copies further copies"

  # Each enable now drives several gates: in a trial a NOR2x1 drove 32 of
  # them at 1.8 ns of slew. The enables are buffered before the tree.
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tiles, macros and hard placement blockages, where no clock buffer stands
proc blocked_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_of $inst]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc inside_box {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Point at a distance along a path of axis-parallel pieces
proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $piece} {
      if {$x1 != $x0} {
        return [list [expr {$x0 + ($x1 < $x0 ? -$distance : $distance)}] $y0]
      }
      return [list $x0 [expr {$y0 + ($y1 < $y0 ? -$distance : $distance)}]]
    }
    set distance [expr {$distance - $piece}]
  }
  return [lindex $points end]
}

# ------------------------------------------------------------------------------
# Clock buffers and repeated wires
# ------------------------------------------------------------------------------
proc new_clock_buffer {master name point} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# The nearest spot along a path to a distance at which a buffer can stand,
# as {point distance}
proc free_point {points distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [path_length $points]
  set point [point_along $points $distance]
  for {set shift $dbu} {[inside_box $point $::clock_blocked] && $shift < 100 * $dbu} {incr shift $dbu} {
    foreach try [list [expr {$distance - $shift}] [expr {$distance + $shift}]] {
      set try [expr {max(0, min($length, $try))}]
      set moved [point_along $points $try]
      if {![inside_box $moved $::clock_blocked]} {
        return [list $moved $try]
      }
    }
  }
  list $point $distance
}

# Connects a load to a driver along a path of points through count
# repeaters spread evenly, one of them at the turn where the path doubles
# back. A repeater that would stand on a tile, a macro or a blockage is
# moved along the path to the nearest free spot. Returns the repeaters,
# each {buffer point distance}.
proc connect_path {label driver points load count {turn 0}} {
  set length [path_length $points]
  set stops {}
  if {$turn > 0 && $count > 0} {
    set before [expr {max(0, min($count - 1, int(round(double($count + 1) * $turn / $length)) - 1))}]
    for {set index 1} {$index <= $before} {incr index} {
      lappend stops [expr {$turn * $index / ($before + 1)}]
    }
    lappend stops $turn
    set after [expr {$count - $before - 1}]
    for {set index 1} {$index <= $after} {incr index} {
      lappend stops [expr {$turn + ($length - $turn) * $index / ($after + 1)}]
    }
  } else {
    for {set index 1} {$index <= $count} {incr index} {
      lappend stops [expr {$length * $index / ($count + 1)}]
    }
  }
  set repeaters {}
  set index 0
  foreach stop $stops {
    lassign [free_point $points $stop] point distance
    set repeater [new_clock_buffer $::clock_branch_buffer "${label}_rep[incr index]" $point]
    [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
    set driver $repeater
    lappend repeaters [list $repeater $point $distance]
  }
  $load connect [[$driver findITerm Y] getNet]
  return $repeaters
}

proc repeater_count {length} {
  set step [expr {$::clock_branch_step * [[ord::get_db_block] getDbUnitsPerMicron]}]
  expr {max(0, int(ceil(double($length) / $step)) - 1)}
}

# ------------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------------
# Whether a path of axis-parallel pieces runs more than 1 um inside a box
proc path_crosses {points boxes} {
  set edge [[ord::get_db_block] getDbUnitsPerMicron]
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set x0 [expr {min([lindex $from 0], [lindex $to 0])}]
    set x1 [expr {max([lindex $from 0], [lindex $to 0])}]
    set y0 [expr {min([lindex $from 1], [lindex $to 1])}]
    set y1 [expr {max([lindex $from 1], [lindex $to 1])}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 + $edge && $x0 < $bx1 - $edge && $y1 > $by0 + $edge && $y0 < $by1 - $edge} {
        return 1
      }
    }
  }
  return 0
}

# Length of a path that runs inside the boxes
proc length_inside {points boxes} {
  set inside 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set x0 [expr {min([lindex $from 0], [lindex $to 0])}]
    set x1 [expr {max([lindex $from 0], [lindex $to 0])}]
    set y0 [expr {min([lindex $from 1], [lindex $to 1])}]
    set y1 [expr {max([lindex $from 1], [lindex $to 1])}]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
        incr inside [expr {max(0, min($y1, $by1) - max($y0, $by0))}]
      } elseif {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
        incr inside [expr {max(0, min($x1, $bx1) - max($x0, $bx0))}]
      }
    }
  }
  return $inside
}

# Shortest route that stays off the tiles: an L either way round, or up or
# down one of the corridors beside and between the tile columns. A route
# that runs over macros or blockages, where its repeaters cannot stand,
# counts that stretch twice.
proc route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach x $::clock_corridors {
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  set best ""
  foreach points $candidates {
    set key [expr {[path_length $points] + [length_inside $points $::clock_blocked]
                   + ([path_crosses $points $::clock_tile_boxes] ? 1e12 : 0)}]
    if {$best eq "" || $key < $best_key} {
      set best $points
      set best_key $key
    }
  }
  return $best
}

# A route made length long: where the shortest route is shorter, it runs
# out from the start, or past the end, and doubles back at a turn. Returns
# {points turn}, the turn as a distance along the points.
proc route_of_length {from to length {warn 1}} {
  set direct [route $from $to]
  set short [path_length $direct]
  if {$length <= $short} {
    return [list $direct 0]
  }
  set core [[ord::get_db_block] getCoreArea]
  set best ""
  foreach end {start finish} {
    foreach direction {{-1 0} {1 0} {0 -1} {0 1}} {
      set out [expr {($length - $short) / 2}]
      set base [expr {$end eq "start" ? $from : $to}]
      for {set pass 0} {$pass < 3} {incr pass} {
        set turn [list [expr {[lindex $base 0] + [lindex $direction 0] * $out}] \
                       [expr {[lindex $base 1] + [lindex $direction 1] * $out}]]
        if {$end eq "start"} {
          set points [concat [list $from] [route $turn $to]]
        } else {
          set points [concat [route $from $turn] [list $to]]
        }
        set used $out
        set out [expr {max(0, $out + ($length - [path_length $points]) / 2)}]
      }
      lassign $turn tx ty
      if {$tx < [$core xMin] || $tx > [$core xMax] || $ty < [$core yMin] || $ty > [$core yMax]} continue
      if {[inside_box $turn $::clock_blocked]} continue
      set error [expr {abs([path_length $points] - $length)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $points [expr {$end eq "start" ? $used : [path_length $points] - $used}]]
        set best_error $error
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$warn && ($best eq "" || $best_error > 5 * $dbu)} {
    utl::warn FLW 110 [format "no route of %.1f um from (%.1f, %.1f) to (%.1f, %.1f) um" \
      [expr {double($length) / $dbu}] [expr {double([lindex $from 0]) / $dbu}] [expr {double([lindex $from 1]) / $dbu}] \
      [expr {double([lindex $to 0]) / $dbu}] [expr {double([lindex $to 1]) / $dbu}]]
  }
  if {$best eq ""} {
    return [list $direct 0]
  }
  return $best
}

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------
# The tiles stand in columns of two, one tile in each row, with their clock
# pins facing each other across the logic channel. The spine runs from the
# clock port to the channel's centre line and along it as a balanced binary
# tree whose last level, the tap level, has one node at each column, so
# every tap node is reached over the same length of wire and the same
# number of buffers. Every spine buffer is kept with its point, its wire
# length from the port and its count of buffers from the port, because the
# branches start from them.

proc tile_columns {pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend keyed [list $x $y $iterm]
  }
  set columns {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lassign $entry x y iterm
    if {[llength $columns] && $x - [lindex $columns end 0] < 20 * $dbu} {
      lset columns end 1 [concat [lindex $columns end 1] [list $entry]]
      lset columns end 0 [expr {round(([lindex $columns end 0] + $x) / 2.0)}]
    } else {
      lappend columns [list $x [list $entry]]
    }
  }
  return $columns
}

proc add_spine_point {buffer point length stages} {
  lappend ::clock_spine [list $buffer $point $length $stages]
}

# Connects a spine buffer from its parent and records both
proc spine_wire {label parent parent_point length stages point} {
  set node [new_clock_buffer $::clock_branch_buffer $label $point]
  set path [list $parent_point [list [lindex $point 0] [lindex $parent_point 1]] $point]
  set wire [path_length $path]
  set repeaters [connect_path $label $parent $path [$node findITerm A] [repeater_count $wire]]
  foreach entry $repeaters {
    lassign $entry repeater repeater_point distance
    incr stages
    add_spine_point $repeater $repeater_point [expr {$length + $distance}] $stages
  }
  incr stages
  add_spine_point $node $point [expr {$length + $wire}] $stages
  list $node [expr {$length + $wire}] $stages
}

# Builds the spine over columns first to last below a parent and returns
# its tap nodes, each {buffer x length stages columns}. A node over one
# column is a tap node, which drives the two tile pins of its column.
proc spine_level {label parent parent_point length stages columns} {
  set channel_y [lindex $parent_point 1]
  set x [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2}]
  lassign [spine_wire $label $parent $parent_point $length $stages [list $x $channel_y]] node length stages
  if {[llength $columns] == 1} {
    return [list [list $node $x $length $stages $columns]]
  }
  set half [expr {[llength $columns] / 2}]
  concat [spine_level "${label}_0" $node [list $x $channel_y] $length $stages [lrange $columns 0 [expr {$half - 1}]]] \
         [spine_level "${label}_1" $node [list $x $channel_y] $length $stages [lrange $columns $half end]]
}

# Vertical corridors clear of the tile rows: west and east of them and the
# plain channels between columns
proc corridors {tile_pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [lmap iterm $tile_pins {box_of [$iterm getInst]}]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set xs [list [expr {$west - 6 * $dbu}] [expr {$east + 6 * $dbu}]]
  foreach edge [lsort -integer -unique [lmap box $boxes {lindex $box 2}]] {
    if {$edge >= $east} continue
    set next [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] >= $edge ? [lindex $box 0] : $east}}]]
    lappend xs [expr {($edge + $next) / 2}]
  }
  lsort -integer -unique $xs
}

proc build_spine {tile_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [tile_columns $tile_pins]
  set ys [lmap iterm $tile_pins {lindex [$iterm getAvgXY] 2}]
  set channel_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  set ::clock_channel_y $channel_y
  set ::clock_columns $columns
  set ::clock_corridors [corridors $tile_pins]
  set ::clock_spine {}

  set bterm [$block findBTerm core_clk]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
    [expr {[$port_box yMin] == [[$block getDieArea] yMin] ? [$port_box yMax] : [$port_box yMin]}]]
  set port_buffer [new_clock_buffer $::clock_branch_buffer clkspine_port $port_point]
  [$port_buffer findITerm A] connect [$bterm getNet]
  add_spine_point $port_buffer $port_point 0 1

  # Trunk to the spine's root through the corridor nearest the port
  set root_point [list [expr {([lindex $columns 0 0] + [lindex $columns end 0]) / 2}] $channel_y]
  set trunk [route $port_point $root_point]
  set root [new_clock_buffer $::clock_branch_buffer clkspine_root $root_point]
  set length [path_length $trunk]
  set stages 1
  foreach entry [connect_path clkspine_trunk $port_buffer $trunk [$root findITerm A] [repeater_count $length]] {
    lassign $entry repeater repeater_point distance
    add_spine_point $repeater $repeater_point $distance [incr stages]
  }
  add_spine_point $root $root_point $length [incr stages]

  set half [expr {[llength $columns] / 2}]
  set nodes [concat \
    [spine_level clkspine_0 $root $root_point $length $stages [lrange $columns 0 [expr {$half - 1}]]] \
    [spine_level clkspine_1 $root $root_point $length $stages [lrange $columns $half end]]]
  utl::info FLW 100 [format "clock spine: %d tap nodes at %.1f um of wire and %d buffers from the port, centre line at y = %.2f um" \
    [llength $nodes] [expr {double([lindex $nodes 0 2]) / $dbu}] [lindex $nodes 0 3] [expr {double($channel_y) / $dbu}]]
  return $nodes
}

# ------------------------------------------------------------------------------
# Tile taps
# ------------------------------------------------------------------------------
# Each tap node drives the pins of the two tiles of its column over wires
# of the same length, up and down from the centre line. A node that drove
# four pins reached them at 95 to 102 ps of slew at TT, because of the wire
# between the columns. The tile pins set the reference
# for every branch below: their wire length and buffer count from the port.

proc tap_tiles {nodes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach node $nodes {
    lassign $node node_buffer node_x length stages columns
    foreach column $columns {
      foreach entry [lindex $column 1] {
        lassign $entry x y iterm
        set path [list [list $node_x $::clock_channel_y] [list $x $::clock_channel_y] [list $x $y]]
        connect_path "clkspine_tap" $node_buffer $path $iterm 0
        lappend lengths [expr {$length + [path_length $path]}]
      }
    }
  }
  utl::info FLW 101 [format "tile taps: %d pins at %.1f to %.1f um of wire and %d buffers from the port" \
    [llength $lengths] [expr {double([tcl::mathfunc::min {*}$lengths]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$lengths]) / $dbu}] [lindex $nodes 0 3]]
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------
# The top's other sinks, clock gates weighted by their registers and
# ungated registers apart, are shared into groups by halving the longer
# side of their spread until each group holds at most clock_group_registers
# registers within clock_group_span um (width plus height), about a tile's
# worth. Each group gets a root buffer at its weighted centre, and the tree
# builder builds the tree below it, as the tile's own tree is built below
# its clock pin. The root hangs on a branch that leaves the spine where the
# branch can bring it to the tile pins' wire length and buffer count, so the
# group's tree starts when the tiles' trees start. Where the shortest route
# is shorter than that, the branch doubles back once.

proc split_sinks {entries registers span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set weight [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]]
  if {[llength $entries] < 2 || ($weight <= $registers && $width + $height <= $span * $dbu)} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set sum 0
  set half 1
  foreach entry $sorted {
    incr sum [lindex $entry 3]
    if {2 * $sum >= $weight} break
    incr half
  }
  set half [expr {min($half, [llength $sorted] - 1)}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $registers $span] \
         [split_sinks [lrange $sorted $half end] $registers $span]
}

proc sink_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [box_of [$iterm getInst]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
  }
  set weight 1
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set weight [llength [gated_nets_sinks [[$inst findITerm GCLK] getNet]]]
  }
  list $iterm $x $y $weight
}

proc gated_nets_sinks {net} {
  set sinks {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The branches leave a spine buffer through tap buffers beside it, each of
# which drives at most clock_branch_taps branches, so that the spine carries
# one load for every few branches. A spine buffer takes at most
# clock_tap_buffers taps.
proc branch_tap {label spine} {
  lassign $spine buffer point
  set used [expr {[dict exists $::clock_taps [$buffer getName]] ? [dict get $::clock_taps [$buffer getName]] : 0}]
  set name "[$buffer getName]_tap[expr {$used / $::clock_branch_taps}]"
  set tap [[ord::get_db_block] findInst $name]
  if {$tap eq "NULL"} {
    set tap [new_clock_buffer $::clock_branch_buffer $name $point]
    [$tap findITerm A] connect [[$buffer findITerm Y] getNet]
  }
  dict incr ::clock_taps [$buffer getName]
  return $tap
}

# Delay of a branch of count repeaters over a wire of um, each piece
# driven by one buffer, after clock_stage_delay (ps, ps/um, ps/um2)
proc branch_delay {count um} {
  lassign $::clock_stage_delay constant linear square
  set piece [expr {double($um) / ($count + 1)}]
  expr {($count + 1) * ($constant + $linear * $piece + $square * $piece * $piece)}
}

# Wire (um) over which count repeaters take the given delay
proc branch_wire {count delay} {
  lassign $::clock_stage_delay constant linear square
  set left [expr {$constant - double($delay) / ($count + 1)}]
  set root [expr {$linear * $linear - 4 * $square * $left}]
  if {$root < 0} {
    return -1
  }
  expr {($count + 1) * (sqrt($root) - $linear) / (2 * $square)}
}

# Hangs a root buffer on the spine so that its input is reached at the
# target arrival (ps). Each spine buffer's arrival is known from the timer,
# and a branch is planned on the stage delay. Of the spine buffers and
# repeater counts that reach the target on a route at least as long as the
# shortest one, with pieces between half a repeater step and one step long,
# the one that needs the least detour is taken.
proc hang_branch {label root root_point target {fixed {}}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set spines $::clock_spine
  if {[llength $fixed]} {
    lassign $fixed spine_name count wire
    set spines [lmap spine $::clock_spine {expr {[[lindex $spine 0] getName] eq $spine_name ? $spine : [continue]}}]
    if {$count ne ""} {
      set best [list [lindex $spines 0] $count $wire [dict get $::clock_spine_arrival $spine_name]]
    }
  }
  foreach spine [expr {$best eq "" ? $spines : {}}] {
    lassign $spine buffer point
    if {[dict exists $::clock_taps [$buffer getName]]
        && [dict get $::clock_taps [$buffer getName]] >= $::clock_branch_taps * $::clock_tap_buffers} continue
    set arrival [dict get $::clock_spine_arrival [$buffer getName]]
    set short [expr {double([path_length [route $point $root_point]]) / $dbu}]
    for {set count 0} {$count <= 8} {incr count} {
      set wire [branch_wire $count [expr {$target - $arrival}]]
      if {$wire < 0} continue
      if {$wire > ($count + 1) * $::clock_branch_step || ($count > 0 && $wire < ($count + 1) * $::clock_branch_step / 2.0)} continue
      set detour [expr {$wire - $short}]
      if {$detour > 1 && $count < 1} continue
      # A branch shorter than its route comes late, which costs more than
      # a detour of the same length.
      set cost [expr {$detour >= 0 ? $detour : -4 * $detour}]
      if {$best ne "" && $cost >= $best_cost} continue
      if {$detour > 1} {
        # Among macros a long detour may find no room, and the branch then
        # falls short by what it misses.
        set points [lindex [route_of_length $point $root_point [expr {round($wire * $dbu)}] 0] 0]
        set cost [expr {$cost + 4 * abs(double([path_length $points]) / $dbu - $wire)}]
        if {$best ne "" && $cost >= $best_cost} continue
      }
      set best [list $spine $count $wire $arrival]
      set best_cost $cost
    }
  }
  if {$best eq "" && [llength $fixed] == 0 && $::clock_tap_buffers < 1000} {
    utl::warn FLW 106 "no spine buffer with a free tap can bring $label to [format %.1f $target] ps"
    set taps $::clock_tap_buffers
    set ::clock_tap_buffers 1000
    set figures [hang_branch $label $root $root_point $target]
    set ::clock_tap_buffers $taps
    return $figures
  }
  if {$best eq ""} {
    # Nothing reaches the target: the latest spine buffer that is still
    # early feeds the root over its shortest route.
    foreach spine $::clock_spine {
      set arrival [dict get $::clock_spine_arrival [[lindex $spine 0] getName]]
      set short [expr {double([path_length [route [lindex $spine 1] $root_point]]) / $dbu}]
      set count [repeater_count [expr {round($short * $dbu)}]]
      set early [expr {$target - $arrival - [branch_delay $count $short]}]
      if {$early >= 0 && ($best eq "" || $early < $best_cost)} {
        set best [list $spine $count $short $arrival]
        set best_cost $early
      }
    }
    if {$best eq ""} {
      set spine [lindex $::clock_spine 0]
      set short [expr {double([path_length [route [lindex $spine 1] $root_point]]) / $dbu}]
      set best [list $spine [repeater_count [expr {round($short * $dbu)}]] $short \
        [dict get $::clock_spine_arrival [[lindex $spine 0] getName]]]
      set best_cost 0
    }
    utl::warn FLW 111 [format "%s reaches no spine buffer that brings it to %.1f ps, %.1f ps early" $label $target $best_cost]
  }
  lassign $best spine count wire arrival
  lassign [route_of_length [lindex $spine 1] $root_point [expr {round($wire * $dbu)}]] points turn
  set tap [branch_tap $label $spine]
  set repeaters [connect_path $label $tap $points [$root findITerm A] $count $turn]
  set built [expr {double([path_length $points]) / $dbu}]
  dict set ::clock_branches $label [list $root $root_point [[lindex $spine 0] getName] \
    [lmap entry $repeaters {lindex $entry 0}] $count $built]
  list [[lindex $spine 0] getName] $built $count [expr {double([path_length [route [lindex $spine 1] $root_point]]) / $dbu}] \
    [expr {$arrival + [branch_delay $count $built]}]
}

proc remove_branch {label} {
  lassign [dict get $::clock_branches $label] root root_point spine insts
  [$root findITerm A] disconnect
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  dict incr ::clock_taps $spine -1
  dict unset ::clock_branches $label
}

# The stage delay misses the loads that the taps put on the spine and the
# pieces bent round macros, so every branch is timed once built. A branch
# more than clock_branch_tolerance ps off its target gets its wire made
# longer or shorter by its error on the same spine buffer, more repeaters
# there if it comes early and its pieces would grow too long, or else is
# planned again from its error (half of it if early, where a detour among
# macros may fall short), and the whole is timed again, at most four
# times. From the third pass the wire takes up half the error only, since
# branches that share a tap move each other.
proc correct_branches {tile_pins} {
  for {set pass 1} {$pass <= 5} {incr pass} {
    measure_spine $tile_pins
    set errors {}
    dict for {label entry} $::clock_branches {
      lassign $entry root
      set target [expr {[dict get $::clock_offsets $label] + $::clock_register_target}]
      set arrival [get_property [get_pins [$root getName]/A] arrival_max_rise]
      dict set errors $label [expr {$arrival - $target}]
    }
    set worst [tcl::mathfunc::max {*}[lmap error [dict values $errors] {expr {abs($error)}}]]
    set off [lmap {label error} $errors {expr {abs($error) > $::clock_branch_tolerance ? [format "%s %+.1f" [string map {clkgroup_ {} _branch {}} $label] $error] : [continue]}}]
    utl::info FLW 109 [format "branch timing, pass %d: group roots within %.1f ps of their targets; off: %s" $pass $worst [join $off {, }]]
    if {$worst <= $::clock_branch_tolerance || $pass == 5} break
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {label error} $errors {
      if {abs($error) <= $::clock_branch_tolerance} continue
      lassign [dict get $::clock_branches $label] root root_point spine insts count wire
      set aim [expr {[dict get $::clock_offsets $label] + $::clock_register_target - $error}]
      set slope [expr {[branch_delay $count [expr {$wire + 1}]] - [branch_delay $count $wire]}]
      set length [expr {$wire - $error / $slope / ($pass > 2 ? 2 : 1)}]
      set point [lindex [lsearch -inline -index 0 [lmap entry $::clock_spine {list [[lindex $entry 0] getName] [lindex $entry 1]}] $spine] 1]
      set short [expr {double([path_length [route $point $root_point]]) / $dbu}]
      remove_branch $label
      if {$length >= $short && $length <= ($count + 1) * $::clock_branch_step
          && ($count == 0 ? $length <= $short + 1 : $length >= ($count + 1) * $::clock_branch_step / 2.0)} {
        hang_branch $label $root $root_point $aim [list $spine $count $length]
      } elseif {$error < 0 && $length >= $short} {
        hang_branch $label $root $root_point $aim [list $spine {} {}]
      } elseif {$error < 0} {
        hang_branch $label $root $root_point [expr {$aim + $error / 2}]
      } else {
        hang_branch $label $root $root_point $aim
      }
    }
    detailed_placement
  }
}

# Delay below a group's root to the mean of its registers: the tree that
# the tree builder builds over the group's sinks (none for a lone sink),
# and the levels below each sink of the group's kind
proc group_depth {kind sinks} {
  lassign $::clock_tree_delay tree lone
  expr {($sinks > 1 ? $tree : $lone) + [dict get $::clock_level_delay $kind]}
}

# Side of the tile rows on which a point lies: west or east of them, under,
# between or over them, and west of them the macro row beside it. No group
# spans a tile row or a macro row, because the tree builder's wires over a
# tile or a macro reached gates at 100 to 139 ps of slew at TT.
proc sink_region {x y} {
  set west  [tcl::mathfunc::min {*}[lmap box $::clock_tile_boxes {lindex $box 0}]]
  set east  [tcl::mathfunc::max {*}[lmap box $::clock_tile_boxes {lindex $box 2}]]
  set south [tcl::mathfunc::min {*}[lmap box $::clock_tile_boxes {lindex $box 1}]]
  set north [tcl::mathfunc::max {*}[lmap box $::clock_tile_boxes {lindex $box 3}]]
  if {$x < $west} {
    set row 0
    foreach top $::clock_macro_tops {
      if {$y > $top} {
        incr row
      }
    }
    return "west$row"
  } elseif {$x > $east} {
    return east
  } elseif {$y < $south} {
    return under
  } elseif {$y > $north} {
    return over
  }
  return between
}

proc build_groups {sinks label registers span kind target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nets {}
  set index 0
  set regions {}
  foreach iterm $sinks {
    set entry [sink_entry $iterm]
    dict lappend regions [sink_region [lindex $entry 1] [lindex $entry 2]] $entry
  }
  set shares {}
  dict for {region entries} $regions {
    lappend shares {*}[split_sinks $entries $registers $span]
  }
  foreach members $shares {
    incr index
    set weight [tcl::mathop::+ {*}[lmap entry $members {lindex $entry 3}]]
    set sx 0
    set sy 0
    foreach entry $members {
      lassign $entry iterm x y count
      set sx [expr {$sx + $x * $count}]
      set sy [expr {$sy + $y * $count}]
    }
    set root_point [list [expr {round($sx / $weight)}] [expr {round($sy / $weight)}]]
    set root [new_clock_buffer $::clock_branch_buffer "clkgroup_${label}$index" $root_point]
    foreach entry $members {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect [[$root findITerm Y] getNet]
    }
    set root_target [expr {$target - [group_depth $kind [llength $members]]}]
    dict set ::clock_offsets "clkgroup_${label}${index}_branch" [expr {$root_target - $::clock_register_target}]
    lassign [hang_branch "clkgroup_${label}${index}_branch" $root $root_point $root_target] from wire count short planned
    lappend nets [[$root findITerm Y] getNet]
    utl::info FLW 102 [format "group %s%d: %d sinks, %d registers, root at (%.1f, %.1f) um, planned %.1f ps for %.1f ps, on %.1f um from %s (shortest %.1f um), %d repeaters" \
      $label $index [llength $members] $weight [expr {double([lindex $root_point 0]) / $dbu}] \
      [expr {double([lindex $root_point 1]) / $dbu}] $planned $root_target $wire $from $short $count]
  }
  return $nets
}

# ------------------------------------------------------------------------------
# SRAM group
# ------------------------------------------------------------------------------
# Each SRAM clock pin loads its gate with 25 fF, so the gate is an ICGx4 at
# the macro's clock pin. The gates form groups of their own, shared by
# clock_group_span as the registers' are, whose target is clock_sram_lead
# ps ahead of the registers' target. The lead gives the macro inputs their
# hold.

proc build_sram_group {} {
  set block [ord::get_db_block]
  set members {}
  foreach gate $::early_gates {
    lassign $gate gate_name sram_name
    replace_cell [get_cells $gate_name] $::clock_early_gate_master
    set inst [$block findInst $gate_name]
    lassign [[[$block findInst $sram_name] findITerm $::clock_early_pin] getAvgXY] found x y
    $inst setLocation $x $y
    lappend members [$inst findITerm CLK]
  }
  build_groups $members sram 1000000 $::clock_group_span sram [expr {$::clock_register_target - $::clock_sram_lead}]
}

# Arrivals at the spine buffers and the tile pins as built. The registers'
# target is the tile pins' mean arrival plus the mean of the tile's own
# clock tree paths in its slow view.
proc measure_spine {tile_pins} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_spine_arrival {}
  foreach spine $::clock_spine {
    set name [[lindex $spine 0] getName]
    dict set ::clock_spine_arrival $name [get_property [get_pins $name/Y] arrival_max_rise]
  }
  set arrivals [lmap iterm $tile_pins {get_property [get_pins "[[$iterm getInst] getName]/$::clock_block_pin"] arrival_max_rise}]
  set pins [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lassign [block_insertion [lindex $::clock_block_masters 0] $::clock_block_pin] tile_min tile_max
  set ::clock_register_target [expr {$pins + ($tile_min + $tile_max) / 2.0}]
  utl::info FLW 108 [format "tile clock pins at %.1f to %.1f ps, tile tree %.1f to %.1f ps, registers' target %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $tile_min $tile_max $::clock_register_target]
}

# ------------------------------------------------------------------------------
# Tree builder on the group nets only
# ------------------------------------------------------------------------------
# Nets below a clock gate, followed down from the given nets
proc gated_nets {nets} {
  set found {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL" || $output in $found} continue
        lappend found $output
        lappend next $output
      }
    }
    set nets $next
  }
  return $found
}

proc before_clock_tree {} {
  set block [ord::get_db_block]
  set ::early_gates [sram_gates]
  split_clock_gates

  set port_net [[$block findBTerm core_clk] getNet]
  set tile_pins [block_clock_pins]
  set ::clock_tile_boxes [lmap iterm $tile_pins {box_of [$iterm getInst]}]
  set ::clock_blocked [blocked_boxes]
  set ::clock_macro_tops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::clock_early_masters} {
      lappend ::clock_macro_tops [lindex [box_of $inst] 3]
    }
  }
  set ::clock_macro_tops [lrange [lsort -integer -unique $::clock_macro_tops] 0 end-1]
  foreach iterm $tile_pins {
    $iterm disconnect
  }
  foreach gate $::early_gates {
    [[$block findInst [lindex $gate 0]] findITerm CLK] disconnect
  }
  set gated {}
  set sparse {}
  set ungated {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend ungated $iterm
    } elseif {[llength [gated_nets_sinks [[$inst findITerm GCLK] getNet]]] > 1} {
      lappend gated $iterm
    } else {
      lappend sparse $iterm
    }
  }
  foreach iterm [concat $gated $sparse $ungated] {
    $iterm disconnect
  }

  set ::clock_taps {}
  set ::clock_branches {}
  set ::clock_offsets {}
  tap_tiles [build_spine $tile_pins]
  detailed_placement
  measure_spine $tile_pins
  set target $::clock_register_target

  # The SRAM group has the fewest spine buffers that can reach it in time,
  # so it takes its tap first. A gate of one register gets no tree below
  # it, and a register on no gate lacks the gate as well, so their groups
  # hang later by the levels that they lack.
  set nets [build_sram_group]
  lappend nets {*}[build_groups $sparse sparse 1000000 $::clock_group_span sparse $target]
  lappend nets {*}[build_groups $ungated free 1000000 $::clock_group_span free $target]
  lappend nets {*}[build_groups $gated "" $::clock_group_registers $::clock_group_span gated $target]
  global_connect
  detailed_placement
  correct_branches $tile_pins

  # The stage runs the tree builder on every clock net, which would buffer
  # the spine and the branches again. It is limited here to the groups' nets,
  # the gated nets below them and the ring clock.
  set ring_net [[$block findBTerm ring_clk] getNet]
  set ::clock_tree_nets {}
  foreach net [concat $nets [gated_nets $nets] [list $ring_net] [gated_nets [list $ring_net]]] {
    lappend ::clock_tree_nets [$net getName]
  }
  if {![llength [info commands ::clock_tree_synthesis_all]]} {
    rename ::clock_tree_synthesis ::clock_tree_synthesis_all
    proc ::clock_tree_synthesis {args} {
      ::clock_tree_synthesis_all {*}$args -clk_nets [join $::clock_tree_nets " "]
    }
  }
  utl::info FLW 103 "tree builder limited to [llength $::clock_tree_nets] nets"
}

# ------------------------------------------------------------------------------
# Arrivals as built
# ------------------------------------------------------------------------------
proc on_core_clock {pin} {
  expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

# Group root above a clock pin, through buffers and clock gates
proc clock_group {iterm} {
  set net [$iterm getNet]
  set passed {}
  while {$net ne "NULL"} {
    if {$net in $passed} {
      utl::error FLW 143 "clock path above [[$iterm getInst] getName] closes on itself at [$net getName]"
    }
    lappend passed $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^clkgroup_(\w+)$} $name -> group]} {
      return $group
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return none
}

# Arrivals at the registers and SRAM clock pins below each group root
proc group_arrivals {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![on_core_clock $pin]} continue
    dict lappend groups [clock_group $iterm] [get_property $pin arrival_max_rise]
  }
  set block [ord::get_db_block]
  foreach gate $::early_gates {
    set iterm [[$block findInst [lindex $gate 1]] findITerm $::clock_early_pin]
    dict lappend groups [clock_group $iterm] \
      [get_property [get_pins "[lindex $gate 1]/$::clock_early_pin"] arrival_max_rise]
  }
  return $groups
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The depth that each group's tree came out with replaces the estimate of
# group_depth, and the branches are timed and corrected again for it. Only
# the branches above the group roots change.
# ------------------------------------------------------------------------------
# Clock pin slew
# ------------------------------------------------------------------------------
# The tree builder leaves some leaf nets with a slew over the 60 ps limit at
# TT: 28 clock pins in run top-route-06, worst 101.4 ps at the fill port's
# capture registers, and the gates of the ray-load port. On those pins the
# slow corner's slew is only 3 to 10% above the typical one, so the drivers
# of every pin over clock_slew_limit at the slow corner are sized up, buffer
# by buffer along clock_slew_buffers and gate by gate along
# clock_slew_gates, until no pin is over or no driver can grow. A gate
# whose own output is over clock_gate_slew_limit is sized up as well.
proc clock_slew_pins {} {
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -quiet -of_objects $gate -filter "name == CLK"]
  }
  return $pins
}

proc stronger_clock_master {name} {
  set index [lsearch -exact $::clock_slew_buffers $name]
  if {$index >= 0} {
    return [lindex $::clock_slew_buffers [expr {$index + 1}]]
  }
  if {[regexp {^(ICGx\d+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set index [lsearch -exact $::clock_slew_gates $drive]
    if {$index >= 0 && $index + 1 < [llength $::clock_slew_gates]} {
      return "[lindex $::clock_slew_gates [expr {$index + 1}]]$suffix"
    }
  }
  return ""
}

proc repair_clock_slew {} {
  set block [ord::get_db_block]
  set ::clock_twins 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    set drivers [dict create]
    set over 0
    set worst 0.0
    foreach pin [clock_slew_pins] {
      set slew [get_property $pin slew_max_rise]
      if {$slew <= $::clock_slew_limit} continue
      incr over
      set worst [expr {max($worst, $slew)}]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
    # A weak gate that feeds buffers makes its whole subtree late: a gate
    # of the fill port's staging register reached its buffers at 78.8 ps
    # of slew, and its 20 registers came about 40 ps after the rest of
    # their group (run top-route-06 at the tree stage).
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == GCLK"] {
      set slew [get_property $pin slew_max_rise]
      if {$slew <= $::clock_gate_slew_limit} continue
      dict set drivers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
    }
    set sized 0
    set split 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      set next [stronger_clock_master [[$inst getMaster] getName]]
      if {$next ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $next]
        incr sized
      } elseif {[split_clock_driver $inst]} {
        incr split
      }
    }
    utl::info FLW 115 [format "clock slew, pass %d: %d clock pins over %.1f ps at the slow corner, worst %.1f ps; %d of %d drivers sized up, %d split" \
      $pass $over $::clock_slew_limit $worst $sized [dict size $drivers] $split]
    if {!$sized && !$split} break
  }
  estimate_parasitics -placement
}

# A buffer at its largest size whose net still gives a slew over the limit
# drives sinks spread over a long wire. It gets a twin on the same input,
# so both halves keep the same number of stages from the root; the sinks are
# halved along the longer side of their spread, and each buffer stands at
# the centre of its half.
proc split_clock_driver {inst} {
  set block [ord::get_db_block]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set input [$inst findITerm A]
  set output [[$inst findITerm Y] getNet]
  if {[$input getNet] eq "NULL" || $output eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  lassign [register_span $sinks] width height
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks {
    lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far  [lrange $sorted $half end]

  set name "clkslew_twin[incr ::clock_twins]"
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [$input getNet]
  [$twin findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $twin setLocation {*}[iterm_centre $far]
  $twin setPlacementStatus PLACED
  $inst setLocation {*}[iterm_centre $near]
  return 1
}

proc after_clock_tree {} {
  set tile_pins [block_clock_pins]
  estimate_parasitics -placement
  set groups [group_arrivals]
  dict for {label entry} $::clock_branches {
    set group [string map {clkgroup_ {} _branch {}} $label]
    if {![dict exists $groups $group]} continue
    set root [lindex $entry 0]
    set depth [expr {[mean_of [dict get $groups $group]] - [get_property [get_pins [$root getName]/A] arrival_max_rise]}]
    set lead [expr {[string match sram* $group] ? $::clock_sram_lead : 0}]
    dict set ::clock_offsets $label [expr {-$depth - $lead}]
  }
  correct_branches $tile_pins
  estimate_parasitics -placement

  set tiles [lmap iterm $tile_pins {get_property [get_pins "[[$iterm getInst] getName]/$::clock_block_pin"] arrival_max_rise}]
  utl::info FLW 104 [format "tile clock pins at SS: %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles]]
  set groups [group_arrivals]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set arrivals [dict get $groups $group]
    utl::info FLW 105 [format "group %s: %d clock pins at SS, %.1f to %.1f ps, mean %.1f ps" $group [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_of $arrivals]]
  }

  repair_clock_slew
}
