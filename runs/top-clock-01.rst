..
   ============================================================================
   top-clock-01.rst : block clock spine and group branches
   ============================================================================

================================================
Run top-clock-01: Clock Spine and Group Branches
================================================

The block's tree stage was built with the clock structure of the
specification, section 6, on the placed and stitched database of run
top-floorplan-01 (three macro rows, 480.33 x 278.37 um), and judged at the
tree stage and at global routing. The tile is that of run top-route-04.
The final hooks ran as below, and two trials before them at two and three
threads::

   make build/bullhead_rtu/12_cts.odb TOP_THREADS=3
   make build/bullhead_rtu/13_global_route.odb TOP_THREADS=2

Run top-floorplan-01 ran the earlier hooks (tile taps on the register tree,
register trim and SRAM pin trim) on the same placement at six threads. Its
tree stage is the baseline below.

Cause
=====

The earlier hooks let the tree builder build one register tree over the
whole top, tapped the tile pins from its buffers and then brought
everything to the tiles' mean with delay stages. On the new floorplan the
baseline's tree stage logged::

   [INFO FLW-0083] g_tile\[0\].u_tile/core_clk tapped from clkbuf_3_1_0_core_clk: 339.4 ps as built, 3 delay stages, 418.0 ps, target 418.7 ps
   [INFO FLW-0088] register trim: 1060 register groups delayed by 4687 stages in all, 218 of them moved behind the stages from a driver of further clock cells, 9522 registers still more than half a stage below the floor of 615.9 ps, ceiling 665.2 ps
   [INFO FLW-0056] sram branch: 7 sinks, 325.1 ps as built, 11 delay stages, 568.8 to 584.2 ps (mean 579.2), target 595.9 ps

The register tree ended where its sinks stood, so near sinks came early and
far tiles late, and every difference was paid for in delay stages. The
tile pins spread over 21 ps, the latest tile register came at 654 ps, and
4,847 delay cells stood in the tree.

Fix
===

The hooks now build the structure first and let the tree builder work only
below it. A spine runs from the port up the corridor west of the tiles to
the channel's centre line and splits there into one tap node at each tile
column, each driving its two tile pins over equal wires. The top's sinks
are shared into groups of about a tile's worth, and each group root hangs
on a branch that is planned from the timer's arrival at a spine buffer and
a fitted piece delay, so that the group's registers come at the tiles'
registers' mean. The branches are timed once built and again after the tree
builder, and only their wires and repeaters change. The SRAM gates form
groups of their own, 45 ps ahead. The tree stage logged::

   [INFO FLW-0100] clock spine: 4 tap nodes at 492.2 um of wire and 7 buffers from the port, centre line at y = 175.16 um
   [INFO FLW-0109] branch timing, pass 5: group roots within 17.8 ps of their targets; off: 4 +5.1, 9 +14.8, sparse1 +7.5, ...
   [INFO FLW-0104] tile clock pins at SS: 333.6 to 335.8 ps

A first build of the same hooks (trial A below) gave each tap node two
columns, four tile pins, to save a buffer level. It reached 88.6 ps of
skew at SS at the tree stage, but the tile pins had 95 to 102 ps of slew at
TT over the wire between the columns, and once routed globally they spread
over 24 ps. Its groups could also span a tile row, and the tree builder's
wires over the tile reached clock gates at 96 to 104 ps of slew. Trial B
gave each column its own tap node and kept every group on one side of the
tile rows. Its tile pins stayed within 1.6 ps, but groups in the memory
column spanned its macro rows, the tree builder's nets below them crossed
the macros, and one group's registers spread from 520.9 to 607.4 ps (gates
at 120 to 139 ps of slew at TT). The final hooks also keep every group in
the column beside one macro row.

Results
=======

The figures are taken on the tree stage's database with the estimated
wires of the stage (M5 for the clock), and at global routing with the
router's guides. Each corner was loaded alone, with the routed tile's view
for the tile's own tree, so that a tile's registers span its pin's arrival
plus 170.5 to 229.3 ps at SS (126.0 to 163.3 ps at TT, 98.0 to 125.8 ps at
FF). The stage itself reads the tile's early view and logged the final
tile pins 2 ps later than these sessions.

The tree stage is compared below. Times are at SS unless a corner is named,
ranges run from the earliest to the latest sink, and the skew is taken over
every sink of ``core_clk``, the SRAM clock pins included.

=================================  =================  =================  =================  =================
Tree stage                         Baseline           Trial A            Trial B            Final
=================================  =================  =================  =================  =================
Tile clock pins (ps)               403.4 to 424.3     325.6 to 329.1     332.2 to 333.8     331.4 to 333.6
Tile registers, from the view      573.9 to 653.6     496.1 to 558.4     502.7 to 563.0     501.9 to 562.8
Top registers                      556.0 to 629.7     517.0 to 584.0     520.9 to 607.4     526.2 to 585.0
SRAM clock pins                    569.7 to 585.1     495.5 to 501.9     499.6 to 502.5     495.3 to 499.5
Insertion, latest sink             653.6              584.0              607.4              585.0
Skew at SS                         97.6               88.6               107.8              89.7
Skew at TT                         67.3               68.8               87.6               70.1
Skew at FF                         68.7               67.1               82.6               70.4
Clock pin slew at TT, worst        194.3              110.5              139.1              110.5
Clock pins over 60 ps at TT        22                 28                 19                 23
Delay cells in the clock trees     4,847              3                  3                  3
Hold buffers                       14,032             11,179             10,094             10,472
Setup after the stage's repair     -88.4              -53.8              -51.8              -53.1
Hold after the stage's repair      -38.8              -13.5              +12.1              +14.4
Stage time (s, threads)            1,782 (6)          1,325 (3)          1,304 (2)          1,418 (3)
=================================  =================  =================  =================  =================

The three delay cells of the new trees are the tree builder's own, on
``ring_clk``; ``core_clk`` has none. The baseline's hold buffers are counted
as cells, as the others are: its repair reported 7,056 insertions, which
are chains.

At global routing the figures are as follows. The baseline's global route
stage stopped with the fault listed under Not Run and was not timed.

=================================  =================  =================  =================
Global routes                      Trial A            Trial B            Final
=================================  =================  =================  =================
Tile clock pins (ps)               335.1 to 359.1     348.8 to 352.0     347.8 to 351.4
Top registers                      535.4 to 609.1     536.4 to 620.4     543.8 to 602.9
SRAM clock pins                    518.2 to 523.2     517.7 to 524.9     509.4 to 519.4
Insertion, latest sink             609.1              620.4              602.9
Skew at SS                         103.5              102.7              93.5
Skew at TT                         83.9               83.2               75.2
Skew at FF                         79.8               77.6               74.0
Clock pin slew at TT, worst        137.2              134.3              104.2
Clock pins over 60 ps at TT        28                 18                 21
Setup and hold before repair       -125.0, +4.5       -114.4, +18.3      -88.4, +21.9
=================================  =================  =================  =================

On the global routes the tile pins stay within 3.6 ps of each other, and
the whole tree comes about 17 ps later than on the stage's estimate. The
final run then reaches 93.5 ps of skew at SS, within the limit of 100 ps
but not the planned 90 ps, and 602.9 ps of insertion, 7.9 ps over the
limit of 595 ps. The SRAM pins lead the earliest register by up to 8.9 ps,
within the 40 ps of the plan.

Hold Buffers
============

The hold buffers of the tree stage's repair are counted below by the kind
of their paths' start and end points, with the mean amount by which the
capture clock arrives after the launch clock (SS, tree stage).

=======  ========================================  ==========================
Buffers  Paths, start to end                       Capture after launch, mean
=======  ========================================  ==========================
4,364    register to scan input                    2.6 ps
3,525    register to register                      4.5 ps
1,323    register to register or scan input        4.7 ps
493      register to register or SRAM              0.0 ps
403      register to SRAM                          -34.9 ps
350      register to register, scan input or SRAM  4.8 ps
9        tile, or register and tile, to register   192 to 199 ps
5        register to scan input or SRAM            15.6 ps
=======  ========================================  ==========================

The largest classes are scan shift paths and paths between registers,
where the capture clock comes 3 to 5 ps after the launch clock on average,
so clock skew is not their main cause. Their data paths are shorter than the
hold requirement at FF: a flop's clock to output and a short wire against
the 8 ps of hold uncertainty, the flop's hold time and the flow's hold
margin of 15 ps. The paths into the SRAMs need buffers for the macros' own
50 ps of hold (plus 10% derate), although the macro pins come 35 ps ahead
of their launching registers on average. The 9 buffers behind tile
outputs see the tile's own insertion, which the session takes from the
view and does not add to the tile pin.

Not Run
=======

The global route stage of the flow stopped in its timing repair on the
global routes, as it did for run top-floorplan-01::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (7, 5) usage=65535 limit=3300

The router's own pass had finished without overflow, so the figures at
global routing come from a session that ran the stage's routing alone
(same layers and adjustments) on the tree stage's database and timed it
with ``estimate_parasitics -global_routing``. The route repair stage, the
detailed routing and the routed flat check (``make clock-tree-top``) were
not run, and the flat reports above rest on the tile's view, not on its
netlist and SPEF. The ring clock was built by the tree builder as before
and was not changed.

Open
====

The final run meets the skew of 90 ps at every corner at the tree stage
(89.7 ps at SS) and the tile pins' 10 ps, and leaves these open:

- Insertion. The spine reaches the tile pins at about 333 ps at the tree
  stage (7 buffers over 492 um), so the tiles' latest registers alone come
  at 563 ps, against the planned 550 ps. About 60 ps must come off the
  spine, for example stronger buffers with longer pieces on M7 for the
  trunk.
- Clock pin slew at TT. 23 pins exceed 60 ps: the tree builder's leaf nets
  of the groups in the memory column reach the gates of the read register
  and the port registers at 63 to 93 ps, one leaf net of tile 1's sorter
  stage reaches two registers at 86 ps, and the ring clock's tree, which
  was not changed, reaches ``u_register_ring/u_ring_reset_synchronizer``
  at 110.5 ps.
- The branch correction ends within 18 ps of the targets, not 5 ps,
  because branches on one tap move each other.
- At global routing the skew at SS is 93.5 ps (planned 90 ps) and the
  insertion 602.9 ps, over the limit of 595 ps, for the reason above.
