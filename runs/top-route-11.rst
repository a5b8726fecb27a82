..
   ============================================================================
   top-route-11.rst : both levels built again from an empty build folder
   ============================================================================

==============================================
Run top-route-11: Both Levels from Empty Build
==============================================

On a new machine with an empty build folder, commit e63a4c9 was built by
``make -k -j2 TILE_THREADS=8 TOP_THREADS=12 route-top
build/signoff/steps/run-tile``: the tile through its sign-off run, and the
block beside it through its detailed route. The tile's other sign-off
steps then ran beside the block's detailed route (``make -j3
TILE_THREADS=4`` on the three step targets), which changes no stamp.

1. Tile
=======

Every stage of the tile gave the figures of run tile-signoff-07 again, and
its steps passed::

   SIGNOFF PASS box_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS flat_timing box_tile ss: setup WNS +6.6 ps TNS 0.0 ps, hold WNS +6.5 ps TNS 0.0 ps (limit 0 ps)
   PASS clock_tree box_tile ss: core_clk 1658 sinks insertion min 208.5 mean 221.0 max 260.0 ps, skew 51.5 ps (limits 350 ps insertion, 80 ps skew)
   PASS ss: 2346 arcs, 0 outside 10 ps
   PASS tt: 2346 arcs, 0 outside 10 ps
   PASS ff: 2346 arcs, 0 outside 10 ps

The sign-off run took 692 s, checks-tile 222 s, compare-views-tile 158 s
and scan-check-tile 121 s. The tile's detailed route took 2,673 s and its
routed ECO 5,065 s at 8 threads, beside the block's stages at 12 threads.

2. Block to Its Detailed Route
==============================

Every stage up to the route repair gave the figures of run top-route-10
again::

   [INFO FLW-0050] 11_cts setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   [INFO FLW-0050] 12_global_route setup_wns_ps -3.2 setup_tns_ps -5.5 hold_wns_ps 11.6 hold_tns_ps 0.0
   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.5 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The detailed route ended with no marker at its sixth pass::

   Number of violations = 22415 / 2549 / 1324 / 51 / 1 / 1 / 0
   14_detail_route: 10087.33 s, 34537188 kB

Its extracted timing, read at the start of the routed ECO, equals that of
run top-route-10 (setup -29.4 ps, TNS -661.0 ps, hold -30.0 ps with both
corners loaded), while the router's counts at its passes differ from those
of run top-route-10 (14,853 / 1,937 / 1,032 / 43 / 1 / 1 / 0). The route
took twice the 5,027 s of run top-route-10: for its first 90 minutes the
tile's routed ECO ran beside it at 8 threads, 20 threads on 15 cores, and
its first two passes took 55 and 63 minutes.

3. Routed ECO and the Corner Spacing Stage
==========================================

``make -k -j2 TILE_THREADS=8 TOP_THREADS=12 final-top views-top`` at
commit 29e4476 then ran the routed ECO, which gave the figures of run
top-eco-07 again::

   [INFO FLW-0119] ECO setup repair: worst setup 3.6 ps after
   [INFO FLW-0118] ECO routing: session route routed 65 nets, 0 markers
   [INFO FLW-0050] 14_eco setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0

The new stage 15_eco_drc read the second round's database at the same
figures and searched it in router cells four times as wide (2.28 um)::

   [INFO FLW-0050] 15_eco_drc_before setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0
   [INFO FLW-0133] DRC search full_x4: cells 4 times as wide, 4 boxes, 212 markers

=====================  =======  ===================================
Type                   Markers  Layers
=====================  =======  ===================================
Corner Spacing         85       37 M2, 44 M3, 3 M4, 1 M5
Lef58EolKeepOut        94
Metal Spacing          20
Lef58SpacingEndOfLine  9
Min Width              4
=====================  =======  ===================================

The corner spacing count equals that of trial top-drc-01 at the same
width. The other types had not been counted at that width before; whether
they are markers of the checker's own window edges, which the sign-off
routing check leaves out, was not examined. The rounds then ran as follows (distinct
markers over the searches at four, five and six times)::

   DRC search full: 326 distinct markers (Corner Spacing M2: 37, M3: 47, M4: 5, M5: 1, ...)
   DRC routing round1: 6570 free nets, 0 router markers at its last pass
   DRC search round1: 398 distinct markers (Corner Spacing M2: 21, M3: 136, M4: 4, M5: 1, ...)
   DRC routing round2: 9966 free nets, 0 router markers at its last pass
   DRC search round2: 343 distinct markers (Corner Spacing M2: 21, M3: 84, M4: 3, ...)

Each routing round ended with no marker in its own 2.85 um cells
(873 / 869 / 869 / 24 / 1 / 1 / 0 in the first, 37.7 minutes), yet the
searches at other widths found as many corner spacings as before or more.
So the router's view of corner spacing depends on where its cells fall, and
wider cells alone do not let it repair them. The stage was stopped in its
third round and wrote no database. Its search stands as written; its
repair needs another means.
