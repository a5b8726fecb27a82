..
   ============================================================================
   top-signoff-03.rst : block routed with the SRAM pin trim and route repair
   ============================================================================

==============================================================
Run top-signoff-03: Block Routed with the Changes of 3780205
==============================================================

The block was routed from the route repair database of run top-route-04
(commit 3780205) and taken through the routed ECO, the threshold ECO, the
final stage, GDS and views. The tile is that of run top-route-04, rebuilt
on this machine from commit 5ea910d.

Tile
====

The tile's stages gave the figures of run tile-route-09 (threshold ECO
+8.4 ps setup, +5.0 ps hold). Its whole ``signoff run`` (``make
build/signoff/steps/run-tile``, -j 5, 1,842 s) ended::

   SIGNOFF PASS box_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with setup +6.6 ps and hold +6.5 ps at SS, 13.65 mW and 0.32% of static
drop, and ``make checks-tile`` passed with the figures of run
tile-signoff-04 (flat setup +6.6, +31.4 and +45.9 ps and hold +6.5, +9.6
and +8.0 ps at SS, TT and FF; clock skew 51.5 ps at SS).

Block Routing
=============

Detailed routing took 12,907 s at 10 threads (28.5 GB), beside the tile's
routed ECO for its first 100 minutes. Markers by iteration: 18,505, 2,164,
965, 12, 4, then 1 from iteration 39 to the last (64), one M2 spacing
marker as in run top-route-03.

=====================================  ===========  ===========  ==================
Stage (extracted, SS and FF)           Setup (ps)   Hold (ps)    Note
=====================================  ===========  ===========  ==================
Routed, before the ECO                 -17.0        -21.0        top-route-03: -22.2 and -18.8
Routed ECO (threshold swaps)           -17.0        -15.4        276 swaps (730 before); 5 endpoints below 0 ps (33 before)
Threshold ECO for setup                -0.1         -15.4        37 swaps
Final stage (SS only)                  -25.5        (SS only)    port budgets from the final mean
=====================================  ===========  ===========  ==================

The routed ECO left five hold misses: the scan input ``scan_in[5]`` to
``u_node_fill_port/staging[128]`` (-15.4 ps) and four data inputs of
``g_bank[0].u_macro_b`` (-5.3 to -0.1 ps).

The worst setup path of the routed ECO's report runs from tile 7's
``hit_distance`` to its sorter stage (-17.0 ps). The final stage reports
the fill port's path from ``node_fill_valid`` again (-25.5 ps), through the
same BUFx12f and its 84 enable gates (91.1 ps of wire). The port budgets
count from the registers' mean clock arrival, which the SDC takes when it
is read (``at_mean_arrival``). With the slow and fast corners loaded, as in
the tree, route, repair and ECO stages, the threshold ECO put the port's
launch at 454.3 ps; the final stage, with the slow corner alone, at
479.7 ps. The same path read -0.1 ps in the one and -25.5 ps in the other,
cell for cell. The repairing stages therefore see the port paths about
25 ps better than a session with one corner, and the route repair stage's
+5.4 ps and -3.4 ps (run top-route-04) did not hold for them.

Sign-off Command, Timing and rtl Only
=====================================

The block's whole ``signoff run`` was not repeated on this database; its
timing group and its rtl check were run::

   signoff run signoff/bullhead_rtu.toml --only timing,rtl -j 8 --out build/signoff/top-partial

======================  ==========================================================  ==========================
Check                   Result                                                      Run top-signoff-02
======================  ==========================================================  ==========================
slack                   29 of 36 items pass; setup -11.1 ps at SS at 4 of 35,312    -27.0 ps at 94 endpoints;
                        endpoints (``node_fill_valid`` to                            hold -0.7 ps at TT, -9.6 ps
                        ``u_node_fill_port/write_slot[4]``); hold -4.0, -4.9 and     at FF at 33 endpoints
                        -5.6 ps at SS, TT and FF at 1, 1 and 5 endpoints
                        (``scan_in[5]`` to ``u_node_fill_port/staging[128]`` SI),
                        in the functional and shift modes alike
electrical              7 of 13 items pass; slew over 320 ps at 9 pins at SS, 5    8 pins at SS, worst
                        at TT and 2 at FF, worst ``u_child_line/_4010_/Y``           376.3 ps
                        395.3 ps
parasitics, corners     pass
rtl                     6 of 7 items pass; the two write-only ``u_macro_c``         the same (the ``tool:``
                        macros are again found only in the final netlist (646 s)    row)
======================  ==========================================================  ==========================

The flat timing of both levels' final netlists and SPEF (``make
flat-timing-top``) gave setup -18.9 ps (TNS -179.5 ps) and hold +2.8 ps at
SS, against -34.9 ps (TNS -1,766.4 ps) in run top-signoff-02, and at TT
setup +63.7 ps and hold -2.7 ps at one endpoint (TT passed in run
top-signoff-02). The FF corner, the clock tree check, the scan shift check, the clocks check of
the command and its remaining timing items had not ended when this record
was written, and the drop, power, drc, lvs and function checks were not run
on this block.
