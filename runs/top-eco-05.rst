..
   ============================================================================
   top-eco-05.rst : routed ECO of the block of run top-route-09
   ============================================================================

==============================================
Run top-eco-05: Routed ECO of the Present Block
==============================================

The routed ECO ran on the detailed route of run top-route-09 (commit
4c05d78, 12 threads in the stage's session, every router run in a session
of its own at 8 threads). It is the first ECO of the block that ran to its
end since the router runs were moved out of the stage's session.

1. First Round (``15_eco``)
===========================

On the extracted wires of the detailed route the block missed setup by
-40.6 ps at SS, again at the SRAM write data behind ``fill_waiting``
(design review, P15), and hold by -20.7 ps::

   [INFO FLW-0050] 14_eco_before setup_wns_ps -40.6 setup_tns_ps -853.7 hold_wns_ps -20.7 hold_tns_ps -2320.3
   [INFO FLW-0086] ECO round 1: 6 slew, 0 capacitance, 0 fanout misses, hold -20.7 ps, setup -40.6 ps, 2 nets on markers
   [INFO FLW-0119] ECO setup repair: worst setup -40.6 ps before
   [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
   [INFO FLW-0119] ECO setup repair: worst setup 8.2 ps after
   [INFO RSZ-0032] Inserted 229 hold buffers.
   [INFO FLW-0060] ECO: 834 new or resized cells, 1641 nets to route again

The slew repair resized 6 cells and inserted 3 buffers. The router's
sessions then ran as follows:

===========  =====================  =======
Session      Nets routed            Markers
===========  =====================  =======
route        1,641 changed nets     83
release1     1,708 (67 released)    30
release2     1,723 (15 released)    28
release3     1,726 (3 released)     34
===========  =====================  =======

Every marker left after the third release round lies in one 30 x 10 um
window at x = 60 to 90 um, y = 0 to 10 um, among the capture registers of
the ray-load port and the hold buffers at their pins (run top-route-09,
section 3)::

        16 violation type: Short
        12 violation type: Lef58EolKeepOut
         4 violation type: Metal Spacing
         1 violation type: Lef58CutSpacingTable
         1 violation type: Lef58SpacingEndOfLine

The release rounds cannot clear a window in which every track is taken,
because each round only moves the wires of the nets that it frees. The
stage ended after 5,634 s with a peak of 21.4 GB in its own session, so
moving the router runs out of it removed the memory fault of run
top-eco-04::

   [INFO FLW-0078] ECO routing: 29 nets on markers after routing
   [INFO FLW-0050] 14_eco setup_wns_ps -3.6 setup_tns_ps -22.0 hold_wns_ps 1.9 hold_tns_ps 0.0

2. Second Round (``15_eco_round2``)
===================================

The second round read the first round's extracted wires and timed the
port budgets again on them::

   [INFO FLW-0050] 14_eco_ports setup_wns_ps -2.3 setup_tns_ps -12.1 hold_wns_ps 1.9 hold_tns_ps 0.0
   [INFO FLW-0086] ECO round 1: 0 slew, 0 capacitance, 0 fanout misses, hold 1.9 ps, setup -2.3 ps, 29 nets on markers
   [INFO FLW-0119] ECO setup repair: worst setup 9.7 ps after
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0060] ECO: 20 new or resized cells, 39 nets to route again

The router's first session routed the 40 changed nets with one marker. It
cannot see the 34 markers between held nets that the first round left, so
the release rounds took up the nets that those markers name:

===========  ========================  =======
Session      Nets routed               Markers
===========  ========================  =======
route        40 changed nets           1
release1     69 (29 on old markers)    28
release2     70 (1 released)           21
===========  ========================  =======

A third round had no new net to release. The stage took 2,522 s with a
peak of 12.8 GB::

   [INFO FLW-0078] ECO routing: 23 nets on markers after routing
   [INFO FLW-0050] 14_eco setup_wns_ps 9.0 setup_tns_ps 0.0 hold_wns_ps 4.5 hold_tns_ps 0.0
           13 violation type: Short
            6 violation type: Lef58EolKeepOut
            1 violation type: Metal Spacing
            1 violation type: Lef58CutSpacingTable

The threshold ECO that follows found nothing to swap::

   [INFO FLW-0065] 0 threshold swaps
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 9.0 setup_tns_ps 0.0 hold_wns_ps 4.5 hold_tns_ps 0.0

3. Figures
==========

The table gives the stage figures at SS (setup) and FF (hold) on each
round's extracted wires.

========================  ==========  =========  ============  =======
Point                     Setup       Hold       Slew misses   Markers
========================  ==========  =========  ============  =======
Detailed route            -40.6 ps    -20.7 ps   6             1
After round 1             -3.6 ps     +1.9 ps    0             34
Round 2, ports timed      -2.3 ps     +1.9 ps    0             34
After round 2             +9.0 ps     +4.5 ps    not counted   21
========================  ==========  =========  ============  =======

4. Own Checks on the Final Database
===================================

The final stage, the views and the project's own block checks followed
on the database of the second round, with its 21 markers (``make -k -j2
signoff`` of commit 4c05d78). The clock tree check passed at every corner
over all 23,672 sinks of ``core_clk`` across the hierarchy, and the flat
timing of the block with its eight tiles passed at SS and TT and missed
hold at FF at ten port capture and result registers::

   PASS flat_timing bullhead_rtu ss: setup WNS +7.9 ps TNS 0.0 ps, hold WNS +16.6 ps TNS 0.0 ps (limit 0 ps)
   PASS flat_timing bullhead_rtu tt: setup WNS +125.2 ps TNS 0.0 ps, hold WNS +6.1 ps TNS 0.0 ps (limit 0 ps)
   FAIL flat_timing bullhead_rtu ff: setup WNS +177.6 ps TNS 0.0 ps, hold WNS -4.4 ps TNS -41.0 ps (limit 0 ps)
   PASS clock_tree bullhead_rtu ss: core_clk 23672 sinks insertion min 502.9 mean 542.6 max 583.6 ps, skew 80.7 ps; ...
   PASS clock_tree bullhead_rtu tt: core_clk 23672 sinks insertion min 401.8 mean 428.2 max 471.0 ps, skew 69.2 ps; ...
   PASS clock_tree bullhead_rtu ff: core_clk 23672 sinks insertion min 341.1 mean 364.3 max 410.4 ps, skew 69.4 ps; ...

The worst hold path at FF runs from ``ray_load_data[249]`` to its capture
register (-4.4 ps), and eight of the ten misses are ray-load capture
registers, the class of design review P17. The rest of the block checks,
the scan shift of the block and the block's sign-off run had not ended
when the record was written.

5. Open
=======

The 21 markers in the ray-load port's strip stand, so the block cannot
pass its routing and DRC checks on this database. Setup and hold meet on
the stages' own timing, which the sign-off command has still to confirm. The cause is the density of
hold buffers at the port pins (run top-route-09, section 3), and the fix
belongs before the detailed route, not in the ECO.
