# ==============================================================================
# slvt_share.tcl : share of SLVT standard cells
# ==============================================================================

proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

set level    $::env(LEVEL)
set database $::env(INPUT_DB)
set cap_pct  25.0
if {![file readable $database]} {
  fail "no database $database"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Fill, decap, tap and endcap cells carry no logic and are left out. Macros
# and hardened tiles are counted at their own level.
set cells     0
set area      0.0
set slvt      0
set slvt_area 0.0
set flavours  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    fail "master $name has no ASAP7 threshold suffix"
  }
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {!$cells} {
  fail "no standard cell in $database"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set count_pct [expr {100.0 * $slvt / $cells}]
set area_pct  [expr {100.0 * $slvt_area / $area}]
puts [format "cells: %d (R %d, L %d, SL %d), area %.1f um2, SLVT area %.1f um2" $cells \
  [expr {[dict exists $flavours R] ? [dict get $flavours R] : 0}] \
  [expr {[dict exists $flavours L] ? [dict get $flavours L] : 0}] $slvt $area $slvt_area]
set verdict [expr {$count_pct <= $cap_pct && $area_pct <= $cap_pct ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %s: %.1f%% of cells, %.1f%% of cell area (limit %.0f%%), %s" \
  $verdict $level $count_pct $area_pct $cap_pct [file tail $database]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
