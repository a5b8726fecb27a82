# ==============================================================================
# scan_stitch.tcl : top scan chains stitched by clock and placement
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_buffer {bterm name master} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set pin   [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
# The tile chains pass through the tiles in the RTL. The top's own flops go
# on chains of their own clock, so that no chain crosses between core_clk and
# ring_clk.
set clock_flops [dict create]
set assigned [dict create]
foreach {clock chains} $scan_groups {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $assigned [$inst getName]]} {
      utl::error FLW 43 "[$inst getName] is clocked by two clocks"
    }
    dict set assigned [$inst getName] $clock
    lappend flops [list $inst {*}[center $inst]]
  }
  if {![llength $flops]} {
    utl::error FLW 40 "no scan flops on $clock"
  }
  dict set clock_flops $clock $flops
}

set unassigned 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $assigned [$inst getName]]} {
    utl::warn FLW 44 "[$inst getName] has no clock and stays off the chains"
    incr unassigned
  }
}
if {$unassigned} {
  utl::error FLW 45 "$unassigned scan flops have no clock"
}

# ------------------------------------------------------------------------------
# Bands and order
# ------------------------------------------------------------------------------
# Each chain takes one horizontal band of equal flop count, south to north,
# and runs through it column by column, north and south in turn.
set core [$block getCoreArea]
set column_width [expr {round($scan_column_width * $dbu)}]
set chains [dict create]
foreach {clock numbers} $scan_groups {
  set flops [lsort -integer -index 2 [dict get $clock_flops $clock]]
  set count [llength $flops]
  set bands [llength $numbers]
  foreach chain $numbers band [lsearch -all $numbers *] {
    set first [expr {$band * $count / $bands}]
    set last  [expr {($band + 1) * $count / $bands - 1}]
    set keyed {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set column [expr {($x - [$core xMin]) / $column_width}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $inst $column $height]
    }
    set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]

    # A chain must not end on a synchronizer's first stage, whose input is
    # asynchronous to the chain's clock in functional mode. It ends on the
    # last flop in its order that is not one, and the first stages that
    # followed that flop move ahead of it.
    set end [llength $ordered]
    while {$end > 0 && [regexp $synchronizer_first_stage [[lindex $ordered $end-1] getName]]} {
      incr end -1
    }
    if {$end == 0} {
      utl::error FLW 140 "scan chain $chain holds only synchronizer first stages"
    }
    set ordered [concat [lrange $ordered 0 $end-2] [lrange $ordered $end end] \
                   [list [lindex $ordered $end-1]]]
    dict set chains $chain $ordered
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set links 0
set length 0
dict for {chain flops} $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set buffer [port_buffer $scan_in scan_in_buffer_$chain $buffer_master]
  set in_net [$scan_in getNet]
  foreach iterm [$in_net getITerms] {
    utl::error FLW 46 "scan_in\[$chain\] already drives [[$iterm getInst] getName]"
  }
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $previous
  set previous_inst $buffer

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set length [expr {$length + abs([lindex [center $inst] 0] - [lindex [center $previous_inst] 0])
                              + abs([lindex [center $inst] 1] - [lindex [center $previous_inst] 1])}]
    incr links

    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block scan_chain_${chain}_$links]
    }
    set previous [$qn getNet]
    set previous_inst $inst
  }

  # Output buffer in place of the RTL's tie cell
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 47 "scan_out\[$chain\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [port_buffer $scan_out scan_out_buffer_$chain $buffer_master]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  utl::info FLW 41 [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\], last %s" \
    $chain [llength $flops] $chain $chain [[lindex $flops end] getName]]
}
utl::info FLW 42 [format "%d links, %.1f um between flop centres" $links [expr {double($length) / $dbu}]]

# ------------------------------------------------------------------------------
# Stage flops of the tile chains
# ------------------------------------------------------------------------------
# Each chain through the tiles ends on a scan flop at its scan_out pin. The
# flop takes the chain's last bit on D and SI alike, so it shifts in shift
# mode and follows tile 7 by one cycle in func mode. Its QN drives the pin
# through a port buffer, as the top's own chains do.
set stage_master [[ord::get_db] findMaster $scan_stage_master]
set core_clock   [[$block findBTerm core_clk] getNet]
set scan_enable  [[[lindex [dict get $chains [lindex [dict get $scan_groups core_clk] 0]] 0] findITerm SE] getNet]
set stages [dict create]
foreach chain $scan_tile_chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  set drivers  {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$out_net getITerms]] != 1} {
    utl::error FLW 112 "scan_out\[$chain\] is not driven by one cell alone"
  }
  set last_net [odb::dbNet_create $block scan_chain_${chain}_last]
  set iterm [lindex [$out_net getITerms] 0]
  $iterm disconnect
  $iterm connect $last_net

  set flop [port_buffer $scan_out scan_out_stage_$chain $stage_master]
  [$flop findITerm D]   connect $last_net
  [$flop findITerm SI]  connect $last_net
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm CLK] connect $core_clock
  set stage_net [odb::dbNet_create $block scan_chain_${chain}_stage]
  [$flop findITerm QN] connect $stage_net

  set buffer [port_buffer $scan_out scan_out_buffer_$chain $buffer_master]
  [$buffer findITerm A] connect $stage_net
  [$buffer findITerm Y] connect $out_net
  dict set stages $chain [$flop getName]
  utl::info FLW 113 [format "chain %d: stage flop %s after %s" \
    $chain [$flop getName] [[lindex $drivers 0] getName]]
}

global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
file mkdir $::env(REPORT_DIR)
set listing [open $::env(REPORT_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  foreach inst $flops {
    puts $listing "$chain [$inst getName]"
  }
}
dict for {chain name} $stages {
  puts $listing "$chain $name"
}
close $listing

save_stage
