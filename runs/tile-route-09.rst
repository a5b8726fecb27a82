..
   ============================================================================
   tile-route-09.rst : box_tile with the edge-to-edge strap grid
   ============================================================================

===============================================
Run tile-route-09: Tile With Edge-to-Edge Straps
===============================================

The tile was built again from synthesis, because its M5 straps now run
from the west edge of the core to its east edge (``flow/box_tile/pdn.tcl``,
doc/floorplan.rst section 2.3): eleven pairs every 7.824 um, the first on
the core's west edge and the last ending on its east edge. Run
tile-signoff-02 had found 0.90% and 0.99% of static drop against 0.75%, 3.4
um east of the last strap of the old grid. The RTL of the tile is that of
the freeze. The runs used ``THREADS=8``: placement (row tile-07), then
``flow/backend.mk`` from scan stitching to the views.

Stages
======

=====================  ==========  ========  =================================================
Stage                  Setup WNS   Hold WNS  Notes
=====================  ==========  ========  =================================================
Placement (tile-07)    +34.0 ps    +9.5 ps   29,851 cells, SLVT 14.9%, utilization 59.5%
Clock tree             +6.7 ps     +4.9 ps   insertion 223.8 / 237.7 / 281.6 ps, 1,912 hold buffers
Global route           +8.1 ps     -3.5 ps   overflow 0; the top's early views are written here
Detailed route         -11.0 ps    -10.4 ps  0 violations, 43 min; extracted SS before the ECO
Routed ECO             +8.4 ps     +5.0 ps   hold buffer at ``hold_q``; 73 min (see below)
Threshold ECO, final   +8.4 ps     +5.0 ps   no swap needed; insertion 208.5 / 221.0 / 260.0 ps
=====================  ==========  ========  =================================================

Slacks are the flow's own at SS with both corners loaded for hold.

The routed ECO's router stopped in its second iteration with DRT-1231 at
``plane[1].u_exit/distance[12]$_DFF_P_/D``, a pin the ECO had not touched,
and ``flow/backend/eco.tcl`` then routed every signal net again. That took
73 of the stage's 73 minutes and left 198 spacing markers on the clock
nets' non-default rule (195 metal spacing, 3 end-of-line keep-out), as in
run tile-route-07.

After this run ``flow/backend/eco.tcl`` gained a hook by which a level routes
its ECO itself (``flow/bullhead_rtu/eco_route.tcl``, for the block). The tile
has no such file and its ECO runs as in this record, so the stamp of its
14_eco stage was rewritten for the changed script rather than the stage
being run again.

The early abstract and the routed abstract agree
(``scripts/compare_lef_abstract.py``: ``PASS box_tile: size, 775 pins and the
blockages agree``).
