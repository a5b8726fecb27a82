# ==============================================================================
# tapcell.tcl : well taps and endcaps
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $tap_halo \
  -halo_width_y   $tap_halo

save_stage
