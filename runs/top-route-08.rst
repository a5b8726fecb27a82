..
   ============================================================================
   top-route-08.rst : the block rebuilt with the gate split and SRAM lead
   ============================================================================

=====================================================
Run top-route-08: The Block with Its Revised Clock Shares
=====================================================

The clock settings of trial top-clock-02 (gate shares within 40 um and down
to 3 registers, SRAM lead 35 ps) were taken into main at commit a51e391,
with the routed ECO's router runs moved into sessions of their own. The
machine had been replaced and its build folder was empty, so ``make -k -j2
TILE_THREADS=8 TOP_THREADS=12 signoff`` built both levels again from
synthesis.

1. Tile
=======

The tile's stages gave the figures of run tile-route-09 again. Its stage
times at 8 threads were::

   13_detail_route: 980.59 s, 10596188 kB
   14_eco: 1848.24 s, 11556340 kB

Its views were written with one corner loaded in each session. The whole
sign-off run of the tile (``signoff run signoff/box_tile.toml -j 8``, 414 s
beside the block's detailed routing) passed with the figures of run
tile-signoff-05 (setup +6.6 ps, hold +6.5 ps, 17.185 mW)::

   SIGNOFF PASS box_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The project's own tile checks passed on the same build. The view arcs lie
within 10 ps of the tile's flat routed timing at every corner::

   worst difference -6.23 ps at ray_out_valid clock_to_output fall
   PASS ss: 2346 arcs, 0 outside 10 ps
   worst difference -8.14 ps at ray_out_valid clock_to_output fall
   PASS ff: 2346 arcs, 0 outside 10 ps
   PASS slvt_share box_tile: 14.1% of cells, 15.2% of cell area (limit 25%), final.odb

2. Block to Its Route Repair
============================

The block went from synthesis to its route repair in 40 minutes (placement
402 s, tree stage 559 s, global routing with its repair 836 s, route
repair 107 s). Every figure of the tree stage, the global routes and the
route repair equals that of trial 2 of run top-clock-02, which ran the same
settings on the scan-stitched database of run top-route-07, so the stages
repeat exactly from synthesis on this machine::

   [INFO FLW-0050] 11_cts setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   [INFO FLW-0050] 12_global_route setup_wns_ps -2.9 setup_tns_ps -23.9 hold_wns_ps 7.4 hold_tns_ps 0.0
   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.3 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0
   11_cts clock_pins 10895 insertion_min_ps 223.2 insertion_mean_ps 533.7 insertion_max_ps 573.9 spread_ps 350.7
   12_global_route clock_pins 10895 insertion_min_ps 231.7 insertion_mean_ps 553.3 insertion_max_ps 592.4 spread_ps 360.8

The clock report counts the tile clock pins and the SRAM pins among its
pins, so its spread is not the skew over the registers. The clock slew
repair of the tree stage cleared every clock pin over 52 ps at SS in three
passes, and no delay stage was placed on ``core_clk``::

   [INFO FLW-0115] clock slew, pass 1: 114 clock pins over 52.0 ps at the slow corner, worst 87.3 ps; 24 of 24 drivers sized up, 0 split
   [INFO FLW-0115] clock slew, pass 3: 0 clock pins over 52.0 ps at the slow corner, worst 0.0 ps; 1 of 8 drivers sized up, 0 split

The hold repairs inserted 9,099 buffers at the tree stage, 1,347 on the
global routes and 29 at the route repair. As in run top-clock-02, the
largest class before the repair is the port capture registers (-73.5 ps at
``u_ray_load_port/u_capture``), whose inputs arrive at the port budget's
earliest time while their clock comes at about 530 ps.

======================  ===================  ===================
Figure                  top-route-07         top-route-08
======================  ===================  ===================
Tree stage, setup/hold  +3.4 / +12.0 ps      +4.3 / +10.0 ps
Route repair            +4.0 / +15.0 ps      +5.3 / +15.0 ps
Latest clock pin (GRT)  613.2 ps             592.4 ps
Hold buffers            1,312 + 489 + 8      9,099 + 1,347 + 29
======================  ===================  ===================

3. Detailed Routing
===================

Detailed routing started from the route repair at 12 threads beside the
tile's sign-off run and the test command. It cleared its markers faster
than in run top-route-07, but one M3 spacing marker stayed from the
fourteenth pass on:

=========  ==========================  ==========================
Pass       top-route-07                top-route-08
=========  ==========================  ==========================
0          24,430 markers, 59.4 min    27,229 markers, 25.4 min
1          2,648 markers, 65.4 min     4,288 markers
2          1,512 markers, 23.8 min     2,724 markers
3          25 markers                  845 markers
13                                     6 markers
last       0 markers after 7 passes    1 marker from pass 14 on
=========  ==========================  ==========================

The log of pass 39 (peak 35.4 GB)::

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M3
   Metal Spacing        1

The run was stopped in pass 43, about two hours and twenty minutes after it started, and
left no routed database. The marker's nets were not read. The routed ECO's release rounds
route the nets that a marker names again, so the marker alone would not
hold the ECO back.

4. Open
=======

The detailed route, the routed ECO, the views, the block's sign-off run and
its own checks were not run to their end on this block. The test command
passed on commit f1b5b56 from a clean clone with an empty HOME (9 passed,
0 failed, 11 minutes at 8 threads, beside the detailed routing).
