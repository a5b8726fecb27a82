# ==============================================================================
# repair_design.tcl : slew, capacitance and fanout repair
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

estimate_parasitics -placement
repair_design
report_design_area

save_stage
