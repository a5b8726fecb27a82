# ==============================================================================
# final.tcl : final database, DEF, netlist and routed timing
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

# Database and DEF are written ahead of extraction, which drops the router's
# patches.
set final [file rootname $::env(OUTPUT_DB)]
save_stage
write_def $final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $view_rc_rules
write_spef $final.spef
read_spef $final.spef

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals 14_final
report_stage 14_final
report_design_area
