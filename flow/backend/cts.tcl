# ==============================================================================
# cts.tcl : clock tree and post-tree timing repair
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_radius \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC measures
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals 11_cts_tree
report_stage 11_cts_tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_arrivals 11_cts
report_design_area
report_stage 11_cts

save_stage
