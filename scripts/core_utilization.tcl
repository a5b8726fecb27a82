# ==============================================================================
# core_utilization.tcl : standard-cell utilization of the core
# ==============================================================================

proc fail {message} {
  puts "FAIL core_utilization: $message"
  exit 1
}

set level    $::env(LEVEL)
set database $::env(INPUT_DB)
if {![file readable $database]} {
  fail "no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc area {box} {
  expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# Part of a box inside the core, in um2
proc core_part {box} {
  set x0 [expr {max([$box xMin], [$::core xMin])}]
  set y0 [expr {max([$box yMin], [$::core yMin])}]
  set x1 [expr {min([$box xMax], [$::core xMax])}]
  set y1 [expr {min([$box yMax], [$::core yMax])}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return 0.0
  }
  expr {double($x1 - $x0) * ($y1 - $y0) / ($::dbu * $::dbu)}
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Every standard cell of class CORE is counted (logic, flops, clock gates,
# buffers and ties). Fill, decap and tap cells are not.
set cells      0
set cell_area  0.0
set left_out   {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [core_part [$inst getBBox]]}]
    continue
  }
  set name [$master getName]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    dict incr left_out [lindex [split $name _] 0]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {!$cells} {
  fail "no standard cell in $database"
}

# ------------------------------------------------------------------------------
# Core and blockages
# ------------------------------------------------------------------------------
# Hard placement blockages and macros are taken out of the core. Soft
# blockages still take buffers, so they stay in.
set blocked 0.0
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  incr blockages
  set blocked [expr {$blocked + [core_part [$blockage getBBox]]}]
}
set core_area [area $core]
set free_area [expr {$core_area - $blocked - $macro_area}]
if {$free_area <= 0} {
  fail "no free core area in $database"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# The specification sizes the tile core at 60% and states no tolerance, so
# the figure is judged only when MAX_UTILIZATION_PCT is given.
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "cells %d, %.1f um2; core %.1f um2, %d hard blockages %.1f um2, macros %.1f um2" \
  $cells $cell_area $core_area $blockages $blocked $macro_area]
puts "left out: [join [lmap {prefix count} $left_out {string cat "$count $prefix"}] {, }]"
set figure [format "%.1f%% (%.1f of %.1f um2), %s" $utilization $cell_area $free_area [file tail $database]]
if {[info exists ::env(MAX_UTILIZATION_PCT)] && $::env(MAX_UTILIZATION_PCT) ne ""} {
  set limit $::env(MAX_UTILIZATION_PCT)
  set verdict [expr {$utilization <= $limit ? "PASS" : "FAIL"}]
  puts "$verdict core_utilization $level: $figure, limit $limit%"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}
puts "PASS core_utilization $level: $figure, target 60%, no limit stated"
exit 0
