# ==============================================================================
# eco_repair.tcl : the block's routed ECO in rounds on extracted wires
# ==============================================================================

# Sourced by flow/backend/eco.tcl once the routed SPEF is read. Slew,
# capacitance, fanout and hold are repaired with buffers and sizing by the
# shared flow/backend/eco_buffers.tcl, which routes the changed nets through
# this level's eco_route.tcl. The resizer judges every net that it creates
# on wire-load estimates, and in one pass its buffers missed on the wires
# they got (run top-eco-01: a BUFx2 left with 173 um of M2 and M3, and a
# slew buffer in front of a scan hop that made an SRAM input 19.1 ps short
# of hold at FF). The repair can therefore run in rounds (eco_rounds). Each
# round after the first reads the extraction of the previous round's routes,
# so that a buffer placed on an estimate is judged again on its real wire,
# and hold is repaired again behind every slew buffer.

source $::env(FLOW_DIR)/bullhead_rtu/eco_route.tcl

# ------------------------------------------------------------------------------
# Misses on the present parasitics
# ------------------------------------------------------------------------------
proc eco_misses {} {
  return [list \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ------------------------------------------------------------------------------
# Extraction of a round's routes
# ------------------------------------------------------------------------------
# Extraction drops the router's patches from the database in memory, so each
# round is extracted from a copy in a session of its own, and its SPEF is
# read back here.
proc extract_round {round} {
  set base [file rootname $::env(OUTPUT_DB)]_round$round
  write_db $base.odb

  set script [open $base.extract.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::view_rc_rules"
  puts $script "write_spef $base.spef"
  close $script
  exec openroad -threads [ord::thread_count] -no_init -no_splash -exit $base.extract.tcl \
    > $base.extract.log 2>@1
  file delete $base.odb $base.extract.tcl

  read_spef_corners $base.spef
  check_annotation

  # The buffer repair left the resizer on placement estimates, which would
  # replace the SPEF at the next repair. Routed parasitics are kept as read.
  est::set_parasitics_src detailed_routing
  anchor_port_budgets
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
proc repair_eco {} {
  anchor_port_budgets
  report_stage 14_eco_ports

  set block [ord::get_db_block]
  for {set round 1} {$round <= $::eco_rounds} {incr round} {
    lassign [eco_misses] slew capacitance fanout hold
    set markers [llength [marker_nets]]
    utl::info FLW 86 [format "ECO round %d: %d slew, %d capacitance, %d fanout misses, hold %.1f ps, %d nets on markers" \
      $round $slew $capacitance $fanout $hold $markers]
    if {$slew + $capacitance + $fanout == 0 && $hold >= 0 && $markers == 0} {
      break
    }

    # Fill as routed, for eco_route.tcl
    set ::eco_routed_fill {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller]} {
        lappend ::eco_routed_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }

    uplevel #0 [list source $::env(FLOW_DIR)/backend/eco_buffers.tcl]

    # The stage itself extracts the last round
    if {$round < $::eco_rounds} {
      extract_round $round
      report_stage 14_eco_round$round
    }
  }
}
