# ==============================================================================
# views.tcl : abstract LEF and one corner's timing model
# ==============================================================================

# The clock port keeps no driving cell and the outputs no load, because
# write_timing_model counts the first into every arc and anchors its load
# tables at the pin, so that a parent's own load would count twice.
set ::clock_tree_built 1
set ::tile_views 1
source $::env(FLOW_DIR)/common/open.tcl
set_load 0 [all_outputs]
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

# The early views of a global-routed database have no extraction yet, and
# time its wires by the placement estimate instead.
if {$::env(INPUT_SPEF) ne ""} {
  read_spef $::env(INPUT_SPEF)
} else {
  estimate_parasitics -placement
}

report_clock_arrivals views_$::env(CORNER_NAME)
report_stage views_$::env(CORNER_NAME)

write_timing_model -library_name $::env(LEVEL)_$::env(CORNER_NAME) $::env(OUTPUT_LIB)

# The abstract does not depend on the corner.
if {$::env(CORNER_NAME) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
