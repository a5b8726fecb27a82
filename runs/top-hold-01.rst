..
   ============================================================================
   top-hold-01.rst : hold repair with delay cells, tree and global routes
   ============================================================================

===========================================
Trial top-hold-01: Hold Repair with Delay Cells
===========================================

Runs top-route-09 and top-eco-05 left 34 router markers in the port strip
at the south edge, where the hold cells of the fill and ray-load inputs
stand at their pins. The stages' don't-use list bars every ``*xp*`` cell of
the kit, and with it the delay cells ``HB1xp67`` to ``HB4xp67``, so the hold
repair could build its delay from buffers only. The trial freed the four
delay cells for the hold repair alone (``unset_dont_use`` before
``repair_timing -hold`` and ``set_dont_use`` after it) in copies of the
tree and global-route stages, and ran both on the scan-stitched database
of run top-route-09 at 4 and 6 threads. The route repair ran after them at
4 threads with the block's settings as committed (commit ef10074), whose
wrapper of ``repair_timing`` frees the delay cells in the same way. Nothing
else changed.

1. Results
==========

The table compares the trial with run top-route-09 (same input database,
same settings otherwise).

=====================================  ===============  ===============
Figure                                 top-route-09     top-hold-01
=====================================  ===============  ===============
Tree stage, hold cells inserted        9,099            5,312
Tree stage, setup / hold               +4.3 / +10.0 ps  +4.3 / +10.0 ps
Tree stage, design area                80,457 um2       80,226 um2
Global routes, before repair           -75.6 / -5.2 ps  -66.6 / -3.5 ps
Global routes, hold cells inserted     1,347            233
Global routes, after repair            -2.9 / +7.4 ps   -3.2 / +11.6 ps
Global routes, setup TNS               -23.9 ps         -5.5 ps
Routed nets                            86,767           80,816
Wire length                            1,035,923 um     1,015,769 um
Overflow                               0                0
Route repair, hold cells inserted      29               7
Route repair, setup / hold             +5.3 / +15.0 ps  +5.5 / +15.0 ps
=====================================  ===============  ===============

The lines of the trial's logs::

   [INFO RSZ-0046] Found 7257 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5312 hold buffers.
   [INFO FLW-0050] 11_cts setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   [INFO RSZ-0032] Inserted 233 hold buffers.
   [INFO FLW-0050] 12_global_route setup_wns_ps -3.2 setup_tns_ps -5.5 hold_wns_ps 11.6 hold_tns_ps 0.0
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.5 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The cell area of the bottom 10 um of the port strip, in 10 x 10 um
windows between x = 20 and 100 um after the tree stage, fell from 0.50 to
0.79 of the window to 0.32 to 0.72, and the hold cells in a window from
348 to 490 to 105 to 197. The windows above them lie mostly under the
memory column's lowest macro row, which begins at y = 15.12 um, so the
strip under the column is 15 um tall, and its cells crowd its lower
10 um at the pins.

2. Decision
===========

The block's backend settings free the delay cells for every hold repair of
the block, the routed ECO's included (``flow/bullhead_rtu/backend_settings.tcl``).
The tile keeps its settings, so its sign-off stands. The change has not
been routed in detail. A clock tap for the capture registers ahead of the
other registers, the second cause named in run top-route-09, was not
tried.

3. Second Trial: Capture Registers Ahead
========================================

A second trial (top-hold-02) added to the settings above a clock lead of
40 ps for the capture registers of the fill, ray-load and request ports.
Their gates (``*/u_capture/u_capture_gate/*``) formed groups of their own,
whose target lay 40 ps ahead of the registers' target, as the SRAM group's
does. It ran on the same scan-stitched database at 6 threads, in a copy of
the flow that was not committed::

   [INFO FLW-0105] group capture2: 598 clock pins at SS, 497.5 to 509.1 ps, mean 503.5 ps
   [INFO FLW-0050] 11_cts_tree setup_wns_ps -200.1 setup_tns_ps -107274.1 hold_wns_ps -65.0 hold_tns_ps -43142.9
   [INFO RSZ-0032] Inserted 2551 hold buffers.
   [INFO FLW-0050] 11_cts setup_wns_ps 4.1 setup_tns_ps 0.0 hold_wns_ps 10.5 hold_tns_ps 0.0

The tree stage inserted 2,551 hold cells, against 5,312 with the delay
cells alone. In the window of the ray-load port (x = 60 to 100 um, y = 0
to 10 um), where the markers of run top-eco-05 lay, the hold cells fell
only from 703 to 643, and 193 of them now stood between the capture
registers and the port's ``waiting_data`` registers, which the lead
launches earlier. The 5% derate of the clock paths, which no common path
shares between a port's reference register and its capture register,
still leaves most ray-load bits one delay cell short. The lead also
brings the earliest sink (497.5 ps) 12 ps ahead of the earliest SRAM clock
pin (509.5 ps) and 18 ps ahead of the tiles' earliest registers (tile pin
333.3 ps and the tile's shortest path 181.8 ps), more than the 10 ps
margin of the planned skew across the hierarchy (specification,
section 6).

The lead was therefore not taken: it buys little where the markers are,
and it spends the skew margin.
