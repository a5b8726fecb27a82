..
   ============================================================================
   make-signoff-01.rst : make signoff from a clean checkout
   ============================================================================

================================================
Run make-signoff-01: Sign-off from a Clean Clone
================================================

``make signoff`` was run once from a fresh clone of commit e147da4, with an
empty ``build/`` and the two levels' stages at thread counts of their own.
That commit and the two before it (aa8751b and 8069284) are not in the
repository's history: they were committed again as one, commit a58b47b,
whose Makefile, flow, scripts, constraints and RTL are those of e147da4
file for file::

   git clone <repository> main && cd main
   make -k -j4 signoff TILE_THREADS=5 TOP_THREADS=10

Under ``make -j4`` the tile's detailed routing and routed ECO ran beside the
top's clock tree and detailed routing, and each level's sign-off steps
started as soon as that level's final database and views existed (the
sign-off steps as targets, now in commit a58b47b). The tile's routing took 5 threads and the top's 10, on 15 cores.

First Attempt
=============

The first clone, without the two folder fixes below, was stopped after 27 minutes. The rule
for the tile's views SDC had run first, before any tile stage had made
``build/box_tile``, and failed, so ``make -k`` had dropped the tile's early
views, the top from its clock tree on and every sign-off step. Both rules
now make their folder (commit e147da4, in a58b47b), and the run below
started again from a new clone and an empty ``build/``.

Build
=====

The stages took these times (wall clock, from each stage's log):

=================================  =================  ===================
Stage                              box_tile           bullhead_rtu
=================================  =================  ===================
Synthesis                          157 s              250 s
Floorplan to detailed placement    239 s              789 s
Clock tree                         183 s              1,218 s
Global route                       101 s              907 s
Detailed route (threads)           3,914 s (5)        10,201 s (10)
Routed ECO                         6,215 s            257 s
Threshold ECO and final            194 s              292 s
Views (SS, TT, FF, side by side)   58 s               108 s
=================================  =================  ===================

The tile's routed ECO stopped on DRT-1231 and routed every signal net again,
as in run tile-route-09. The top's detailed routing ended with one M2
spacing marker, as in run top-route-03.

The clean build reproduced both levels of the earlier runs exactly: the
tile's final netlist, DEF and abstract are byte for byte those of run
tile-route-09 (built at 8 threads), and the block's those of run
top-signoff-02; the SPEF files differ only in their date line. Every stage
figure in the logs matches, among them the top's tree (tiles tapped at
274.2 to 293.2 ps) and its ECO (730 threshold swaps, 33 endpoints still
below 0 ps). The threshold ECO now closes at -18.3 ps of setup, the figure
of its worst path, since the stage reads the parasitics again first
(commit 8069284, in a58b47b).

Sign-off Steps
==============

Each step wrote its exit status and time to ``build/signoff/steps``:

======================  ====  ========  ==================================================
Step                    Exit  Time      Result
======================  ====  ========  ==================================================
run-tile                0     1,012 s   SIGNOFF PASS, 27 passed
checks-tile             0     148 s     flat timing, clock tree, four-state, pins, SLVT and
                                        utilization all pass
compare-views-tile      0     317 s     SS, TT and FF: 0 of 2,346 arcs outside 10 ps
scan-check-tile         0     85 s      PASS
run-top                 0     3,061 s   SIGNOFF OPEN, 25 passed; open: rtl, ir, slack,
                                        clocks, electrical
checks-top              2     1,844 s   flat timing fails at SS and FF and the clock tree
                                        at SS; four-state, pins, SLVT, SRAM macros, clock
                                        tree at TT and FF and flat timing at TT pass
compare-views-top       2     4,224 s   SS passes; TT and FF: 4 of 3,306 arcs outside 10 ps
scan-check-top          0     2,516 s   PASS, all nine chains
======================  ====  ========  ==================================================

The tile's ``signoff run`` ended::

   SIGNOFF PASS box_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

and the block's::

   SIGNOFF OPEN bullhead_rtu (not signed off): 25 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The command exited 0, with every miss under a row of
``signoff/pending``. Its figures are those of run top-signoff-02,
on the same database: setup -27.0 ps at SS at 94 endpoints, hold -0.7 ps at
TT and -9.6 ps at FF at 33 SRAM data inputs, static drop 4.01% on VDD and
7.89% on VSS, 223.4 mW, clock slew 92.0 ps at TT at 21 pins, slew over 320 ps at 8
pins at SS, and the two write-only SRAMs that the command's reading of the
RTL leaves out (a ``tool:`` row). Its record item passed (24 of 24). The
own checks give the figures of that run as well: skew across the hierarchy
108.6 ps at SS (83.0 ps at TT, 67.4 ps at FF), flat setup -34.9 ps at SS and
hold -9.6 ps at FF.

The ``signoff`` target then printed the steps and failed, so make ended
with status 2 at 10:18, 19,161 s (5 h 19 min) after the start; both levels'
GDS and views stood after 4 h 2 min::

   checks-top           exit 2     1844 s   build/signoff/steps/checks-top.log
   compare-views-top    exit 2     4224 s   build/signoff/steps/compare-views-top.log
   SIGNOFF PASS box_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN bullhead_rtu (not signed off): 25 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults
   make: *** [flow/backend.mk:297: signoff] Error 1

The block's view comparison ran its three corners one after another and was
the last step to end; its SS corner took 27 min. The machine also ran the
test command once from a clean clone of commit 8069284 (in a58b47b) during
the first hour (9 passed, 17.1 min).
