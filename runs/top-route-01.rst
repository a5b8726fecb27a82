..
   ============================================================================
   top-route-01.rst : block scan stitching and clock tree
   ============================================================================

==============================================
Run top-route-01: Block Scan and Clock Tree
==============================================

The placed block of run top-07 was read back from its DEF against the
routed tile's LEF (``flow/bullhead_rtu/tile_views.tcl``), since the placed
abstract leaves M3 and M4 open over the tiles. The tile's views came from
run tile-route-07. The run was made with ``make route-top THREADS=8``.

Scan
====

``flow/bullhead_rtu/scan_stitch.tcl`` put the top's 9,619 core_clk flops
on chains 4 to 7 and the 314 ring_clk flops on chain 8, each chain by bands
of placement. No chain ends on a synchronizer's first stage::

   chain 4: 2404 flops, scan_in[4] to scan_out[4]
   chain 8: 314 flops, scan_in[8] to scan_out[8]
   9933 links, 38443.1 um between flop centres

Clock Tree
==========

Three clock trees on the placement of run top-07 came before this one.
With the clock pin at the east corner (the placement of run top-06), the
port's net needed three repeaters to reach the root, and the flops' mean
arrival was 665 ps. With the pin at the west end of the tile rows and LVT
buffers it was 632 ps, and with SLVT buffers and clusters of 30 flops within
40 um it was 571 ps. This run uses the last setting. The tree builder
balances the gated branches against the tiles' internal latency of the
Liberty view (200.7 ps at SS) with 145 delay buffers.

Each SRAM has a clock gate of its own, which ``clock_hooks.tcl`` takes off
the clock before the tree is built. Afterwards each gate joins the tree
buffer, within 250 um, whose arrival plus the gate's delay comes nearest
to 50 ps ahead of the flops' mean::

   g_bank[0].u_macro_a_gate  clkbuf_1_0_0_core_clk  519.5 ps, target 519.0 ps, 114 um away
   g_bank[1].u_macro_b_gate  delaybuf_120_core_clk  521.3 ps, target 519.0 ps, 235 um away

Timed afterwards with propagated clocks, the SRAM clock pins arrive at
518.6 to 601.4 ps, so the bank 1 macros, whose buffers stand 191 to 235 um
away, come 10 to 50 ps later than planned. The tile clock pins arrive at
319.5 to 368.7 ps and the top's 9,619 core flops at 602.4 ps on average
(SS, late arrival).

Repair
======

The tree left setup at -220.0 ps and hold at -131.7 ps over 6,891
endpoints. Repair at both corners inserted 13,572 hold buffers and ended
at -136.8 ps of setup (TNS -399.8 ps) and +12.3 ps of hold. The endpoints
that still fail are the clock gates of the fill port, whose enables come
from ``node_fill_valid`` through the arbiter::

   node_fill_valid (in)        input external delay 515.0, arrival 1162.0
   u_node_fill_port/u_upper_gate/u_icg/ENA             1440.9
   gate clock pin             1338.5, setup 89.8 ps    slack -220.3 before repair

The gate's clock pin arrives 207 ps ahead of the flops that it feeds, and
the input budget leaves no room for that lead. Such a gate needs its enable
from a register, or the fill registers need a data enable in place of the
gate. That is an RTL change, left for the next round with this report as
its reason.

Global Routing
==============

Global routing on M2 to M7 ended without overflow, before and after
repair::

   M2   34.34%   M3   26.72%   M4   29.19%   M5   16.48%   M6   11.63%   M7    4.71%
   Total wirelength: 1040791 um, 79066 nets

Timing on the global routes started at -100.6 ps of setup and -36.7 ps of
hold. Repair inserted 435 buffers on 249 nets with slew misses, resized 112
cells and inserted 1,203 hold buffers, and ended at -85.0 ps of setup (TNS
-425.4 ps, the fill port's clock gates again) and +10.6 ps of hold. The
first attempt of this stage stopped in legalization, because 49 buffers
that repair had put on long wires over the tiles stood further from a row
than the legalizer's default reach. The block now lets them move up to
1,000 sites and 400 rows (``route_max_displacement``). The stage took
35 min, most of it in single-threaded hold repair at both corners.
