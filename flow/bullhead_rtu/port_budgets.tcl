# ==============================================================================
# port_budgets.tcl : port budgets measured on the stage's own wires
# ==============================================================================

# The SDC counts every port budget from the register clock pin nearest the
# mean clock arrival, which at_mean_arrival measures when the SDC is read.
# A stage reads it on opening (flow/common/open.tcl), before any wire is
# timed, so the pin was chosen on bare clock wires. On the routed block of
# run top-signoff-03 that put the fill port's launch at 454.3 ps at SS with
# the slow and fast corners loaded and at 479.7 ps with the slow corner
# alone, against 465.4 ps at sign-off. Read again after the SPEF, with both
# corners loaded, the SDC put it at 465.8 ps. Every stage after the tree
# therefore reads the SDC again once its wires are timed. The tree stage
# does so after the tree (flow/backend/cts.tcl), the route repair and the
# routed ECO in their own scripts, and the stages below here.
proc anchor_port_budgets {} {
  read_sdc $::env(SDC_FILE)
  if {[llength $::corner_names]} {
    foreach corner $::corner_names {
      utl::info FLW 96 [format "port budgets: mean clock arrival %.1f ps at the %s corner" \
        [mean_clock_arrival core_clk $corner] $corner]
    }
  } else {
    utl::info FLW 96 [format "port budgets: mean clock arrival %.1f ps" [mean_clock_arrival core_clk]]
  }
}

# Stages whose shared scripts time wires without a hook of this level
if {[info exists ::env(OUTPUT_DB)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  switch [file rootname [file tail $::env(OUTPUT_DB)]] {
    13_global_route {
      set_wire_rc -clock -layer $clock_wire_layer
      estimate_parasitics -placement
      anchor_port_budgets
    }
    16_vt_eco -
    final {
      read_spef_corners $::env(INPUT_SPEF)
      anchor_port_budgets
    }
  }
}
