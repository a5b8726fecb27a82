..
   ============================================================================
   top-eco-07.rst : routed ECO with flat margins, own checks and sign-off
   ============================================================================

=========================================================
Run top-eco-07: Routed ECO with Margins for Flat Timing
=========================================================

The routed ECO ran again on the detailed route of run top-route-10, with
commit a96ba37 (``make -k TOP_THREADS=12`` of the final database and the
views, then ``make -k -j2 TILE_THREADS=8 TOP_THREADS=12 signoff``). Against
run top-eco-06 it adds the scan ports to the tighter port hold budgets,
gives the setup repair 8 ps more clock uncertainty at the registers that
capture tile outputs, and removes the four tree-stage buffers that have
no input and no load. The sign-off configuration was that of commit
4dc6b38, with the read-back crossing under the netlist's names.

1. Stages
=========

::

   [INFO FLW-0123] ECO: 4 cells with no input and no load removed: wire109 wire110 wire111 wire112
   [INFO FLW-0119] ECO setup repair: worst setup -29.4 ps before
   [INFO FLW-0122] ECO setup repair: 8 ps more uncertainty at 277 registers that capture tile outputs
   [INFO FLW-0119] ECO setup repair: worst setup 3.6 ps after
   [INFO FLW-0121] ECO hold repair: core_clk port -min budgets 12 ps tighter at 624 inputs and 244 outputs
   [INFO RSZ-0032] Inserted 111 hold buffers.
   [INFO FLW-0118] ECO routing: session route routed 500 nets, 5 markers
   [INFO FLW-0118] ECO routing: session release1 routed 504 nets, 0 markers
   [INFO FLW-0050] 14_eco setup_wns_ps -3.9 setup_tns_ps -4.4 hold_wns_ps -12.8 hold_tns_ps -24.4

The second round repaired setup from -4.0 to +7.2 ps and hold with 14
buffers, and routed its 65 nets with no marker. The threshold ECO made no
swap::

   [INFO FLW-0050] 14_eco setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 7.6 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0

The table compares the stages with run top-eco-06.

=================================  ===============  ===============
Figure                             top-eco-06       top-eco-07
=================================  ===============  ===============
First round, hold buffers          108              111
First round, nets routed again     473              493
Markers after each round           0 / 0            0 / 0
After both rounds, setup / hold    +6.9 / +0.8      +7.6 / +0.7
Time, first / second round         1,917 / 463 s    1,949 / 549 s
=================================  ===============  ===============

2. Own Checks
=============

The checks-top step ended with exit status 2 after 1,302 s::

   FAIL flat_timing bullhead_rtu ss: setup WNS -0.4 ps TNS -0.4 ps, hold WNS +27.6 ps TNS 0.0 ps (limit 0 ps)
   PASS flat_timing bullhead_rtu tt: setup WNS +137.1 ps TNS 0.0 ps, hold WNS +18.1 ps TNS 0.0 ps (limit 0 ps)
   PASS flat_timing bullhead_rtu ff: setup WNS +189.5 ps TNS 0.0 ps, hold WNS +0.7 ps TNS 0.0 ps (limit 0 ps)
   PASS clock_tree bullhead_rtu ss: core_clk 23672 sinks insertion min 492.8 mean 531.2 max 580.7 ps, skew 87.9 ps; ...
   PASS clock_tree bullhead_rtu tt: core_clk 23672 sinks insertion min 391.8 mean 418.1 max 473.5 ps, skew 81.6 ps; ...
   PASS clock_tree bullhead_rtu ff: core_clk 23672 sinks insertion min 329.6 mean 354.9 max 413.7 ps, skew 84.1 ps; ...
   PASS four_state_check bullhead_rtu: 0 of 54 control output bits unknown, 0 unknown samples in 320 cycles after reset, 4 flop types delayed
   PASS pin_report bullhead_rtu: 974 pins, 59 west-east twins, 853 south pins in the pin order, 0 mismatches, ...
   PASS slvt_share bullhead_rtu: 19.0% of cells, 18.8% of cell area (limit 25%), final.odb
   PASS macro_instances bullhead_rtu: 7 macros synthesized, 7 in the final netlist

The scan inputs now meet hold at FF in the flat reading (+0.7 ps). The
one setup miss at SS is the same tile crossing as in run top-eco-06
(``g_tile[3].u_tile`` ``hit_distance[23]`` to
``g_tile[3].u_sorter_stage/list_q[39]``), now -0.4 ps against -1.1 ps.
With the added uncertainty the setup repair could not take that path to
its margin, and the block's own timing reads it at about +7.6 ps.

3. Sign-off Run
===============

The block's whole sign-off run (``signoff run signoff/bullhead_rtu.toml -j
12``, 2,397 s) passed 27 checks and failed three::

   FAIL  drc          3 of 5 items passed, 2324 s
           fail rule/M2.S.6: 23 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (98.63, 144.28) ...; stock blocks have none
           fail rule/M3.S.6: 22 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (272.62, 10.83) ...; stock blocks have none
   FAIL  routing      5 of 9 items passed, 2386 s
           fail rules/Corner_Spacing/M2: 33 ...
           fail rules/Corner_Spacing/M3: 39 ...
           fail rules/Corner_Spacing/M4: 2 ...
           fail rules/Corner_Spacing/M5: 1 ...
   FAIL  record       13 of 24 items passed, 0 s
   SIGNOFF FAIL bullhead_rtu (not signed off): 27 passed; failed: routing, drc, record; not applicable: frozen, antenna, rebuilt, faults

The structure and crossings checks, which failed in run top-signoff-05,
passed. The figures of the checks that passed are listed below.

=========================  ==================================  ====================
Figure                     Measured                            Limit
=========================  ==================================  ====================
Setup, SS / TT / FF        +7.6 / +126.4 / +178.1 ps           >= 0
Hold, SS / TT / FF         +27.6 / +18.6 / +0.7 ps             >= 0
Clock skew                 82.7 ps                             100 ps
Port skew, core_clk        43.3 / 44.9 / 45.2 ps               47.15 ps
Clock slew at TT           42.1 ps                             60 ps
Mean core_clk arrival      503.0 / 401.2 / 345.0 ps            none
Mean ring_clk arrival      221.3 / 167.8 / 138.6 ps            none
Worst slew, SS             310.9 ps                            320 ps
Static IR, VDD / VSS       1.52% / 2.10% (10.6 / 14.7 mV)      2.25%
Power                      251.3 mW                            none
Die area                   133,709 um2                         140,000 um2
=========================  ==================================  ====================

The setup path at SS is the tile crossing that the flat check reads at
-0.4 ps, and the hold path at FF runs from a sorter stage register to the
result buffer. The record check fails because ``runs/signoff.csv`` still
holds the figures of the block before the revision. Drc and routing fail on
one class, corner-to-corner spacing on M2 to M5, which the router does not
see in its own global-route cells (run top-drc-01).

The view arcs of the block against its flat routed timing failed at every
corner (``make compare-views-top``: 15, 9 and 2 of 3,306 arcs outside 10
ps, all of them arcs of ``scan_in[0]`` to ``scan_in[3]``, worst -23.2 ps at
SS). The scan shift of all nine chains passed (2,408 s), and the tile's
steps passed again.
