# ==============================================================================
# global_route.tcl : global routing and timing repair on its wires
# ==============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# Signals and supplies of the tile stay on M5 and below. The router stops on
# any overflow, and the congestion report then shows where.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $::env(REPORT_DIR)
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $::env(REPORT_DIR)/12_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_stage 12_global_route_unrepaired

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Buffers on long wires over the tiles stand far from the nearest row.
if {[info exists route_max_displacement]} {
  detailed_placement -max_displacement $route_max_displacement
} else {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/12_congestion_repair.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF states no antenna rules and the kit has no diode,
# so the check is run and nothing is repaired.
check_antennas

estimate_parasitics -global_routing
report_clock_arrivals 12_global_route
report_design_area
report_stage 12_global_route

save_stage
