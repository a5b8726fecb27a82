# ==============================================================================
# eco_repair.tcl : the block's routed ECO on its extracted wires
# ==============================================================================

# Sourced by flow/backend/eco.tcl once the routed SPEF is read. The port
# budgets are measured again on that SPEF first (port_budgets.tcl), so that
# the hold repair sees the port paths as sign-off does. Slew, capacitance,
# fanout and hold are then repaired with buffers and sizing by the shared
# flow/backend/eco_buffers.tcl, which routes the changed nets through this
# level's eco_route.tcl. It is sourced at the session's top level, where it
# finds the stage's variables.
proc repair_eco {} {
  anchor_port_budgets
  report_stage 14_eco_ports
  uplevel #0 [list source $::env(FLOW_DIR)/backend/eco_buffers.tcl]
}
