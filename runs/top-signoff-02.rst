..
   ============================================================================
   top-signoff-02.rst : final block with the new grid and clock tree, and
   its whole sign-off run
   ============================================================================

=========================================================
Run top-signoff-02: Final Block, New Grid and Clock Tree
=========================================================

The block of run top-route-03 (grid of commit 94be178, clock tree of commit
b291d20, routed on M2 to M7 with one M2 spacing marker) was taken through
its routed ECO, threshold ECO, final stage and GDS by the same
``make final-top THREADS=11``, and then through the sign-off command,
whole, with its figures recorded::

   signoff run signoff/bullhead_rtu.toml -j 9 --record --out build/signoff/bullhead_rtu-02

Routed ECO
==========

The ECO found 561 endpoints below its hold margin of 5 ps, most of them
SRAM data inputs, and made 730 threshold swaps. 33 endpoints stayed below
0 ps, where no cell of the worst path had a slower flavour left or could
take one above the setup floor of 10 ps::

   [INFO FLW-0050] 14_eco_before setup_wns_ps -22.2 setup_tns_ps -286.2 hold_wns_ps -18.8 hold_tns_ps -1462.1
   [INFO FLW-0093] ECO: 730 threshold swaps for hold, 33 endpoints still below 0 ps
   [INFO FLW-0050] 14_eco setup_wns_ps -33.8 setup_tns_ps -545.5 hold_wns_ps -9.6 hold_tns_ps -104.7
   [INFO FLW-0050] 14_final setup_wns_ps -22.9 setup_tns_ps -382.2 hold_wns_ps -0.7 hold_tns_ps -0.7

The swaps cost setup on the paths from ``node_fill_valid`` to the fill
port's ``upper_beat`` registers. The threshold ECO's own closing report
again read about -1,557 ps of setup, which the final stage does not repeat
(the weakness of ``vt_eco.tcl`` listed in run top-signoff-01).

The threshold ECO for setup then made 51 swaps. The final database holds
79,531 um2 of cells (72% of the core).

Sign-off Run
============

The run took 55 min with nine jobs, beside the block's own checks, and
ended::

   SIGNOFF OPEN bullhead_rtu (not signed off): 24 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every miss now stands under its pending row. Against run top-signoff-01:

=====================  ==================================  ==================================
Check                  top-signoff-01                      top-signoff-02
=====================  ==================================  ==================================
ir                     VDD 4.20%, VSS 69.56%               VDD 4.01%, VSS 7.89%
slack, setup (SS)      -14.8 ps at 15 endpoints            -27.0 ps at 94 endpoints
slack, hold            -1.7 ps at FF at 1 endpoint         -0.7 ps at TT at 1, -9.6 ps at FF at 33
clocks, port skew      51.0 ps against 47.15 ps at SS      passes
clocks, slew (TT)      97.6 ps at 22 pins                  92.0 ps at 21 pins
electrical             8 pins at SS, 18 at FF              8 pins at SS, 4 at TT and FF
rtl                    6 of 7 (``tool:`` row)              6 of 7 (``tool:`` row)
power                  221.7 mW                            223.4 mW
drc                    242 windows, 88,859 markers         242 windows, 89,547 markers
                       in 17 rules not judged              in 17 rules not judged
=====================  ==================================  ==================================

The other checks pass as before: lock, placement, size, design, grid,
structure, equiv, parasitics, corners, crossings, bench, macros, coverage,
gatesim (the back-pressure run included), lvs, routing, exceptions,
constrained, sdc, mutants (one survivor, ``u_transform_input.out_valid``
stuck at 1, now that the cases of commit bc90930 catch the other two),
levels and goals.

Static drop
-----------

The grid change of commit 94be178 removed the VSS drop along the tile rows'
edges: the command's ``ir/VSS.voltage.csv`` now shows its worst rows in the
SRAM column, 55.2 mV at the VSS pin of ``u_node_buffer/g_bank[0].u_macro_a``
(x = 18.8 um, y = 52.7 um) and 44 mV in the rows below that macro
(x = 43 to 55 um, y = 8.6 to 27.5 um). The worst VDD drop, 28.1 mV, lies in
the rows between the two macro rows, at x = 108 um, y = 108.3 um. The grid
over the SRAM column was not examined further in this run.

Timing
------

The setup misses are the fill port's paths from ``node_fill_valid`` of run
top-signoff-01, lengthened by the hold swaps. The hold misses at FF are
SRAM data inputs. With the tree of commit b291d20 the SRAM clock pins
arrive at 435.8 to 463.6 ps at SS (mean 454.9 ps), only 10.9 ps ahead of
the top's registers' mean of 465.8 ps, where in run top-signoff-01 they
arrived at 388.0 to 412.5 ps, ahead of nearly every register. The tree
stage aimed at a lead of 40 ps on the placement estimate (SRAM mean
458.1 ps, registers' mean 489.7 ps), but routed the registers came out
24 ps earlier and the SRAM pins only 3 ps earlier. The threshold swaps ran
out on 33 of these inputs.

Own Checks
==========

``make -k -j2`` of the block's checks, ``make compare-views-top`` and the
scan shift script were run on the final database beside the sign-off run:

=================================  ======  ==============================================
Check                              Result  Figures
=================================  ======  ==============================================
clock-tree-top                     FAIL    SS: 435.8 to 544.4 ps, skew 108.6 ps; TT 83.0 ps
                                           and FF 67.4 ps pass (top-signoff-01: 140.0,
                                           106.0, 86.0 ps)
flat-timing-top                    FAIL    SS setup -34.9 ps; FF hold -9.6 ps; TT passes
four-state-top, pin-report-top     PASS    0 of 54 control bits unknown; 0 pin mismatches
slvt-top, macro-instances-top      PASS    SLVT 18.9% of cells; 7 of 7 SRAM macros
compare-views-top                  FAIL    SS passes (0 of 3,306 arcs outside 10 ps, the
                                           clock tree paths included); TT: 4 arcs, the
                                           clock-to-output of result_data[2] and [24] by
                                           10.2 to 11.0 ps; FF: the same 4 arcs by 11.5 to
                                           11.9 ps
scan shift (all nine chains)       PASS    0 errors; 3,721 cycles at 5.0 ns, capture at
                                           cycle 200
=================================  ======  ==============================================

Across the hierarchy at SS the sinks arrive as follows, against run
top-signoff-01:

=====================  ======================  ======================
Sinks (ps)             top-signoff-01          top-signoff-02
=====================  ======================  ======================
Top registers          387.2 to 475.1          440.1 to 500.3
SRAM clock pins        388.0 to 412.5          435.8 to 463.6
Tiles 1 and 5          404.4 to 507.4          454.1 to 506.2
Tiles 0, 2, 3, 7       402.7 to 521.9          475.4 to 544.4
=====================  ======================  ======================

The top's registers now spread 60 ps instead of 88 ps. The tiles still
spread 39 ps among themselves: tile 3, tapped from ``wire162`` over about
370 um, arrives latest once routed, and tiles 0 and 7, brought to the far
tiles with three delay stages at the placement estimate, arrive 20 ps after
tiles 1 and 5. The next tree should equalize the tiles on the
global-routing estimate, lead the SRAM pins from the routed registers' mean,
and drive a delayed group of spread registers from its centre with a branch
buffer (a trial of that last change at the clock tree stage gave the top's
registers 464.3 to 515.3 ps, but its repair then ended at -40.9 ps of setup
on tile 7's sorter stage, so it was not kept).

Causes Read After the Run
=========================

The run's IR voltage files, the tree stage's log and a timing session on
the final database (SS, routed SPEF of both levels) were read again after
the run. Nothing was changed or run again on the strength of them yet.

Static drop at the SRAMs
------------------------

The IR run reports each macro's supply terminal at the macro's centre. The
drop there, read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, is given below
against the top's share of 2.25% (15.75 mV):

==================================  ============  ===========  ===========
Macro                               Centre (um)   VDD (mV)     VSS (mV)
==================================  ============  ===========  ===========
``g_bank[0].u_macro_a``             18.8, 52.7    13.4         55.2
``g_bank[1].u_macro_a``             18.8, 141.0   14.2         46.5
``g_bank[0].u_macro_b``             62.0, 52.7    15.3         20.2
``g_bank[1].u_macro_b``             62.0, 141.0   15.4         20.9
``g_bank[0].u_macro_c``             97.0, 52.7    24.5         12.0
``g_bank[1].u_macro_c``             97.0, 141.0   22.1         13.4
``u_ray_store``                     132.0, 52.7   13.3         13.4
==================================  ============  ===========  ===========

The bump model places VDD's first column of bumps at x = 25 um, over the
west macros, and VSS's first at x = 50 um. The west macros' VSS current
(about 13 mA each) therefore crosses 35 um of M8 to the nearest VSS bump,
and their VSS drop is three to four times their VDD drop. Macros next to a
bump of the rail still drop 12 to 25 mV, so the macro grid itself (M5
straps of 0.12 um at a 5.4 um pitch, two M7 straps a rail over each
macro) is at or over the share before any lateral path. A fix needs a
stronger macro stack and wider M8 towards the bump columns, not only the
one corner.

The worst VDD point lies in the rows just east of ``g_bank[1].u_macro_c``
(x = 107.6 to 111.4 um, y = 108.3 um), among the read register's flops and
clock buffers, where the rails start at the macro's halo.

Tile clock pins
---------------

All tiles share one view, so the difference between two tiles' earliest
register is the difference between their clock pins. Against the
placement estimate of the tree stage, measured from tile 5:

======  ===================  ==================  =====================
Tile    Tap                  Estimate (ps)       Routed (ps)
======  ===================  ==================  =====================
0       ``delaybuf_114``     +15.5               +21.9
1       ``delaybuf_113``     -2.7                +0.6
2       ``wire162``          +1.5                +25.2
3       ``wire162``          +11.8               +38.8
4       ``wire162``          +10.3               +9.8
5       ``wire162``          0.0                 0.0
6       ``delaybuf_113``     -3.5                +6.2
7       ``delaybuf_114``     +14.8               +21.3
======  ===================  ==================  =====================

The estimate errs by 24 to 27 ps on tiles 2 and 3 only, the two south-row
tiles at the east end; the other six stay within 10 ps. Every tap runs up
to the channel and east along it through BUFx12 repeaters about 70 um
apart. Both rows' clock pins sit at the middle of the tile's channel edge,
so the last hop is 50 to 74 um long in either row, and the chains of tiles
3 and 4 are built alike from the same point. Timed at SS on the final
database, each stage of tile 3's chain is 0.7 to 6.8 ps slower than the
same stage of tile 4's, more so towards the east, and the last hop reaches
tile 3's pin with a slew of 58.7 ps against 37.5 ps: 255.3 ps at the pin
against 233.2 ps. The routed wires of the south chains carry more
resistance than the estimate expects. Their layers were not read. With the tiles'
pins equal to tile 5's, the sinks would span 435.8 to 506.6 ps (70.8 ps).

Fill port setup
---------------

The worst setup path of the flat timing at SS runs from ``node_fill_valid``
to ``u_node_fill_port/upper_beat[75]``. The port's budget of 515 ps is
referred to the registers' mean clock arrival (474.1 ps on the launch
side), while the capture register's clock arrives at 388.2 ps with the
early derate. Of the 306.6 ps inside the block, 96.3 ps is one wire from a
BUFx12f that drives 84 enable gates::

   84   65.6   47.3   24.2 1143.3 ^ u_node_fill_port/place10954/Y (BUFx12f_ASAP7_75t_SL)
               288.7   96.3 1239.6 ^ u_node_fill_port/_4872_/B (AND3x1_ASAP7_75t_SL)
                             -34.9   slack (VIOLATED)

The fill port's 320 ``upper_beat`` registers arrive at 456.2 ps on average
in the clock tree report, close to all registers' mean of 457.0 ps, so the
path is short of a buffer tree for its fanout rather than of clock.

SRAM inputs
-----------

At SS the least setup slack into an SRAM is +69.5 ps (``addr_in[2]`` of
``g_bank[1].u_macro_a``), and from an SRAM output +310.5 ps, so a larger
SRAM lead, which the hold misses at FF call for, costs no setup there.

The layout picture of the final database is ``runs/images/bullhead_rtu_routed.png``.
