# ==============================================================================
# eco.tcl : slew and hold repair on the routed database
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
# The routed stage wrote its SPEF in a session of its own, because extraction
# drops the router's patches from the database. The kit has one set of
# extraction rules, so every corner reads the same file. A block without
# module hierarchy first gets escaped dividers in its names, and reads the
# SPEF of its routed stage with the same escapes (flat_names.tcl); the SPEF
# written below then carries the escaped names.
source $::env(FLOW_DIR)/backend/flat_names.tcl
if {[escape_flat_names $block]} {
  set input_spef [escaped_spef $::env(INPUT_SPEF) [file rootname $::env(OUTPUT_DB)]_input.spef]
  read_spef_corners $input_spef
  file delete $input_spef
} else {
  read_spef_corners $::env(INPUT_SPEF)
}
check_annotation
report_stage 14_eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# A level may repair by swaps that keep every footprint (repair_eco in its
# eco_repair.tcl), and its routes then stay as they are. Otherwise buffers
# are inserted and the changed nets routed again (eco_buffers.tcl).
set eco_repair $::env(FLOW_DIR)/$::env(LEVEL)/eco_repair.tcl
if {[file exists $eco_repair]} {
  source $eco_repair
  repair_eco
} else {
  source $::env(FLOW_DIR)/backend/eco_buffers.tcl
}

save_stage

# Timing of the repaired routes, after the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $view_rc_rules
set spef [file rootname $::env(OUTPUT_DB)].spef
write_spef $spef
read_spef_corners $spef
check_annotation
report_clock_arrivals 14_eco
report_design_area
report_stage 14_eco
