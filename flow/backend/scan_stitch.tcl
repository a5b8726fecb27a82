# ==============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New buffer for a port, placed inside the core next to its pin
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
# Scan flops
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
if {![llength $flops]} {
  utl::error FLW 40 "no scan flops to stitch"
}

# ------------------------------------------------------------------------------
# Bands and order
# ------------------------------------------------------------------------------
# Each chain takes one horizontal band of equal flop count, south to north.
# Inside a band the flops run west to east in columns, north and south in
# turn, so that each link is about one column wide.
set core  [$block getCoreArea]
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set column_width [expr {round($scan_column_width * $dbu)}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $height]
  }
  lappend chains [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set links 0
set length 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer
  set buffer [port_buffer $scan_in scan_in_buffer_$chain $buffer_master]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $previous
  set previous_inst $buffer

  foreach inst [lindex $chains $chain] {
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
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [port_buffer $scan_out scan_out_buffer_$chain $buffer_master]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  utl::info FLW 41 [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" \
    $chain [llength [lindex $chains $chain]] $chain $chain]
}
utl::info FLW 42 [format "%d links, %.1f um between flop centres" $links [expr {double($length) / $dbu}]]

global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
file mkdir $::env(REPORT_DIR)
set listing [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst [lindex $chains $chain] {
    puts $listing "$chain [$inst getName]"
  }
}
close $listing

save_stage
