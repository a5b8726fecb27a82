..
   ============================================================================
   top-floorplan-01.rst : block floorplan of three macro rows
   ============================================================================

================================================
Run top-floorplan-01: Three Macro Rows at 1.73:1
================================================

The block was placed on the floorplan of ``doc/floorplan.rst``, section 3,
and taken through the clock tree, global routing and route repair at six
threads::

   make TOP_THREADS=6 place-top
   make TOP_THREADS=6 build/bullhead_rtu/13_route_repair.odb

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
lies at 101.25 um, too close for the via stack, and six cells in those rows
lost VDD. The two-row column never had such a pocket, because its rows'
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

GRT_SECTION

Not Run
=======

Detailed routing, the routed ECO and sign-off were not run on this
floorplan. The memory column's power grid is the earlier one, so the static
IR drop over the new column is not known. The bump model
``signoff/bullhead_rtu.bumps.toml`` was written from the two-row outline and
must be written again from a routed database of this one.
