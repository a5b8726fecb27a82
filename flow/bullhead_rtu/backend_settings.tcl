# ==============================================================================
# backend_settings.tcl : bullhead_rtu settings from scan stitching to views
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------
set scan_groups         {core_clk {4 5 6 7} ring_clk {8}}
set scan_column_width   10.8
set scan_port_buffer    BUFx4_ASAP7_75t_R
set synchronizer_first_stage {synchronizer.*stage1|u_core_reset.*stage1}
# The chains through the tiles leave tile 7 at the west end of the north row,
# about 400 um from their scan_out pins on the east edge. Each gets one scan
# flop at its pin, clocked by core_clk, so that the wire lies between two
# flops of the chain (run top-route-06: tile 7 to scan_out missed setup by
# 74.0 ps in func mode).
set scan_tile_chains    {0 1 2 3}
set scan_stage_master   SDFHx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_wire_layer    M5
set clock_root_buffer   BUFx12_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_sink_cluster  30
set clock_sink_radius   40
set clock_early_masters {fakeram7_256x256 fakeram_256x128}
set clock_early_pin     clk
set clock_early_gate_master ICGx4_ASAP7_75t_SL
set clock_gate_registers 64
set clock_gate_span     40
set clock_gate_least    3
set clock_block_masters {box_tile}
set clock_block_pin     core_clk
set clock_branch_buffer BUFx12_ASAP7_75t_SL
set clock_branch_step   100
set clock_slew_limit    52
set clock_gate_slew_limit 35
set clock_slew_buffers  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_slew_gates    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set clock_group_registers 800
set clock_group_span    130
set clock_branch_taps   2
set clock_tap_buffers   6
set clock_stage_delay   {22.3 0.175 0.00085}
set clock_branch_tolerance 5
set clock_tree_delay    {78 27}
set clock_level_delay   {gated 88 sparse 18 free 0 sram 79}
set clock_sram_lead     35
set setup_margin        5
set hold_margin         15

# The resizer's gate cloning copied a clock gate after the tree onto a net
# that no part of the tree drives, and its three registers lost their clock
# (run top-route-06). Holding the gates as don't-touch instead stops the
# repair at global routing (RSZ-3006 on a gate's enable net). Every repair
# of the block's backend therefore skips gate cloning.
#
# Hold repair may also use the kit's delay cells, which the stages' don't-use
# list bars with every *xp* cell. With buffers alone, 7,329 of the block's
# 14,294 hold cells stood within 40 um of the south edge, at the pins of the
# 598 fill and ray-load inputs, and 34 router markers stayed there after the
# routed ECO (runs top-route-09, top-eco-05). With the delay cells, the tree
# stage inserted 5,312 hold cells instead of 9,099 and global routing 233
# instead of 1,347, for the same slack (trial top-hold-01).
set ::hold_delay_cells  {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

if {![llength [info commands ::repair_timing_cloning]]} {
  rename ::repair_timing ::repair_timing_cloning
  proc ::repair_timing {args} {
    if {"-hold" ni $args} {
      ::repair_timing_cloning {*}$args -skip_gate_cloning
      return
    }
    set delay_cells [get_lib_cells [lmap cell $::hold_delay_cells {string cat */ $cell}]]
    unset_dont_use $delay_cells
    ::repair_timing_cloning {*}$args -skip_gate_cloning
    set_dont_use $delay_cells
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_signal_layers M2-M7
set route_clock_layers  M4-M7
# M5 to M7 carry the core straps at 5.4, 5.4 and 10.8 um, which the router
# already sees as blockages, and no cell pins. With a further quarter of
# their tracks held back, global routing's incremental pass after the repair
# stopped on congestion in the memory column (GRT-0116, run top-route-07).
set route_adjustments   {M2 0.40 M3 0.25 M4 0.25 M5 0.10 M6 0.10 M7 0.10}
# Run top-route-08 had one M3 spacing marker left from pass 14 to pass 43
# (about 1.3 min a pass at 12 threads) without any change, so passes past
# 24 buy nothing; a marker left over goes to the routed ECO, whose release
# rounds free the marker's nets and route them again.
set route_end_iteration 24
set route_slew_margin   15
set route_cap_margin    10
set route_max_displacement {1000 400}
set fill_cells          {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set fill_flavours       {L R SL}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
set eco_slew_margin     10
set eco_cap_margin      10
set eco_hold_margin     5
# A second repair in one session stops on EST-0104 once the first round's
# SPEF is read (run top-eco-02), so the stage repairs once.
set eco_rounds          1
set eco_route_end_iteration 6
set eco_release_iterations 8

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
set view_rc_rules       $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/bullhead_rtu/port_budgets.tcl
