# ==============================================================================
# backend_settings.tcl : box_tile settings from scan stitching to views
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------
set scan_chains         4
set scan_column_width   5.4
set scan_port_buffer    BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sink_cluster  20
set clock_sink_radius   25
set clock_delay_buffer  BUFx2_ASAP7_75t_R
set setup_margin        5
set hold_margin         15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_signal_layers M2-M5
set route_clock_layers  M4-M5
set route_adjustments   {M2 0.40 M3 0.25 M4 0.25 M5 0.25}
set route_end_iteration 64
set route_slew_margin   15
set route_cap_margin    10
set fill_cells          {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fill_flavours       {L R SL}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
set eco_slew_margin     10
set eco_cap_margin      10
set eco_hold_margin     5

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set view_rc_rules       $::env(PLATFORM_DIR)/rcx_patterns.rules
