# ==============================================================================
# eco_repair.tcl : the block's routed ECO on its extracted wires
# ==============================================================================

# Sourced by flow/backend/eco.tcl once the routed SPEF is read. The port
# budgets are measured again on that SPEF first (port_budgets.tcl), so that
# the hold repair sees the port paths as sign-off does. Slew, capacitance,
# fanout and hold are then repaired with buffers and sizing by the shared
# flow/backend/eco_buffers.tcl, which routes the changed nets through this
# level's eco_route.tcl. It is sourced at the session's top level, where it
# finds the stage's variables. The fill is noted first, so that the
# router's hook can put back the block's own fill.
proc repair_eco {} {
  anchor_port_budgets
  report_stage 14_eco_ports

  # Fill as routed, for eco_route.tcl
  set ::eco_routed_fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      lappend ::eco_routed_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }

  uplevel #0 [list source $::env(FLOW_DIR)/backend/eco_buffers.tcl]
}
