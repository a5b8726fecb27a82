..
   ============================================================================
   tile-route-03.rst : global and detailed routing of box_tile
   ============================================================================

======================================
Run tile-route-03: Routing of the Tile
======================================

The tile was routed on M2 to M5 with 4 threads, clocks on M4 and M5. Global
routing (``flow/backend/global_route.tcl``) used layer adjustments of 0.40
on M2 and 0.25 on M3 to M5, and ended without overflow in 5 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              129838         76851           59.19%             0 /  0 /  0
   M3              231587         94287           40.71%             0 /  0 /  0
   M4              174412         63205           36.24%             0 /  0 /  0
   M5              172443          4616            2.68%             0 /  0 /  0
   Total           708280        238959           33.74%             0 /  0 /  0

Timing on the global routes was repaired once more, which added 14 hold
buffers and left setup at 11.0 ps and hold at 1.9 ps (SS, estimated from the
routes). ``check_antennas`` found nothing, since the ASAP7 technology LEF
states no antenna rules, and the kit has no diode cell to repair with.

Detailed Routing
================

The first attempt stopped in filler placement, because a row's implant
takes fill of its own flavour and only LVT fill had been offered::

   [ERROR DPL-0050] No fillers found for RVTN.

Fill of all three flavours was then offered, and ``detailed_route`` no longer
takes ``-bottom_routing_layer`` (``DRT-0509``), so the layers are set with
``set_routing_layers``. Fill is placed ahead of the router, so that it routes
around the decap shapes. The router converged in five iterations, as listed
below.

=========  ==========  ==========
Iteration  Violations  Elapsed
=========  ==========  ==========
0          8,072       15:17
1          950         21:09
2          590         13:17
3          9           5:39
4          0           0:16
=========  ==========  ==========

Pin access took 3:50 and the whole stage 60 min (3:32 h of CPU at 4 threads,
9.4 GB). The routed tile has 139,841 um of wire (M2 38,280 um, M3 57,227 um,
M4 42,715 um, M5 2,484 um) and 314,132 vias.

Timing After Routing
====================

``flow/backend/final.tcl`` extracted the routed tile with the platform's
OpenRCX rules and timed it at SS. Setup improved to 57.9 ps, and hold failed
at four endpoints::

   [INFO FLW-0051] 14_final clock_pins 1658 insertion_min_ps 167.0
                   insertion_mean_ps 175.6 insertion_max_ps 216.0 spread_ps 49.1
   [INFO FLW-0050] 14_final setup_wns_ps 57.9 setup_tns_ps 0.0
                   hold_wns_ps -35.0 hold_tns_ps -70.8

   Startpoint: hold (input port clocked by core_clk)
   Endpoint: hold_q$_SDFF_PN0_
     146.9  146.9   clock network delay (propagated)
     216.0  216.0   clock network delay (propagated)
     -35.0   slack (VIOLATED)

``hold_q`` is the only flop on the ungated root of ``core_clk``. The tree
builder balanced its one-sink branch with delay buffers against the gated
branches as estimated on M5. Once extracted, the gated branches came out
60 ps faster and that branch only 22 ps faster, so ``hold_q`` is clocked
40 ps after the mean, and paths into it lose hold. The port paths are
budgeted from the mean arrival with a minimum delay of 0, and at FF the
ray bus inputs into the hop registers missed too. The figures of the three
corners were the following.

======  =========  ==========  ==========  ==============  ======
Corner  Setup WNS  Hold WNS    Hold TNS    Insertion       Spread
======  =========  ==========  ==========  ==============  ======
SS      57.9 ps    -35.0 ps    -70.8 ps    167 to 216 ps   49 ps
TT      78.7 ps    -32.3 ps    -137.7 ps   120 to 160 ps   40 ps
FF      91.9 ps    -33.9 ps    -299.3 ps   94 to 129 ps    34 ps
======  =========  ==========  ==========  ==============  ======

The hold misses were taken to a repair on the routed database
(tile-route-04).

Stream and Views
================

``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` were written in
43 s. The GDS was streamed by KLayout with the layer map of the platform's
technology file and the three Vt libraries' GDS, and the merge reported
``All LEF cells have matching GDS/OAS cells`` and no orphan cell. The
abstract LEF and the Liberty views at SS, TT and FF were written in one
session a corner, 41 to 48 s each, from the routed and extracted database,
with the clock port undriven. They carry the hold misses above.

Not checked in this run: the kit's DRC deck and LVS (signoff), and repair of
hold at more than one corner in one session.
