# ==============================================================================
# vt_recovery.tcl : SLVT to LVT swaps on paths with slack
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

proc slvt_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc logic_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count
    }
  }
  return $count
}

# Worst setup slack (ps) over an instance's output pins
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin]} {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
  }
  return $worst
}

proc worst_slack {} {
  estimate_parasitics -placement
  sta::time_sta_ui [sta::worst_slack_cmd max]
}

# replace_cell keeps the timer in step, which a bare odb master swap does not.
proc swap_cell {inst master_name} {
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$master_name]
}

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# SLVT is capped for leakage. Cells are moved to the LVT twin of the same
# footprint, those with the most slack first, and a batch that would take the
# worst slack below the floor (or below its start, if that is lower) is taken
# back.
set cells      [logic_cell_count]
set start_wns  [worst_slack]
set floor_wns  [expr {min($start_wns, $slvt_slack_floor)}]
set start_slvt [llength [slvt_cells]]
utl::info FLW 30 [format "SLVT %d of %d cells (%.1f%%), worst slack %.1f ps" \
  $start_slvt $cells [expr {100.0 * $start_slvt / $cells}] $start_wns]

foreach threshold $slvt_recovery_steps {
  if {[llength [slvt_cells]] <= $slvt_share_target * $cells} break

  set batch {}
  foreach inst [slvt_cells] {
    if {[output_slack $inst] > $threshold} {
      set original [[$inst getMaster] getName]
      lappend batch $inst $original
    }
  }
  foreach {inst original} $batch {
    swap_cell $inst [regsub {_SL$} $original _L]
  }

  set wns [worst_slack]
  if {$wns < $floor_wns - 0.5} {
    foreach {inst original} $batch {
      swap_cell $inst $original
    }
    utl::info FLW 31 [format "slack above %s ps: %d swaps taken back, worst slack would be %.1f ps" \
      $threshold [expr {[llength $batch] / 2}] $wns]
    break
  }
  utl::info FLW 32 [format "slack above %s ps: %d swaps, worst slack %.1f ps" \
    $threshold [expr {[llength $batch] / 2}] $wns]
}

set end_slvt [llength [slvt_cells]]
utl::info FLW 33 [format "SLVT %d of %d cells (%.1f%%), worst slack %.1f ps" \
  $end_slvt $cells [expr {100.0 * $end_slvt / $cells}] [worst_slack]]

save_stage
