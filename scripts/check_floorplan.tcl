# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set level  $::env(LEVEL)
set errors 0

proc fail {message} {
  global errors
  puts "FAIL $message"
  incr errors
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc layer_number {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# Edge, layer and offset of a port's first pin shape
proc pin_place {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [$block getDieArea]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} { return [list west  $layer [um [$box yMin]]] }
  if {[$box xMax] == [$die xMax]} { return [list east  $layer [um [$box yMin]]] }
  if {[$box yMin] == [$die yMin]} { return [list south $layer [um [$box xMin]]] }
  if {[$box yMax] == [$die yMax]} { return [list north $layer [um [$box xMin]]] }
  return [list inside $layer 0]
}

proc ports_matching {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc check_side {pattern edge {layer ""}} {
  set names [ports_matching $pattern]
  if {![llength $names]} {
    fail "no port matches $pattern"
    return
  }
  set wrong {}
  foreach name $names {
    lassign [pin_place $name] side pin_layer
    if {$side ne $edge || ($layer ne "" && $pin_layer ne $layer)} {
      lappend wrong "$name ($side $pin_layer)"
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] of [llength $names] $pattern pins off the $edge edge or layer $layer: [lrange $wrong 0 4]"
  } else {
    pass [string trim "[llength $names] $pattern pins on the $edge edge [expr {$layer ne {} ? "on $layer" : ""}]"]
  }
}

proc check_twins {west_prefix east_prefix} {
  set names [ports_matching ${west_prefix}*]
  set wrong {}
  foreach name $names {
    set twin $east_prefix[string range $name [string length $west_prefix] end]
    lassign [pin_place $name] west_side west_layer west_offset
    lassign [pin_place $twin] east_side east_layer east_offset
    if {$west_side ne "west" || $east_side ne "east" || $west_layer ne $east_layer
        || abs($west_offset - $east_offset) > 1e-6} {
      lappend wrong $name
    }
  }
  if {![llength $names] || [llength $wrong]} {
    fail "[llength $wrong] of [llength $names] ${west_prefix}* pins without an east twin at their offset and layer: [lrange $wrong 0 4]"
  } else {
    pass "[llength $names] ${west_prefix}* pins have ${east_prefix}* twins at identical offsets and layers"
  }
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}

# The core is sized for the swapped and tapped netlist at the target. Port
# and repair buffers may add at most eight points before clock tree synthesis.
if {$level eq "box_tile"} {
  set utilization [expr {$cell_area / $core_area}]
  if {$core_utilization != 0.60} {
    fail "flow sizes the tile core at $core_utilization, the target is 0.60"
  }
  if {$utilization < 0.58 || $utilization > 0.68} {
    fail [format "placed utilization %.1f%% outside 58%% to 68%%" [expr {100 * $utilization}]]
  } else {
    pass [format "placed utilization %.1f%%" [expr {100 * $utilization}]]
  }
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 1) > 0.05} {
    fail [format "tile aspect ratio %.3f is not near-square" $aspect]
  } else {
    pass [format "tile aspect ratio %.3f" $aspect]
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die area is held to the level's die_area_um2 goal in its locked limits.
set limits_file [file join [file dirname $::env(FLOW_DIR)] signoff $level.limits.toml]
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> area_limit]} {
  fail "no die_area_um2 goal in $limits_file"
} elseif {$die_area > $area_limit} {
  fail [format "die %.2f x %.2f um is %.0f um2, above the goal of %.0f um2" [um [$die dx]] [um [$die dy]] $die_area $area_limit]
} else {
  pass [format "die %.2f x %.2f um is %.0f um2, goal %.0f um2" [um [$die dx]] [um [$die dy]] $die_area $area_limit]
}

# The specification's "about 2:1" is read as 1.7:1 to 2.3:1.
if {$level eq "bullhead_rtu"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 1.7 || $aspect > 2.3} {
    fail [format "block aspect ratio %.3f:1 outside 1.7:1 to 2.3:1" $aspect]
  } else {
    pass [format "block aspect ratio %.3f:1" $aspect]
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
if {$outside} {
  fail "$outside cells lie outside the core"
} else {
  pass "every cell lies inside the core"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
if {$level eq "box_tile"} {
  if {$ray_layer ne "M4"} {
    fail "ray bus pins are set on $ray_layer, the floorplan puts them on M4"
  }
  check_side ray_in_*   west M4
  check_side scan_in*   west M4
  check_side ray_out_*  east M4
  check_side scan_out*  east M4
  check_twins ray_in_ ray_out_
  check_twins scan_in scan_out
  foreach pattern {child_* hit* core_clk core_rst_n hold scan_en} {
    check_side $pattern north
  }
}

# Pins clear of the supply straps on their layer
set strap_boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend strap_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set touching {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set spacing [[$box getTechLayer] getSpacing]
      foreach strap $strap_boxes {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && [$box xMax] + $spacing > $x0 && [$box xMin] - $spacing < $x1
            && [$box yMax] + $spacing > $y0 && [$box yMin] - $spacing < $y1} {
          lappend touching [$bterm getName]
          break
        }
      }
    }
  }
}
if {[llength $touching]} {
  fail "[llength $touching] pins within spacing of a supply strap: [lrange $touching 0 4]"
} else {
  pass "every pin clears the supply straps on its layer"
}

if {$level eq "bullhead_rtu"} {
  foreach pattern {node_fill_* ray_load_* result_* request_* core_clk core_rst_n} {
    check_side $pattern south M5
  }
  foreach pattern {ring_clk ring_rst_n ring_in_* scan_en scan_in*} {
    check_side $pattern west $side_layer
  }
  foreach pattern {ring_out_* scan_out*} {
    check_side $pattern east $side_layer
  }
  check_twins ring_in_ ring_out_
  check_twins scan_in scan_out

  # South pins in the pin-order file's order, bit 0 first, west to east
  set expected {}
  set file [open $::env(PIN_ORDER)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge port
    if {$edge ne "south"} continue
    if {[$block findBTerm $port] ne "NULL"} {
      lappend expected $port
    } else {
      lappend expected {*}[ports_matching "$port\\\[*"]
    }
  }
  close $file
  set placed [lsort -real -index 1 [lmap name $expected {list $name [lindex [pin_place $name] 2]}]]
  if {[lmap pair $placed {lindex $pair 0}] ne $expected} {
    fail "south pins are not in the pin-order file's order"
  } else {
    pass "[llength $expected] south pins in the pin-order file's order"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
if {$level eq "bullhead_rtu"} {
  set wrong {}
  set tiles {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend boxes [$inst getBBox]
    if {[string match fakeram* [$master getName]] && [$inst getOrient] ne "MY"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$master getName] eq "box_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $wrong]} {
    fail "SRAMs not facing their pins east: $wrong"
  } else {
    pass "every SRAM is placed MY with its pins east"
  }

  # Pin channel east of every SRAM, clear of other macros
  set crowded {}
  set sram_count 0
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    incr sram_count
    set box [$inst getBBox]
    set channel_end [expr {[$box xMax] + round($sram_pin_channel * $dbu)}]
    foreach other $boxes {
      if {[$other xMin] < $channel_end && [$other xMax] > [$box xMax]
          && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
        lappend crowded [$inst getName]
        break
      }
    }
  }
  if {[llength $crowded]} {
    fail "[llength $crowded] SRAMs without a clear $sram_pin_channel um pin channel: $crowded"
  } else {
    pass "$sram_count SRAMs keep a clear $sram_pin_channel um pin channel on their east side"
  }

  # Chain by the ray bus, then rows and directions
  proc ray_source {tile} {
    foreach iterm [[[$tile findITerm ray_in_valid] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }
  set chain [lsearch -all -inline -not -exact [lmap tile $tiles {expr {[ray_source $tile] in $tiles ? "" : $tile}}] ""]
  while {[llength $chain] && [llength $chain] < [llength $tiles]} {
    set next ""
    foreach tile $tiles {
      if {[ray_source $tile] eq [lindex $chain end]} {
        set next $tile
      }
    }
    if {$next eq "" || $next in $chain} break
    lappend chain $next
  }
  if {[llength $chain] != 8} {
    fail "the ray bus does not chain the [llength $tiles] tiles"
  } else {
    set south [lrange $chain 0 3]
    set north [lrange $chain 4 7]
    set faults {}
    foreach row [list $south $north] orient {R0 R180} step {1 -1} {
      for {set i 0} {$i < 4} {incr i} {
        set tile [lindex $row $i]
        if {[$tile getOrient] ne $orient} {
          lappend faults "[$tile getName] is [$tile getOrient]"
        }
        if {$i > 0} {
          set before [[lindex $row [expr {$i - 1}]] getBBox]
          set box [$tile getBBox]
          set gap [expr {$step > 0 ? [um [expr {[$box xMin] - [$before xMax]}]] : [um [expr {[$before xMin] - [$box xMax]}]]}]
          if {$gap < 0 || $gap > 10.0} {
            lappend faults [format "%s stands %.2f um from its neighbour" [$tile getName] $gap]
          }
        }
      }
    }
    set channel [um [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax]}]]
    if {abs($channel - $logic_channel) > 0.5} {
      lappend faults [format "logic channel %.2f um" $channel]
    }
    if {[llength $faults]} {
      fail "tile rows: [join $faults {, }]"
    } else {
      pass [format "tiles 0-3 R0 west to east, 4-7 R180 east to west, plain channels at most 10 um, logic channel %.2f um" $channel]
    }
  }

  # No cell over a macro or in a plain channel or a pin channel, buffers aside
  set covered 0
  set in_channels 0
  set channels {}
  foreach blockage [$block getBlockages] {
    lappend channels [list [$blockage isSoft] [$blockage getBBox]]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $boxes {
      if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
        incr covered
        break
      }
    }
    foreach channel $channels {
      lassign $channel soft area
      if {$soft && [string match BUF* [$master getName]]} continue
      if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
        incr in_channels
        break
      }
    }
  }
  if {$covered || $in_channels} {
    fail "$covered cells over macros, $in_channels cells in kept-out channels"
  } else {
    pass "no cell over a macro or in a kept-out channel ([llength $channels] channels)"
  }
}

# ------------------------------------------------------------------------------
# Result port
# ------------------------------------------------------------------------------
# Each result output's driver and the register behind it, through buffers and
# inverters, must stand within result_reach um of the pin (Manhattan distance
# between centres).
proc centre_distance {box inst} {
  set cell [$inst getBBox]
  expr {abs(([$cell xMin] + [$cell xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2)
        + abs(([$cell yMin] + [$cell yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

if {$level eq "bullhead_rtu"} {
  set result_reach 10.0
  set far {}
  set worst_driver 0
  set worst_register 0
  set registers 0
  foreach name [ports_matching result_*] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL"} {
      lappend far "$name (no driver)"
      continue
    }
    set distance [um [centre_distance $pin $driver]]
    set worst_driver [expr {max($worst_driver, $distance)}]
    set stage $driver
    for {set depth 0} {$depth < 8 && [regexp {^(BUF|INV)} [[$stage getMaster] getName]]} {incr depth} {
      set stage [driver_of [[$stage findITerm A] getNet]]
      if {$stage eq "NULL"} break
    }
    if {$stage ne "NULL" && [string match SDFH* [[$stage getMaster] getName]]} {
      incr registers
      set distance [expr {max($distance, [um [centre_distance $pin $stage]])}]
      set worst_register [expr {max($worst_register, [um [centre_distance $pin $stage]])}]
    }
    if {$distance > $result_reach} {
      lappend far [format "%s %.1f um" $name $distance]
    }
  }
  set figures [format "drivers up to %.1f um from their pins, %d registers up to %.1f um (limit %.1f um)" \
    $worst_driver $registers $worst_register $result_reach]
  if {[llength $far]} {
    fail "[llength $far] result outputs beyond the limit, $figures: [lrange $far 0 4]"
  } else {
    pass "result outputs: $figures"
  }
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The net at a pin, traced back through buffers to its source
proc source_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set scan_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain_flops {}
set loose {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
    if {[source_net [[$inst findITerm SE] getNet]] ne $scan_net} {
      lappend loose [$inst getName]
    }
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops without scan: [lrange $plain_flops 0 4]"
} elseif {!$scan_flops} {
  fail "no scan flops"
} else {
  pass "$scan_flops scan flops and no plain flop"
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops with SE off scan_en: [lrange $loose 0 4]"
} else {
  pass "every scan enable comes from scan_en"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_top [lindex [split $signal_layers -] end]
if {$level eq "box_tile"} {
  set wanted_signal_top M5
  set wanted_supply_top M5
} else {
  set wanted_signal_top M7
  set wanted_supply_top M9
}
if {$signal_top ne $wanted_signal_top} {
  fail "flow routes signals up to $signal_top, the limit is $wanted_signal_top"
} else {
  pass "signals routed up to $signal_top"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $wanted_signal_top]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins]} {
  fail "[llength $high_pins] signal pins above $wanted_signal_top: [lrange $high_pins 0 4]"
}

set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set supply_top [expr {max($supply_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
if {$supply_top != [layer_number $wanted_supply_top]} {
  fail "supplies reach routing level $supply_top, the grid should end on $wanted_supply_top"
} else {
  pass "supply grid ends on $wanted_supply_top"
}

# Supply pins
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne $wanted_supply_top} {
    fail "$net_name pins on {$layers}, the supply pins should be $wanted_supply_top straps"
  } else {
    pass "$net_name pins are $wanted_supply_top straps"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$errors} {
  puts "check_floorplan: $errors failures"
  exit 1
}
puts "check_floorplan: all checks pass"
exit 0
