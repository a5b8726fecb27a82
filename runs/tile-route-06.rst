..
   ============================================================================
   tile-route-06.rst : box_tile clock tree and routing at both corners
   ============================================================================

==========================================================
Run tile-route-06: Clock Tree and Routing at Both Corners
==========================================================

The placed tile of run tile-06 was taken through scan stitching, the clock
tree, global and detailed routing again with 8 threads. Placement reproduced
run tile-06 exactly (29,820 cells, +34.8 ps). The run differs from
tile-route-02 and -03 in three ways.

- Timing repair at the clock tree and at global routing loads the slow and
  the fast corner together (``flow/common/open.tcl`` with
  ``FAST_LIB_FILES``), so hold is repaired at FF as well as at SS.
- The tree builder balances ``hold_q``, the one flop on the ungated clock
  root, with a chain of six BUFx12 LVT buffers. That chain grows by 1.5
  times from FF to SS while the gated branches grow by 2.1 times, so
  ``hold_q`` was clocked 25 ps late at FF and 25 ps early at SS. It missed
  hold at FF and had no setup margin at SS at once.
- ``flow/backend/cts.tcl`` now rebuilds each such chain from BUFx2 RVT
  buffers and shortens it while that evens out the setup and hold slack of
  the flops that it feeds.

The clock tree stage was run with the version of ``flow/backend/cts.tcl``
that ran the SRAM clock pins through a reach test of its own. That part
applies only to a level that names early macros, and the later version moves
it into ``flow/bullhead_rtu/clock_hooks.tcl``. For box_tile the two do the
same.

Clock Tree
==========

The chain rebuild reported::

   [INFO FLW-0057] delay chain from delaybuf_1_core_clk: 5 stages of BUFx2_ASAP7_75t_R,
                   setup 23.6 to 2.4 ps, hold -14.5 to 6.1 ps

Repair then added 1,969 hold buffers at both corners (741 at SS alone in
tile-route-02). The stage figures, estimated from placement, are listed
below.

====================  =========  =========  =====================================
Stage                 Setup WNS  Hold WNS   Clock (SS, min / mean / max, spread)
====================  =========  =========  =====================================
Tree built            -42.0 ps   -30.5 ps   223.5 / 236.7 / 247.8 ps, 24.2 ps
After repair          +6.1 ps    +5.0 ps    221.7 / 234.9 / 245.9 ps, 24.2 ps
Global route          +9.1 ps    +2.0 ps
====================  =========  =========  =====================================

Routing
=======

Global routing ended without overflow (M2 60.3%, M3 41.7%, M4 37.6%, M5
3.2%) and added 17 hold buffers. The router converged in seven iterations
in 40 min (8 threads, 10.5 GB), as listed below.

=========  ==========
Iteration  Violations
=========  ==========
0          8,281
1          952
2          687
3          6
4          1
5          1
6          0
=========  ==========

The routed tile has 144,092 um of wire and 323,508 vias. Extracted at SS,
its setup slack is +18.5 ps. Hold fails at one endpoint, ``hold_q`` from the
``hold`` port, by 2.9 ps at SS: the rebuilt chain now clocks it a little late
at SS instead of at FF. That endpoint is left to the routed ECO.
