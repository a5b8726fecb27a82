# ==============================================================================
# clock_hooks.tcl : clock gate split, tile taps, register trim, SRAM branch
# ==============================================================================

# Sourced by flow/backend/cts.tcl around the tree builder.
#
# Before the tree: clock gates over a wide spread of registers are copied
# (section "Clock gate split"), and the tile clock pins and SRAM clock gates
# are taken off the clock, so that the tree builder builds the register tree
# alone. Left on, the tree builder put the tiles on a tree of its own and
# balanced it by delaying the registers: in run top-route-01 the tile pins
# arrived at 320 to 369 ps and the top's flops at 602 ps on average, against
# the plan's 220 ps and 500 ps (specification, section 6). The SRAM gates
# would be balanced like any register, while the plan clocks the macros
# ahead of the registers that drive them, for their inputs' hold.
#
# After the tree: each tile pin is fed from a tap on the register tree and
# brought to the registers' mean arrival less the tile's own insertion, or to
# the latest tile if the far tiles cannot be brought so early. The tiles'
# registers then set the mean of the plan's split: register groups of the
# top that arrive more than clock_register_floor ps ahead of it get delay
# stages, and the SRAM gates get a small branch of their own from the clock
# port, brought to clock_early_lead ps ahead of it.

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
    lappend pins [$inst getName]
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
# A clock gate whose registers spread over the block gets a deep subtree of
# its own, and the tree builder then delays every other branch to match it:
# in a first tree on this placement the read register's gate fed 778 flops
# over 299 um, 107 to 174 ps below the gate, and chains of up to eleven
# delay buffers brought the flops' mean arrival to 539 ps against the plan's
# 500 ps. Such a gate is copied, each copy with the same clock, enable and
# test enable, and its registers are shared among the copies by halving the
# longer side of their spread until each share holds at most
# clock_gate_registers registers within clock_gate_span um (width plus
# height). Each copy stands at the centre of its share, and the enables are
# buffered again for their new fan-out.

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
  if {[llength $iterms] <= $::clock_gate_registers && $width + $height <= $::clock_gate_span * $dbu} {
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

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set sram_gate_names {}
  foreach gate $::early_gates {
    lappend sram_gate_names [lindex $gate 0]
  }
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
      set sx 0
      set sy 0
      foreach iterm $share {
        lassign [$iterm getAvgXY] found x y
        incr sx $x
        incr sy $y
      }
      $copy setLocation [expr {$sx / [llength $share]}] [expr {$sy / [llength $share]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    # The original gate moves to the centre of the share that it keeps.
    set sx 0
    set sy 0
    foreach iterm [lindex $shares 0] {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    $inst setLocation [expr {$sx / [llength [lindex $shares 0]]}] [expr {$sy / [llength [lindex $shares 0]]}]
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

proc before_clock_tree {} {
  set ::early_gates [sram_gates]
  split_clock_gates
  foreach gate $::early_gates {
    set clock_pin [[[ord::get_db_block] findInst [lindex $gate 0]] findITerm CLK]
    $clock_pin disconnect
  }
  set ::block_insts [block_clock_pins]
  foreach name $::block_insts {
    [[[ord::get_db_block] findInst $name] findITerm $::clock_block_pin] disconnect
  }
}

# ------------------------------------------------------------------------------
# SRAM branch
# ------------------------------------------------------------------------------
# Hung directly on the register tree, the SRAM gates loaded its upper buffers
# with long wires and made every register later (465 to 506 ps in a trial),
# and a second run of the tree builder on their own net stopped with
# CTS-0065. They get a small tree of their own: a buffer at the centre of
# each pair of sinks, and so on up by halving, fed from a buffer beside the
# clock port, with repeaters on every wire longer than clock_branch_step. A
# chain of delay buffers behind that port buffer then brings the group's
# mean arrival to its target.

proc centre_of {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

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

# Connects a load to a driver's output, with a repeater every
# clock_branch_step um along an L-shaped path, horizontal first.
proc connect_repeated {label driver from load to} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {int(ceil(double($length) / ($::clock_branch_step * $dbu))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($dx)} {
      set point [list [expr {$x0 + ($dx < 0 ? -$along : $along)}] $y0]
    } else {
      set rest [expr {$along - abs($dx)}]
      set point [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
    }
    set repeater [new_clock_buffer $::clock_branch_buffer "${label}_rep$index" $point]
    [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
    set driver $repeater
  }
  $load connect [[$driver findITerm Y] getNet]
}

# Connects a load to a driver's output along a path of points, from the
# driver's point to the load's, with a repeater every clock_branch_step um.
proc connect_path {label driver points load} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [path_length $points]
  set count [expr {int(ceil(double($length) / ($::clock_branch_step * $dbu))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set rest [expr {$length * $index / ($count + 1)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      lassign $from x0 y0
      lassign $to x1 y1
      set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$rest <= $piece} break
      set rest [expr {$rest - $piece}]
    }
    if {$x1 != $x0} {
      set point [list [expr {$x0 + ($x1 < $x0 ? -$rest : $rest)}] $y0]
    } else {
      set point [list $x0 [expr {$y0 + ($y1 < $y0 ? -$rest : $rest)}]]
    }
    set repeater [new_clock_buffer $::clock_branch_buffer "${label}_rep$index" $point]
    [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
    set driver $repeater
  }
  $load connect [[$driver findITerm Y] getNet]
}

# Builds a tree over sinks, each {iterm x y}, and returns its top buffer and
# that buffer's position.
proc branch_tree {label sinks} {
  if {[llength $sinks] <= 2} {
    set point [centre_of [lmap sink $sinks {lrange $sink 1 2}]]
    set buffer [new_clock_buffer $::clock_branch_buffer "${label}" $point]
    set index 0
    foreach sink $sinks {
      connect_repeated "${label}_[incr index]" $buffer $point [lindex $sink 0] [lrange $sink 1 2]
    }
    return [list $buffer $point]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low  [branch_tree "${label}_0" [lrange $sorted 0 [expr {$half - 1}]]]
  set high [branch_tree "${label}_1" [lrange $sorted $half end]]
  set point [centre_of [list [lindex $low 1] [lindex $high 1]]]
  set buffer [new_clock_buffer $::clock_branch_buffer $label $point]
  foreach child [list $low $high] side {0 1} {
    connect_repeated "${label}_${side}r" $buffer $point [[lindex $child 0] findITerm A] [lindex $child 1]
  }
  return [list $buffer $point]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Puts a buffer of the delay master between the port buffer and its load.
proc add_delay_stage {label index port_buffer} {
  set block [ord::get_db_block]
  set box [$port_buffer getBBox]
  set stage [new_clock_buffer $::clock_delay_master "clkbranch_${label}_delay$index" \
    [list [$box xMin] [$box yMin]]]
  set load [[$port_buffer findITerm Y] getNet]
  foreach iterm [$load getITerms] {
    if {[$iterm getInst] eq $port_buffer} continue
    $iterm disconnect
    $iterm connect [[$stage findITerm Y] getNet]
  }
  [$stage findITerm A] connect $load
}

# sinks: {iterm x y} for each sink; measured: the pins whose mean arrival
# must meet the target
proc build_branch {label sinks measured target} {
  set block [ord::get_db_block]
  set top [branch_tree "clkbranch_${label}" $sinks]

  set bterm [$block findBTerm core_clk]
  set port_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMax]]
  set port_buffer [new_clock_buffer $::clock_branch_buffer "clkbranch_${label}_port" $port_point]
  [$port_buffer findITerm A] connect [$bterm getNet]
  connect_repeated "clkbranch_${label}_trunk" $port_buffer $port_point [[lindex $top 0] findITerm A] \
    [lindex $top 1]
  detailed_placement
  estimate_parasitics -placement

  set built [mean_arrival $measured]
  set stages 0
  if {$built < $target} {
    add_delay_stage $label 1 $port_buffer
    estimate_parasitics -placement
    set step [expr {max(1.0, [mean_arrival $measured] - $built)}]
    set stages [expr {max(1, int(round(($target - $built) / $step)))}]
    for {set index 2} {$index <= $stages} {incr index} {
      add_delay_stage $label $index $port_buffer
    }
    detailed_placement
    estimate_parasitics -placement
    # The first stage's step is only an estimate of the later ones.
    while {[mean_arrival $measured] < $target - $step / 2 && $stages < 40} {
      add_delay_stage $label [incr stages] $port_buffer
      estimate_parasitics -placement
    }
  }
  set arrivals [lmap pin $measured {get_property [get_pins $pin] arrival_max_rise}]
  utl::info FLW 56 [format "%s branch: %d sinks, %.1f ps as built, %d delay stages, %.1f to %.1f ps (mean %.1f), target %.1f ps" \
    $label [llength $sinks] $built $stages [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean_arrival $measured] $target]
}

# Buffers of a clock tree, breadth first
proc tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend buffers $inst
        lappend next $output
      }
    }
    set nets $next
  }
  return $buffers
}

# ------------------------------------------------------------------------------
# Tile taps
# ------------------------------------------------------------------------------
# The tiles lie in two rows whose clock pins face each other across the
# channel between them, so a branch of their own from the clock port reaches
# the far tiles late (360 ps in a trial, against a target near 255 ps). Each
# tile pin is fed instead from a tap: a buffer set beside a register tree
# buffer within clock_tap_reach um, which loads that buffer with one input
# only. Repeaters carry the tap up or down the buffer's column to the
# channel's centre line, along it, and to the pin; a buffer whose path would
# cross a tile is passed over, since repeaters cannot stand there (in run
# top-signoff-01 a tap west of tile 0 ran over tiles 0 and 1, and tiles 2 and
# 5 arrived 68 and 53 ps after tile 0 once routed). Of the rest, the tap
# whose estimate leaves the most room below the target is taken, else the
# earliest. Delay stages behind the early taps then bring every tile to the
# target, or to the latest tile if that is later.

proc tile_boxes {names} {
  set boxes {}
  foreach name $names {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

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

proc path_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Returns the arrival to which the tiles' pins were brought.
proc tap_tiles {names target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers [tree_buffers [[$block findBTerm core_clk] getNet]]
  set boxes [tile_boxes $names]
  set ys {}
  foreach name $names {
    lappend ys [lindex [sink_entry [[$block findInst $name] findITerm $::clock_block_pin]] 2]
  }
  set channel_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]

  set taps {}
  foreach name $names {
    set sink [[$block findInst $name] findITerm $::clock_block_pin]
    lassign [sink_entry $sink] sink x y
    set best ""
    foreach buffer $buffers {
      if {[string match clkbranch* [$buffer getName]]} continue
      set box [$buffer getBBox]
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      set points [list [list $bx $by] [list $bx $channel_y] [list $x $channel_y] [list $x $y]]
      set distance [path_length $points]
      if {$distance > $::clock_tap_reach * $dbu} continue
      if {[path_crosses $points $boxes]} continue
      set stages [expr {int(ceil(double($distance) / ($::clock_branch_step * $dbu)))}]
      set estimate [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
                          + (1 + $stages) * $::clock_stage_delay}]
      # Prefer the latest estimate that is still on time, else the earliest.
      set late [expr {$estimate > $target}]
      set key [expr {$late ? -$estimate : $estimate}]
      if {$best eq "" || $late < $best_late || ($late == $best_late && $key > $best_key)} {
        set best $buffer
        set best_late $late
        set best_key $key
        set best_points $points
      }
    }
    if {$best eq ""} {
      utl::error FLW 55 "no clock buffer within $::clock_tap_reach um of $name on a path clear of the tiles"
    }
    set tap [new_clock_buffer $::clock_branch_buffer "clkbranch_${name}_tap" [lindex $best_points 0]]
    [$tap findITerm A] connect [[$best findITerm Y] getNet]
    connect_path "clkbranch_${name}" $tap $best_points $sink
    lappend taps [list $name $tap [$best getName]]
  }
  detailed_placement
  estimate_parasitics -placement

  set built {}
  foreach entry $taps {
    lassign $entry name
    set arrival [get_property [get_pins $name/$::clock_block_pin] arrival_max_rise]
    dict set built $name $arrival
    set target [expr {max($target, $arrival)}]
  }

  # One delay stage on every early tap gives each its step.
  foreach entry $taps {
    lassign $entry name tap
    if {[dict get $built $name] < $target - $::clock_stage_delay / 2} {
      add_delay_stage $name 1 $tap
    }
  }
  estimate_parasitics -placement
  foreach entry $taps {
    lassign $entry name tap source
    set first [dict get $built $name]
    set stages 0
    if {$first < $target - $::clock_stage_delay / 2} {
      set now [get_property [get_pins $name/$::clock_block_pin] arrival_max_rise]
      set step [expr {max(1.0, $now - $first)}]
      set stages [expr {max(1, int(round(($target - $first) / $step)))}]
      for {set index 2} {$index <= $stages} {incr index} {
        add_delay_stage $name $index $tap
      }
    }
    dict set built $name [list $first $stages $source]
  }
  detailed_placement
  estimate_parasitics -placement
  # The first stage's step is only an estimate of the later ones.
  foreach entry $taps {
    lassign $entry name tap
    lassign [dict get $built $name] first stages source
    if {!$stages} continue
    while {[get_property [get_pins $name/$::clock_block_pin] arrival_max_rise] < $target - $::clock_stage_delay / 2
           && $stages < 20} {
      add_delay_stage $name [incr stages] $tap
      estimate_parasitics -placement
    }
    dict set built $name [list $first $stages $source]
  }
  set arrivals {}
  foreach entry $taps {
    lassign $entry name
    lassign [dict get $built $name] first stages source
    set arrival [get_property [get_pins $name/$::clock_block_pin] arrival_max_rise]
    lappend arrivals $arrival
    utl::info FLW 83 [format "%s/%s tapped from %s: %.1f ps as built, %d delay stages, %.1f ps, target %.1f ps" \
      $name $::clock_block_pin $source $first $stages $arrival $target]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# ------------------------------------------------------------------------------
# Register trim
# ------------------------------------------------------------------------------
# The far tiles' pins can be brought no earlier than their taps allow, while
# the register tree leaves some registers well ahead of the rest: in run
# top-signoff-01 the top's registers spread from 387 to 475 ps at SS and the
# far tiles' registers reached 527 ps, 140 ps in all against 100 ps. Every
# group of registers on one leaf driver (a buffer or clock gate that drives
# registers only) whose earliest register arrives before the floor gets delay
# stages in front of that driver, as many as the earliest register needs and
# no more than the latest allows under the ceiling.

proc register_groups {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {![on_core_clock $pin]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict lappend groups [[$driver getInst] getName] [list [get_property $pin arrival_max_rise] $iterm]
  }
  return $groups
}

proc add_stage_before {label inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set iterm [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    set iterm [$inst findITerm CLK]
  } else {
    utl::error FLW 87 "[$inst getName] ($master) drives registers' clocks and is neither a buffer nor a clock gate"
  }
  set net [$iterm getNet]
  set box [$inst getBBox]
  set stage [new_clock_buffer $::clock_delay_master $label [list [$box xMin] [$box yMin]]]
  $iterm disconnect
  [$stage findITerm A] connect $net
  $iterm connect [[$stage findITerm Y] getNet]
}

# Puts a buffer of the delay master between a driver and some of its loads.
proc add_stage_after {label inst iterms} {
  set box [[[lindex $iterms 0] getInst] getBBox]
  set stage [new_clock_buffer $::clock_delay_master $label [list [$box xMin] [$box yMin]]]
  set net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect [[$stage findITerm Y] getNet]
  }
  [$stage findITerm A] connect $net
}

# Whether every load of an instance's output is a register's clock pin
proc drives_registers_only {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc trim_registers {floor ceiling} {
  set block [ord::get_db_block]
  set trimmed 0
  set stages 0
  set skipped 0
  set index 0
  dict for {name sinks} [register_groups] {
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late  [tcl::mathfunc::max {*}$arrivals]
    if {$early >= $floor} continue
    set count [expr {int(ceil(($floor - $early) / $::clock_stage_delay))}]
    while {$count > 0 && $late + $count * $::clock_stage_delay > $ceiling} {
      incr count -1
    }
    if {$count == 0} continue
    incr index
    set inst [$block findInst $name]
    if {[drives_registers_only $inst]} {
      # A leaf driver: the stages go in front of it, which keeps it at its
      # registers.
      for {set stage 1} {$stage <= $count} {incr stage} {
        add_stage_before "clkbranch_trim${index}_$stage" $inst
      }
    } else {
      # A driver of further clock buffers or gates as well: its registers
      # are moved behind the stages.
      set iterms [lmap sink $sinks {lindex $sink 1}]
      for {set stage 1} {$stage <= $count} {incr stage} {
        add_stage_after "clkbranch_trim${index}_$stage" $inst $iterms
      }
      incr skipped
    }
    incr trimmed
    incr stages $count
  }
  detailed_placement
  estimate_parasitics -placement
  set left 0
  foreach arrival [register_arrivals] {
    if {$arrival < $floor - $::clock_stage_delay / 2} {
      incr left
    }
  }
  utl::info FLW 88 [format "register trim: %d register groups delayed by %d stages in all, %d of them moved behind the stages from a driver of further clock cells, %d registers still more than half a stage below the floor of %.1f ps, ceiling %.1f ps" \
    $trimmed $stages $skipped $left $floor $ceiling]
}

proc sink_entry {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $iterm $x $y
}

proc on_core_clock {pin} {
  expr {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}
}

# Arrivals at the top's own registers on core_clk
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {![on_core_clock $pin]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement

  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  utl::info FLW 84 [format "flops' mean arrival %.1f ps" $mean]

  # The plan's split (specification, section 6): the tiles' registers, the
  # top's registers and the SRAMs' lead all count from one mean, that of the
  # tiles' registers once their pins are tapped.
  set ceiling [tcl::mathfunc::max {*}$arrivals]
  if {[llength $::block_insts]} {
    lassign [block_insertion [lindex $::clock_block_masters 0] $::clock_block_pin] tile_min tile_max
    set tile_mean [expr {($tile_min + $tile_max) / 2.0}]
    set tiles [tap_tiles $::block_insts [expr {$mean - $tile_mean}]]
    set mean [expr {$tiles + $tile_mean}]
    set ceiling [expr {max($ceiling, $tiles + $tile_max)}]
  }
  trim_registers [expr {$mean - $::clock_register_floor}] $ceiling
  set arrivals [register_arrivals]
  utl::info FLW 84 [format "flops' mean arrival %.1f ps after the trim, %.1f to %.1f ps, against the tiles' registers' mean of %.1f ps" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]

  # Each SRAM clock pin loads its gate with 25 fF, which took an ICGx1 about
  # 200 ps in a trial. The gate is made stronger and stands at the macro's
  # clock pin.
  foreach gate $::early_gates {
    lassign $gate gate_name sram_name
    replace_cell [get_cells $gate_name] $::clock_early_gate_master
    lassign [[[$block findInst $sram_name] findITerm $::clock_early_pin] getAvgXY] found x y
    [$block findInst $gate_name] setLocation $x $y
  }
  detailed_placement

  set sinks {}
  set measured {}
  foreach gate $::early_gates {
    lassign $gate gate_name sram_name
    lappend sinks [sink_entry [[$block findInst $gate_name] findITerm CLK]]
    lappend measured $sram_name/$::clock_early_pin
  }
  build_branch sram $sinks $measured [expr {$mean - $::clock_early_lead}]
  trim_sram_pins $measured
}

# ------------------------------------------------------------------------------
# SRAM pin trim
# ------------------------------------------------------------------------------
# The SRAM branch brings the macros' mean arrival to its target, while the
# macros themselves spread by the lengths of their branches: 439.8 to
# 467.4 ps at the tree stage of runs top-signoff-02 and top-route-04, where
# the earliest macro set the block's spread across the hierarchy (108.6 ps
# against 100 ps once routed, run top-signoff-02). Each macro clock pin that
# arrives more than half a delay stage before the latest gets delay stages
# in front of its gate, as many as bring it nearest to the latest. Setup
# into the macros had 69.5 ps to spare at SS in run top-signoff-02, and
# their inputs' hold is repaired after the tree.
proc trim_sram_pins {pins} {
  set block [ord::get_db_block]
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set stages 0
  set index 0
  foreach pin $pins arrival $arrivals {
    incr index
    set count [expr {int(round(($latest - $arrival) / $::clock_stage_delay))}]
    if {$count <= 0} continue
    set gate [[[$block findInst [file dirname $pin]] findITerm $::clock_early_pin] getNet]
    set gate [[$gate getFirstOutput] getInst]
    for {set stage 1} {$stage <= $count} {incr stage} {
      add_stage_before "clkbranch_sram_trim${index}_$stage" $gate
    }
    incr stages $count
  }
  detailed_placement
  estimate_parasitics -placement
  set after [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  utl::info FLW 89 [format "SRAM pin trim: %d delay stages; macro clock pins %.1f to %.1f ps, before %.1f to %.1f ps" \
    $stages [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
    [tcl::mathfunc::min {*}$arrivals] $latest]
}
