..
   ============================================================================
   top-route-12.rst : supply check and chain ends, both levels built again
   ============================================================================

=====================================================
Run top-route-12: Supply Check, Chain Ends, New Build
=====================================================

Commit da9cf4f changed the flow in two places. The placement report
(``flow/common/report_placed.tcl``), which ``make place-tile`` and ``make
ci`` run, now stops with FLW-0141 once it has written its summary when
``check_power_grid`` fails on VDD or VSS; before, it only listed the net in
the summary and ended with exit status 0. The block's scan stitching
(``flow/bullhead_rtu/scan_stitch.tcl``) now ends each chain on the last flop
in its order that is not a synchronizer's first stage, moving the first
stages that followed it ahead of it in one pass, and stops with FLW-0140
when a chain holds no other flop; before, a loop moved the last flop one
place earlier while it matched, and two such flops at the end swapped for
ever. The same commit makes the tree stage's delay-chain walk
(``flow/backend/cts.tcl``) and the block's clock-group walk
(``flow/bullhead_rtu/clock_hooks.tcl``) stop on a path that closes on
itself, where they would have looped. The flow's other loops and every
``catch`` in ``flow/`` and ``scripts/`` were read. Each ``catch`` around a
check ends in an error. Two catch a router run and go on by design: the
shared ECO (``flow/backend/eco_buffers.tcl``) routes every signal net again
when the router stops on a pin without access, and the block's routed ECO
(``flow/bullhead_rtu/eco_route.tcl``) keeps the wiring of the round before
when a release round's child session stops; the markers left in either case
are counted by the stage and by the sign-off routing check.

The build folder was empty on this machine, so commit a358c6d (da9cf4f and
a change of documents only) was built by ``make -k -j2 TILE_THREADS=8
TOP_THREADS=12 route-top build/signoff/steps/run-tile``.

1. Supply Check on a Placed Database
====================================

The tile's ``9_detail_place.odb`` of this build was copied twice. In one
copy, the 34 via shapes of VDD over the first row's VDD rail (M2, y = 1.341
to 1.359 um) were removed, which leaves that row's M1 and M2 rails joined to
no strap. ``report_placed.tcl`` was run on each copy with the stage's own
environment:

=========  ===========  ===================================================
Database   Exit status  Summary and messages
=========  ===========  ===================================================
intact     0            ``grid_faults none``; the other figures equal run
                        tile-07 (setup +34.0 ps, 29,851 cells, 59.5%)
one row    1            ``grid_faults VDD``; PSM-0038 unconnected shapes on
cut off                 VDD at y = 1.341 um on M1, M2 and M3; then
                        ``[ERROR FLW-0141] supply nets failing
                        check_power_grid: VDD``
=========  ===========  ===================================================

The block's placement report of this build also passes the check
(``grid_faults none``, 517 s at 4 threads).

2. Chain Ends
=============

The mended statements, run in ``tclsh`` on plain names, give::

   in:  a b u_register_ring.u_blocked_synchronizer.stage1 u_register_ring.u_acknowledge_synchronizer.stage1
   old: still swapping after 1000 passes
   new: a u_register_ring.u_blocked_synchronizer.stage1 u_register_ring.u_acknowledge_synchronizer.stage1 b
   in:  a b u_x_synchronizer.stage1      old and new: a u_x_synchronizer.stage1 b
   in:  a u_x_synchronizer.stage1 b u_y_synchronizer.stage1
                                         old and new: a u_x_synchronizer.stage1 u_y_synchronizer.stage1 b
   in:  u_a_synchronizer.stage1 u_b_synchronizer.stage1
                                         new: stops (chain holds only first stages)

On the block, the stitching script of the commit before da9cf4f was run on
this build's ``10_tile_views.odb`` with the stage's libraries, beside the
stage itself. Both wrote the same chain list (10,880 lines) and
byte-identical databases (SHA-256 79f5bed1... for both
``11_scan_stitch.odb``). The stitched chains therefore come out exactly as
before; chain 8, which holds the ring-side first stages, ends on
``u_register_ring/u_stage/out_data[46]``.

3. Continuous Integration
=========================

``.ci/run`` from a clean clone of commit a358c6d with an empty HOME, beside
this build: 9 passed, 0 failed (model 25 s, tile unit 53 s, ring unit 32 s,
tile placement 525 s, floorplan check 27 s, early tile sign-off 74 s,
function sign-off 967 s, top synthesis 369 s, early top sign-off 137 s).

4. Tile
=======

Every stage of the tile gave the figures of run tile-signoff-07 again (the
routed ECO ends at setup +8.4 ps and hold +5.0 ps with both corners loaded),
and its sign-off run and steps passed::

   SIGNOFF PASS box_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS flat_timing box_tile ss: setup WNS +6.6 ps TNS 0.0 ps, hold WNS +6.5 ps TNS 0.0 ps (limit 0 ps)
   PASS clock_tree box_tile ss: core_clk 1658 sinks insertion min 208.5 mean 221.0 max 260.0 ps, skew 51.5 ps (limits 350 ps insertion, 80 ps skew)
   PASS ss: 2346 arcs, 0 outside 10 ps
   PASS tt: 2346 arcs, 0 outside 10 ps
   PASS ff: 2346 arcs, 0 outside 10 ps

The sign-off command read IR drop 0.38% and 17.18 mW, as in run
tile-signoff-07. The sign-off run took 903 s at 8 threads beside the
block's detailed route; checks-tile took 147 s, compare-views-tile 105 s and
scan-check-tile 71 s (``make -j3 TILE_THREADS=4`` on the three step
targets, which changes no stamp).

5. Block
========

From its stitched database on, every stage of the block gave the figures of
runs top-route-10 and top-route-11 again::

   [INFO FLW-0050] 11_cts setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   [INFO FLW-0050] 12_global_route setup_wns_ps -3.2 setup_tns_ps -5.5 hold_wns_ps 11.6 hold_tns_ps 0.0
   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.5 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The detailed route ended with no marker at its sixth pass, with the counts
of run top-route-11 at every pass::

   Number of violations = 22415 / 2549 / 1324 / 51 / 1 / 1 / 0
   14_detail_route: 9842.90 s, 34692708 kB

Its extracted timing at the start of the routed ECO equals that of runs
top-route-10 and top-route-11 (setup -29.4 ps, TNS -661.0 ps, hold -30.0 ps
with both corners loaded). For its first 75 minutes the tile's routed ECO,
and then the tile's sign-off run and steps, ran beside it.

The routed ECO gave the figures of run top-eco-07 again in both rounds
(``make -k -j2 TILE_THREADS=8 TOP_THREADS=12 final-top views-top``)::

   [INFO FLW-0118] ECO routing: session route routed 500 nets, 5 markers
   [INFO FLW-0118] ECO routing: session release1 routed 504 nets, 0 markers
   [INFO FLW-0050] 14_eco setup_wns_ps -3.9 setup_tns_ps -4.4 hold_wns_ps -12.8 hold_tns_ps -24.4
   [INFO FLW-0118] ECO routing: session route routed 65 nets, 0 markers
   [INFO FLW-0050] 14_eco setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0

The stages took 3,635 s (first round), 1,154 s (second round), 339 s
(threshold ECO) and 219 s (final database) at 12 threads.

6. Block Sign-off and Steps
===========================

The block's sign-off run and steps (``make -k -j3 TILE_THREADS=4
TOP_THREADS=12`` on the four step targets) gave the result of run
top-eco-07 again::

   SIGNOFF OPEN bullhead_rtu (not signed off): 27 passed; open: routing, drc, record; not applicable: frozen, antenna, rebuilt, faults
   OPEN  routing      5 of 9 items passed   (corner spacing 33 on M2, 39 on M3, 2 on M4, 1 on M5)
   OPEN  drc          3 of 5 items passed   (23 M2.S.6, 22 M3.S.6)
   OPEN  record       13 of 24 items passed (runs/signoff.csv holds the block before the revision)
   FAIL flat_timing bullhead_rtu ss: setup WNS -0.4 ps TNS -0.4 ps, hold WNS +27.6 ps TNS 0.0 ps (limit 0 ps)
   PASS flat_timing bullhead_rtu ff: setup WNS +189.5 ps TNS 0.0 ps, hold WNS +0.7 ps TNS 0.0 ps (limit 0 ps)
   PASS clock_tree bullhead_rtu ss: core_clk 23672 sinks insertion min 492.8 mean 531.2 max 580.7 ps, skew 87.9 ps; ring_clk 479 sinks insertion min 212.2 mean 237.5 max 254.7 ps, skew 42.6 ps (limits 595 ps insertion, 100 ps skew)
   FAIL ss: 3306 arcs, 15 outside 10 ps
   FAIL tt: 3306 arcs, 9 outside 10 ps
   FAIL ff: 3306 arcs, 2 outside 10 ps

Power read 251.27 mW and setup +7.6 ps, as in run top-eco-07; the crossings
check, which holds the select copy's reason of commit a358c6d, passed 10 of
10. The scan shift of all nine chains passed. The open items are those of
``signoff/pending``, unchanged. The run took 3,850 s, checks-top 3,128 s,
scan-check-top 3,701 s and compare-views-top 893 s, side by side. The
corner spacing stage (design review P19) was not run in this build.
