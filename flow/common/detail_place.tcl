# ==============================================================================
# detail_place.tcl : legal placement
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

save_stage
