# ==============================================================================
# detail_route.tcl : filler cells and detailed routing
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl

# Fill goes in ahead of the router, so that it routes around the decap
# shapes rather than under them. A row's implant takes fill of its own
# flavour, so every flavour is offered.
set fill_masters {}
foreach flavour $fill_flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

file mkdir $::env(REPORT_DIR)
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $::env(REPORT_DIR)/13_route_drc.rpt \
  -verbose 1

check_antennas

save_stage

# The SPEF is written after the database, because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $view_rc_rules
write_spef [file rootname $::env(OUTPUT_DB)].spef
