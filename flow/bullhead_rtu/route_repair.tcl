# ==============================================================================
# route_repair.tcl : a second timing repair on the legalized global routes
# ==============================================================================

# The global route stage repairs timing on its routes and then legalizes the
# new buffers, which on this block may move them far (route_max_displacement),
# and routes the changed nets again. In runs top-route-03 and top-route-04
# the repair closed at +5 ps of setup on its own view, and the stage's report
# after legalization and the incremental route read -24.0 ps, about what the
# routed block then gave (-22.2 ps in run top-route-03). This stage repairs
# once more from the legalized placement and its complete routes: on the
# global-routed database of run top-route-04 it reached +5.4 ps of setup and
# +15.0 ps of hold with 13 cells resized.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
anchor_port_budgets
report_stage 13_route_repair_before

file mkdir $::env(REPORT_DIR)
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $route_max_displacement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/13_congestion_route_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_arrivals 13_route_repair
report_design_area
report_stage 13_route_repair

save_stage
