..
   ============================================================================
   top-eco-06.rst : routed ECO of the block with delay-cell hold repair
   ============================================================================

=====================================================
Run top-eco-06: Routed ECO with No Marker Left
=====================================================

The routed ECO ran on the detailed route of run top-route-10 (0 markers,
setup -29.4 ps and hold -30.0 ps on its extracted wires) in the two stages
of ``make``, 15_eco and 15_eco_round2, at 12 threads, followed by the
threshold ECO, the final stage and the views. It was the first ECO with
the tighter port budgets of commit 0032b3f: while the hold repair runs,
the -min budgets of the ``core_clk`` ports stand 12 ps tighter than the
SDC's, because the block's flat timing reads port hold about 10 ps worse
at FF than the sign-off command (run top-signoff-04).

1. Stages
=========

The first round repaired setup and hold on the extracted wires, routed the
473 changed nets in a session of its own and routed the 9 nets on its 5
markers again in one release round, which left none::

   [INFO FLW-0086] ECO round 1: 5 slew, 0 capacitance, 0 fanout misses, hold -30.0 ps, setup -29.4 ps, 0 nets on markers
   [INFO FLW-0119] ECO setup repair: worst setup 5.8 ps after
   [INFO FLW-0121] ECO hold repair: core_clk port -min budgets 12 ps tighter at 615 inputs and 236 outputs
   [INFO RSZ-0032] Inserted 108 hold buffers.
   [INFO FLW-0060] ECO: 241 new or resized cells, 473 nets to route again
   [INFO FLW-0118] ECO routing: session route routed 478 nets, 5 markers
   [INFO FLW-0076] ECO routing: 9 nets on markers, 4 held nets released
   [INFO FLW-0118] ECO routing: session release1 routed 482 nets, 0 markers
   [INFO FLW-0050] 14_eco setup_wns_ps -3.8 setup_tns_ps -4.0 hold_wns_ps -12.7 hold_tns_ps -24.2

The second round read the extraction of those routes and repaired the
rest with 30 new or resized cells, whose 58 nets routed with no marker::

   [INFO FLW-0119] ECO setup repair: worst setup -3.9 ps before
   [INFO FLW-0119] ECO setup repair: worst setup 6.9 ps after
   [INFO RSZ-0032] Inserted 14 hold buffers.
   [INFO FLW-0118] ECO routing: session route routed 58 nets, 0 markers
   [INFO FLW-0050] 14_eco setup_wns_ps 6.9 setup_tns_ps 0.0 hold_wns_ps 0.8 hold_tns_ps 0.0

The threshold ECO found nothing to swap, and the final stage, which times
the slow corner alone, read +6.9 ps setup and +27.6 ps hold.

The table compares the run with run top-eco-05, the ECO of the block
before the delay cells.

=================================  ===============  ===============
Figure                             top-eco-05       top-eco-06
=================================  ===============  ===============
Before the ECO, setup / hold       -40.6 / -20.7    -29.4 / -30.0
First round, hold buffers          229              108
First round, nets routed again     1,641            473
First round, markers at its end    34               0
First round, setup / hold          -3.6 / +1.9      -3.8 / -12.7
Second round, hold buffers         13               14
Second round, markers at its end   21               0
After both rounds, setup / hold    +9.0 / +4.5      +6.9 / +0.8
Time, first / second round         5,634 / 2,522 s  1,917 / 463 s
Peak memory, first round           21.4 GB          18.7 GB
=================================  ===============  ===============

The hold figures of the stages count the SDC's port budgets. The first
round's -12.7 ps after its routes is the hold that its own routes cost
and the second round took back. No router marker is left, so design review
P17 is closed by the delay cells of commit ef10074.

2. Own Checks on the Final Database
===================================

The block's own checks ran on the final database of the run (the
checks-top step of ``make signoff``, 1,055 s)::

   FAIL flat_timing bullhead_rtu ss: setup WNS -1.1 ps TNS -1.1 ps, hold WNS +27.6 ps TNS 0.0 ps (limit 0 ps)
   PASS flat_timing bullhead_rtu tt: setup WNS +137.1 ps TNS 0.0 ps, hold WNS +13.5 ps TNS 0.0 ps (limit 0 ps)
   FAIL flat_timing bullhead_rtu ff: setup WNS +189.5 ps TNS 0.0 ps, hold WNS -5.0 ps TNS -8.2 ps (limit 0 ps)
   PASS clock_tree bullhead_rtu ss: core_clk 23672 sinks insertion min 492.8 mean 531.2 max 580.7 ps, skew 87.9 ps; ...
   PASS clock_tree bullhead_rtu tt: core_clk 23672 sinks insertion min 391.8 mean 418.1 max 473.5 ps, skew 81.6 ps; ...
   PASS clock_tree bullhead_rtu ff: core_clk 23672 sinks insertion min 329.6 mean 354.9 max 413.7 ps, skew 84.1 ps; ...
   PASS four_state_check bullhead_rtu: 0 of 54 control output bits unknown, 0 unknown samples in 320 cycles after reset, 4 flop types delayed
   PASS pin_report bullhead_rtu: 974 pins, 59 west-east twins, 853 south pins in the pin order, 0 mismatches, ...
   PASS slvt_share bullhead_rtu: 19.0% of cells, 18.8% of cell area (limit 25%), final.odb
   PASS macro_instances bullhead_rtu: 7 macros synthesized, 7 in the final netlist

The tighter port budgets cleared the ray-load and result registers of run
top-eco-05 in the flat reading. Two classes were left, and both are paths
that the block meets in its own timing, through the tiles' views:

- SS setup, one endpoint: ``g_tile[3].u_tile`` ``hit_distance[23]`` to
  ``g_tile[3].u_sorter_stage/list_q[39]``, -1.1 ps flat against +6.9 ps
  in the block (its worst setup path). The tile's output arcs read a few
  picoseconds faster than the tile's flat routed timing.
- FF hold, three endpoints: ``scan_in[5]``, ``scan_in[4]`` and
  ``scan_in[6]`` to the scan inputs of port registers, -5.0, -2.6 and
  -0.5 ps flat. The scan ports keep a functional budget from the same mean
  as the data ports, but the ECO had not tightened them.

Commit 8fe1517 adds the scan ports to the tighter hold budgets and gives
the setup repair 8 ps more clock uncertainty at the 213 registers that
capture tile outputs within 50 ps of setup. A session on the database of
the second round showed both classes under the tightened constraints and
back at the block's figures once they were lifted::

   [INFO FLW-0122] ECO setup repair: 8 ps more uncertainty at 213 registers that capture tile outputs
   [INFO FLW-0121] ECO hold repair: core_clk port -min budgets 12 ps tighter at 624 inputs and 244 outputs
   tightened worst setup -1.1 hold -5.4
   restored worst setup 6.9 hold 0.8

The ECO of that commit is recorded in run top-eco-07. The database of this
run was kept, and its sign-off run is recorded in run top-signoff-05.
