..
   ============================================================================
   top-floorplan-01.rst : block floorplan of three macro rows
   ============================================================================

================================================
Run top-floorplan-01: Three Macro Rows at 1.73:1
================================================

The block was placed on the floorplan of ``doc/floorplan.rst``, section 3,
and taken through the clock tree and global routing at six threads::

   make TOP_THREADS=6 place-top
   make TOP_THREADS=6 build/bullhead_rtu/13_route_repair.odb

The global route stage failed in its repair (section Global Route) and was
run again at five threads with the same result, so route repair was not
reached.

The synthesized netlist and the tile's views are those of run top-route-04
and were not rebuilt. Their build stamps hash absolute paths, so they were
rewritten for this work tree after the inputs had been compared by content.

Outline
=======

The floorplan stage gives::

   [INFO FLW-0046] die 480.330 x 278.370 um (133709 um2, 1.726:1), column 96.69 x 273.79 um, bus strips 21.60 um
   [INFO FLW-0044] port strip 10.80 um high, 54% full; band 72.00 um high, 17% full; logic channel 40.01 um, 23% full
   [INFO FLW-0052] 466 result port cells placed under their pins

The die is 1.726:1 against the 1.7:1 to 2.3:1 read from the specification's
"about 2:1", and 133,709 um2 against the goal of 140,000 um2. The two-row
column of run top-route-04 gave 540.11 x 210.87 um (2.56:1, 113,892 um2).

Row Pitch
=========

The first placement had the macro rows one macro and two halos apart
(88.32 um). Its power grid stage and the grid check of the placed design
reported::

   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (22.4760 um, 101.2490 um) for VDD
   [WARNING PDN-0195] Removing 3 via(s) between M2 and M5 at (49.2120 um, 101.2490 um) for VDD
   [WARNING PSM-0039] Unconnected instance u_read_register/node\[90\]$_DFF_P_/VDD at location (51.651um, 101.250um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The pin channels of C0 and C1 end under A0 and B0, where the M5 straps stop
at the upper macro's halo, 101.28 um. The top rail of the last row below it
lies at 101.25 um, too close for the via stack, and six instances in those
rows lost VDD. The two-row column never had such a pocket, because its rows'
pin channels were aligned. The floorplan now raises the pitch by M4 pitches
until every halo edge stands at least a third of a row above the rail below
it, which gives 88.416 um, and the grid check reports no fault.

Result Port
===========

The output buffers of ``result_data[2]`` and ``[24]`` stood 134 to 140 um
from their pins in the previous placement (centre to pin), and the
registers up to 209 um. Three arrangements were tried.

A fence region for the result buffer, 0.54 um high under the result pins,
gave the global placer a negative density target::

   [INFO GPL-0015] Region area:                   187.881 um^2
   [INFO GPL-0017] Fixed instances area:         2132.850 um^2
   [INFO GPL-0019] Utilization:                    -8.516 %

The placer counts every site of the core outside the rows or under a hard
blockage (the six plain channels, 2,100 um2) against a fence's own area. Its
region's overflow stayed at 1.085 and the run was stopped. A fence of
7.29 um, which holds that area as well, was placed, but the result bits
drifted along the fence towards the sorter, and the registers left the
fence altogether, because the scan stage replaces every flop by a new
instance outside any group. The final floorplan instead places each output's
driver and the select in front of its register FIRM under the pin, and the
register and the output buffer settle between them.

The distances from pin to cell centre are listed below for the 232
``result_data`` outputs.

=======================  ======================  ======================  ======================
Cells                    Two-row floorplan       7.29 um fence           Anchors (final)
=======================  ======================  ======================  ======================
Output buffers, median   14.2 um                 9.9 um                  2.7 um
Output buffers, maximum  144.5 um                72.2 um                 2.9 um
Registers, median        45.1 um                 16.6 um                 2.9 um
Registers, maximum       208.7 um                214.4 um                3.8 um
``result_data[2]``       139.6 um                9.4 um                  2.7 um
``result_data[24]``      134.5 um                19.8 um                 2.7 um
=======================  ======================  ======================  ======================

``scripts/check_floorplan.tcl`` now holds every result output's driver and
register within 10 um of its pin and reports::

   pass result outputs: drivers up to 2.9 um from their pins, 232 registers up to 3.8 um (limit 10.0 um)

On a copy of the final placed database with the die raised to 300 um, B0
moved 5 um west into A0's pin channel and the output buffer of
``result_data[7]`` moved 60 um north, the check exited with status 1::

   FAIL die 480.33 x 300.00 um is 144099 um2, above the goal of 140000 um2
   FAIL block aspect ratio 1.601:1 outside 1.7:1 to 2.3:1
   FAIL 1 SRAMs without a clear 10.0 um pin channel: {u_node_buffer/g_bank\[0\].u_macro_a/u_macro}
   FAIL 669 cells over macros, 0 cells in kept-out channels
   FAIL 1 result outputs beyond the limit, drivers up to 62.7 um from their pins, 232 registers up to 3.8 um (limit 10.0 um): {result_data[7] 62.7 um}
   check_floorplan: 5 failures

The copy was written under ``build/scratch/`` by a short script that is not
kept. On the unspoiled databases of both levels every check passes, the
tile's die at 6,544 um2 against its goal of 6,600 um2.

Placement
=========

The placed design is compared below with run top-09, the last placement of
the two-row floorplan on the same netlist, and with the first placement of
this run (7.29 um fence, 88.32 um row pitch). Timing is at SS with ideal
clocks.

===========================  ===============  ===============  ===============
Figure                       top-09           Fence            Final
===========================  ===============  ===============  ===============
Setup WNS                    -95.3 ps         -190.8 ps        -43.0 ps
Setup TNS                    -50,086 ps       -80,398 ps       -21,706 ps
Register-to-register WNS     +27.1 ps         +57.3 ps         +25.9 ps
Hold WNS                     +10.2 ps         +10.4 ps         +10.2 ps
Logic cells                  59,167           60,438           59,252
SLVT share                   17.5%            17.7%            17.0%
Utilization of the core      70%              60.0%            59.8%
Congestion marks             0                0                0
Estimated wire length        not recorded     910,792 um       812,345 um
Supply faults                none             VDD (6 cells)    none
===========================  ===============  ===============  ===============

The failing paths are the node fill port's, from ``node_fill_valid`` (input
delay 515 ps) through the arbiter's enable to ``u_node_fill_port/upper_beat``
and ``write_complete``, as in run top-09. With ideal clocks they lack the
capture clock's insertion, and they were met after the clock tree in every
earlier run. The worst path between registers is the transform's difference
stage, ``u_transform_input/out_node[87]`` to
``u_transform/axis_transform[2].u_axis/u_difference/stage1_near_sign``,
+25.9 ps against +27.1 ps before. The fill port paths depend on where the
port's staging registers land in the column's pin channels, which they
follow up to the bank-1 macros (median height 138 um in the final placement,
150 um in the fence placement, where the paths reached -190.8 ps). The
estimated global route of the placed design has no
overflow on any layer, with 17.4% of M2, 15.0% of M3, 12.3% of M4, 10.2% of
M5, 4.8% of M6 and 3.7% of M7 used.

The placement picture colours the transform yellow, the child delay line
cyan, the sorter stages magenta, the read registers red, the result buffer
green, the node fill port purple and the register ring blue.

.. image:: images/top-floorplan-01_placed.png

Most of the transform stands in a block about 95 um wide beside the column
and under tile 0 (x = 98 to 194 um for 80% of its cells), and it reaches up
the west bus strip to tile 0's west edge. The child delay line runs along
both edges of the logic channel. The sorter stages 3 to 7 were not placed in
the channel but in the band, in a column about 65 um wide at x = 245 to
310 um, which runs down to the result buffer along the south edge. Their hit
inputs cross the south tile row from the channel, and the channel holds
little besides the delay line and the first three stages.

Clock Tree and Global Route
===========================

Clock Tree
----------

The clock tree stage is the project's present one (``flow/bullhead_rtu/clock_hooks.tcl``),
unchanged. On this floorplan it reports::

   [INFO FLW-0083] g_tile\[3\].u_tile/core_clk tapped from clkbuf_2_2_0_core_clk: 418.7 ps as built, 0 delay stages, 418.7 ps, target 418.7 ps
   [INFO FLW-0088] register trim: 1060 register groups delayed by 4687 stages in all, 218 of them moved behind the stages from a driver of further clock cells, 9522 registers still more than half a stage below the floor of 615.9 ps, ceiling 665.2 ps
   [INFO FLW-0056] sram branch: 7 sinks, 325.1 ps as built, 11 delay stages, 568.8 to 584.2 ps (mean 579.2), target 595.9 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Its figures, with placement parasitics, are compared below with the same
stage of run top-route-04.

===============================  ======================  ======================
Figure at SS                     top-route-04            This run
===============================  ======================  ======================
Tile clock pins                  274.2 to 293.2 ps       404.1 to 424.8 ps
Register trim                    1,123 stages            4,687 stages, 9,522
                                                         registers still early
SRAM clock pins                  459.4 to 467.7 ps       569.7 to 585.1 ps
Insertion, mean and maximum      484.1 and 543.0 ps      574.8 and 629.7 ps
Setup WNS after repair           +3.1 ps                 -88.4 ps
Hold WNS after repair            +13.5 ps                -38.8 ps
Hold buffers                     10,369                  7,056
===============================  ======================  ======================

The tree is built for the top's registers, which now stand in the band and
the column, while the tiles' clock pins face each other across the channel
up to 320 um east of the clock port. The taps that reach tiles 3 and 4 come
from deep in the tree and arrive at 418.7 ps as built, 130 ps later than on
the two-row floorplan. Every tile and then every register and SRAM is
brought to that later time, so insertion rises by 90 ps and the register
trim runs out of room. The clock plan's spine along the logic channel, with
the tiles tapped from it at equal length and the top's registers clustered
on it, is the structure for this floorplan. It was not built in this run.

Global Route
------------

The global route itself completed without overflow::

   [INFO GRT-0018] Total wirelength: 929460 um
   [INFO FLW-0050] 12_global_route_unrepaired setup_wns_ps -134.9 setup_tns_ps -21388.7 hold_wns_ps -27.1 hold_tns_ps -87.0

The repair that follows on the incremental routes then stopped in the
router::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (92, 149) usage=65533 limit=3300
   Error: global_route.tcl, 34 GRT-0228

A usage of 65533 is a count of -3 held unsigned, a fault of the incremental
router. The stage failed at the same edge again at five threads, so no
repaired global route and no route repair stage exist for this floorplan,
and the figures below are those before the repair. Run top-route-04's
figures before its repair are given beside its final ones.

================================  ============================  ======================
Figure at SS, global routes       top-route-04                  This run
================================  ============================  ======================
Setup WNS before repair           -51.4 ps                      -134.9 ps
Setup TNS before repair           -8,039.5 ps                   -21,388.7 ps
Hold WNS before repair            -3.9 ps                       -27.1 ps
Setup WNS after global route      -3.4 ps                       not reached
Route repair, setup and hold      -3.4 and +15.0 ps             not reached
Overflow, every layer             0                             0
Wire length                       952,485 um                    929,460 um
================================  ============================  ======================

The routing layers are used as listed below.

=====  ======================  ======================
Layer  top-route-04            This run
=====  ======================  ======================
M2     31.0%                   22.7%
M3     22.7%                   16.2%
M4     25.6%                   16.4%
M5     15.3%                   11.0%
M6     11.2%                   6.5%
M7     5.4%                    4.3%
Total  16.8%                   12.2%
=====  ======================  ======================

The larger core (130,451 um2 against 110,667 um2) carries less wire than
before, and no region of the congestion map of the placed design stands out
beyond the west bus strip and the pin channels of A0 and B0. The worst
setup paths at the global routes are listed below.

=========================================================  ================  ======================================
Path                                                       Slack             Cause
=========================================================  ================  ======================================
``g_tile[7].u_tile`` to ``scan_out[0]`` to ``[2]``         -134.9 to         the late tile clock, and 360 um from
                                                           -93.3 ps          tile 7 to the east edge at the band
``g_tile[4].u_tile`` hits to ``g_tile[4].u_sorter_stage``  -84.1 ps          sorter stage 4 placed in the band,
                                                                             250 um from tile 4's north edge
``ray_load_valid``, ``result_ready`` to port clock gates   -66.5, -62.8 ps   gate copies along the port registers,
                                                           (tree stage)      350 um for the result bank
=========================================================  ================  ======================================

The worst hold path, -27.1 ps, runs from a transform register to the scan
input of ``u_hold/hold_north_row``, between registers that the trim left
far apart in clock arrival.

Findings
========

The outline, the column of three rows, the pins and the result port meet
their rules, and the routes fit the layers with room to spare. The timing
failures at the clock tree and global routes have three causes that the
floorplan can act on, besides the clock structure:

- The sorter stages follow the result buffer into the band instead of
  staying in the logic channel. A fence for the channel modules over the
  channel (13,447 um2, far above the 2,133 um2 that the placer counts
  against a fence) would hold them there, but only once the scan stage
  keeps a flop's group when it swaps the flop for its scan twin. Today the
  fence would keep the channel's own registers out of the channel.
- The west and east pins stand at the band's height, so the scan outputs of
  the tile chains run from tile 7 at the west end of the north row down to
  the band and across. Pins at the logic channel's height would shorten
  that run by about 150 um.
- The result register bank spans the 348 um of its pins, so the port's
  ready reaches clock gate copies along all of it. Result pins at a smaller
  pitch would shorten the bank.

None of these changes was run.

Not Run
=======

Detailed routing, the routed ECO and sign-off were not run on this
floorplan, and the global route stage has no repaired database. The memory
column's power grid is the earlier one, so the static IR drop over the new
column is not known. The bump model ``signoff/bullhead_rtu.bumps.toml`` was
written from the two-row outline and must be written again from a routed
database of this one.
