# ==============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $view_rc_rules

report_clock_arrivals views_$::env(CORNER_NAME)
report_stage views_$::env(CORNER_NAME)

write_timing_model -library_name box_tile_$::env(CORNER_NAME) $::env(OUTPUT_LIB)

# The abstract does not depend on the corner.
if {$::env(CORNER_NAME) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
