# ==============================================================================
# settings.tcl : bullhead_rtu settings by flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_margin        2.16
set pin_length         0.24
set south_layer        M5
set side_layer         M6
set macro_halo         2.16
set sram_pin_channel   10.0
set port_strip         10.8
set logic_channel      40.0
set band_utilization   0.60
set bus_track_share    0.5
set band_modules       {u_transform u_transform_input u_request_queue u_hold u_result_buffer
                        u_arbiter u_core_reset u_register_ring u_events}
set port_strip_modules {u_node_fill_port u_ray_load_port}
set channel_modules    {u_child_line u_slot_line g_tile}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set tap_halo           2.16

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set rail_width         0.018
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.4
set m7_width           0.544
set m7_spacing         0.32
set m7_pitch           10.8
set upper_width        1.6
set upper_spacing      1.0
set upper_pitch        5.4
set sram_strap_pitch   5.4
set sram_m7_pitch      10.8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.62
set routing_adjustment 0.25

# ------------------------------------------------------------------------------
# Vt recovery
# ------------------------------------------------------------------------------
set slvt_share_target  0.20
set slvt_slack_floor   10
set slvt_recovery_steps {300 200 150 100 75 50 35}

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
set image_width        1600
set image_groups       {u_transform* u_child_line* {g_tile\[*\].u_sorter_stage*} u_read_register*
                        u_result_buffer* u_node_fill_port* u_register_ring*}
