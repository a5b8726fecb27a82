..
   ============================================================================
   top-route-03.rst : block clock tree with channel taps and register trim
   ============================================================================

=================================================
Run top-route-03: Channel Taps and Register Trim
=================================================

Run top-signoff-01 measured the block's core_clk sinks across the
hierarchy (``make clock-tree-top``, routed SPEF at SS) from 387.2 to
527.3 ps, a skew of 140.0 ps against 100 ps. Two causes stood out in its
report:

=========================  ======================  ====================================
Sinks                      Arrival at SS (ps)      Note
=========================  ======================  ====================================
Top registers              387.2 to 475.1          807 of 9,619 before 430 ps
Tiles 0 and 1              402.7 to 455.9          tapped near the tree's root
Tiles 2 to 5               455.9 to 527.3          53 to 73 ps after tile 0
SRAM clock pins            388.0 to 412.5
=========================  ======================  ====================================

The tiles' clock pins face each other across the channel between the two
tile rows, at x = 219 to 477 um, while the clock port stands at
x = 158.6 um on the south edge. Tiles 2 and 5 were tapped from the root's
input buffer west of tile 0 (``wire162``), and their repeaters were laid
along a horizontal line through tiles 0 and 1, where no cell can stand.
Tiles 3 and 4 were tapped from buffers in the channel that arrive late
themselves. At the placement estimate a repeater stage of 75 um costs
about 33 ps at SS, so the far tiles cannot be reached much before 290 ps,
about 45 ps after the target of 245.6 ps that the registers' mean of
456.7 ps set.

Change
======

``flow/bullhead_rtu/clock_hooks.tcl`` (commit b291d20) follows the plan's
split (specification, section 6) from the far tiles instead of from the
registers:

- A tap's repeaters now run up or down the source buffer's column to the
  channel's centre line, along it, and to the pin. A source whose path
  would cross a tile is passed over, and the reach grew from 300 to 400 um,
  so that all four far tiles can tap ``wire162``.
- When the far tiles cannot meet the target, every tile is brought to the
  latest one.
- The tiles' registers' mean (tile pin plus the tile view's mean insertion)
  then sets the mean for the rest. Each group of the top's registers on one
  driver whose earliest register arrives more than ``clock_register_floor``
  (20 ps) before it gets delay stages, in front of the driver when it
  drives registers only, else with the registers moved behind the stages.
- The SRAM branch is brought to ``clock_early_lead`` (40 ps) ahead of the
  same mean.

Trials
======

Trial trees were built on the scan-stitched database of run top-signoff-01
with the clock tree stage at 4 threads and the placement estimate at SS:

==============================================  ===============================================
Tree                                            Result
==============================================  ===============================================
Taps as before (run top-route-02)               tile pins 233.5 to 290.7 ps, target 245.6 ps
A spine of its own from the clock port along    tile pins 213 to 337 ps before delay stages,
the channel, a buffer every 75 um               slower than the taps, not kept
Channel taps, leaf groups trimmed to 75 ps      tiles 3 and 4 at 292 ps; the ring_clk
below the latest sink                           registers were counted as early ones
Same on core_clk only, 60 ps below              585 groups trimmed, 145 drivers of further
                                                clock cells passed over, 367 registers early
Channel taps, every group trimmed to 20 ps      kept, figures below
below the tiles' registers' mean
==============================================  ===============================================

Clock Tree
==========

``make final-top THREADS=11`` at commit b291d20 rebuilt the block from its
tile views (the settings file is in every later stage's inputs). The tree
stage reported::

   [INFO FLW-0084] flops' mean arrival 463.9 ps
   [INFO FLW-0083] g_tile\[0\].u_tile/core_clk tapped from delaybuf_114_core_clk: 217.2 ps as built, 3 delay stages, 293.2 ps, target 289.5 ps
   [INFO FLW-0083] g_tile\[3\].u_tile/core_clk tapped from wire162: 289.5 ps as built, 0 delay stages, 289.5 ps, target 289.5 ps
   [INFO FLW-0088] register trim: 972 register groups delayed by 1123 stages in all, 180 of them moved behind the stages from a driver of further clock cells, 58 registers still more than half a stage below the floor of 484.3 ps, ceiling 533.6 ps
   [INFO FLW-0084] flops' mean arrival 489.7 ps after the trim, 464.4 to 540.4 ps, against the tiles' registers' mean of 504.3 ps
   [INFO FLW-0056] sram branch: 7 sinks, 314.0 ps as built, 6 delay stages, 439.8 to 467.4 ps (mean 458.1), target 464.3 ps
   [INFO RSZ-0032] Inserted 10185 hold buffers.
   [INFO FLW-0050] 11_cts setup_wns_ps 3.1 setup_tns_ps 0.0 hold_wns_ps 13.5 hold_tns_ps 0.0

The tile pins now arrive at 274.2 to 293.2 ps. Setup after repair closed
(+3.1 ps against -6.3 ps at 91 endpoints in run top-route-02), since the
fill port's beat registers, clocked early before, were among the trimmed
groups. The hold repair inserted 10,185 buffers (9,015 before).

Global Routing
==============

The global route has no overflow (947,951 um of wire)::

   [INFO FLW-0050] 12_global_route_unrepaired setup_wns_ps -46.8 setup_tns_ps -5459.3 hold_wns_ps -3.0 hold_tns_ps -3.7
   [INFO RSZ-0032] Inserted 695 hold buffers.
   [INFO FLW-0050] 12_global_route setup_wns_ps -24.0 setup_tns_ps -840.4 hold_wns_ps 12.3 hold_tns_ps 0.0

Clock arrivals were timed on both global-routed databases with the
global-routing estimate at SS, the tile pins' arrival plus the routed
tile view's clock tree paths (170.5 to 229.3 ps) standing for the tiles'
registers:

==================  ===========================  ===========================
Sinks (ps)          top-route-02                 top-route-03
==================  ===========================  ===========================
Top registers       431.3 to 519.8               481.8 to 549.0
SRAM clock pins     413.7 to 440.7               453.3 to 480.1
Tile pins           233.0 to 303.2               272.6 to 303.9
Tiles' registers    403.5 to 532.5               443.1 to 533.2
All sinks, skew     129.0                        105.9
==================  ===========================  ===========================

In run top-signoff-01 the routed extraction put the top's registers about
44 ps earlier than this estimate did, the SRAM pins about 27 ps earlier,
and the tile pins within 2 ps of it. Read that way, the routed skew would be about
107 ps, with the SRAM pins earliest and tiles 0 and 7 latest; the routed
figures below decide.

Detailed Routing
================

Detailed routing took 2 h 41 min at 11 threads (9,673 s, 29.5 GB) and
left one M2 spacing marker, between VSS and a clock delay net at
x = 189.2 um, y = 104.8 um, as run top-route-02 left one of the same kind::

   iteration 0: 18,629 markers (about 45 min)   iteration 1: 1,974   iteration 2: 1,042   from iteration 40 on: 1

Read with the routed SPEF at SS and FF before the ECO, the block gave setup
-22.2 ps and hold -18.8 ps, with 561 endpoints below the ECO's hold margin
of 5 ps (run top-route-02: -7.8 ps, -8.6 ps and 121 endpoints). Most of
them are SRAM data inputs: their registers now arrive later against the
SRAM clock than in run top-route-02.
