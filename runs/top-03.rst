..
   ============================================================================
   top-03.rst : block placement with the port strip
   ============================================================================

=================================================
Run top-03: Block Placement with the Port Strip
=================================================

The floorplan of this run stands the memory column on a 6.48 um port strip,
spreads the 598 node fill and ray load pins under the column and leaves the
SRAM pin channels open, as decided in top-02. The outline is 540.11 x
210.87 um. The run reached detailed placement and its report, with 8
threads, in about 24 minutes for both levels from the RTL change.

The report stage gave::

   setup_wns_ps      -212.7
   setup_tns_ps      -17203.4
   internal_wns_ps   -189.6
   hold_wns_ps       10.3
   logic_cells       58810
   slvt_share_pct    19.8
   grid_faults       none

The failing endpoints, grouped by the module of the endpoint, were::

    1 node_fill_ready   -212.7  from u_core_reset/u_sync/q
   44 u_node_buffer     -189.6  from u_core_reset/u_sync/q
  136 u_transform       -156.3  from .../u_difference/stage1_near_total[25]
   28 u_read_register   -145.1  from u_node_buffer/read_bank
    1 request_ready     -136.3  from u_core_reset/u_sync/q
   ... u_events -120.0, u_child_line -88.8, u_register_ring -66.5 (all from
       the synchronized core reset)

The node fill port paths (-304 ps in top-02) and the macro read paths
(-234 ps) no longer fail. What remains is in the RTL's structure: one flop
holds the synchronized core reset for the whole top, one flop selects the
bank for 512 read bits across both macro rows, and the second stage of the
FP32 difference is 156 ps too deep. These were reported to the RTL owners
with their paths and delays.

The figures of the three block runs are listed below.

=========  ==================  ============  ============  ==========
Run        Stage reached       WNS           TNS           Hold
=========  ==================  ============  ============  ==========
top-01     global placement    -385 ps       -1,236 ns     not timed
top-02     detailed placement  -299 ps       not timed     not timed
top-03     detailed placement  -212.7 ps     -17.2 ns      10.3 ps
=========  ==================  ============  ============  ==========

Global routing for the congestion figure ran 5 rip-up rounds and ended with
6,810 overflowing edges, 5,903 of them on M5 and 901 on M7. The routing
heat map (``top-03_routing.png``) puts the demand in the SRAM pin channels,
in the west bus strip and in the logic channel. The placement picture
(``top-03_placed.png``) shows the transform spread along the west bus strip,
over the memory column and into the west end of the band, rather than across
the band as the plan draws it, because its inputs are the macros' pins and
its outputs enter tile 0 from the west.

Not checked: routing to the end, the clock tree, hold repair, the fast
corner and IR drop. The tiles are timed through their views written from
their placed database with ideal clocks, so the block's figures are
estimates until the tile is routed.
