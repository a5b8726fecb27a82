# ==============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

remove_buffers
buffer_ports

global_placement \
  -timing_driven \
  -routability_driven \
  -density $place_density \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
