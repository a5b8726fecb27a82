..
   ============================================================================
   top-route-02.rst : block clock tree in three parts
   ============================================================================

========================================
Run top-route-02: Block Clock Tree Parts
========================================

The block was placed twice in this round (rows top-08 and top-09 of
``runs/runs.csv``) and its tree built on early tile views: the abstract
and SS/FF Liberty of the tile's global-routed database (tile-route-09),
written one corner a session by ``make early-views-tile``. The routed
tile's views take over at the routed ECO. All runs used ``THREADS=7``.

Trial Trees on Placement top-08
===============================

Placement top-08 has the fill port's first fix, a clock gate for each
32-bit group (commit f88dabf). Trial trees were built on its scan-stitched
database with the tree step of ``flow/backend/cts.tcl`` and the hooks of the
time, without repair, and timed with the placement estimate at SS:

=======================================================  ===============================================
Tree                                                     Result
=======================================================  ===============================================
Gates whole, tiles and SRAM gates off the tree           flops 515 (10%) / 546 (50%) / 625 ps (latest);
                                                         delay-buffer chains of up to eleven stages
Gates split, tiles and SRAM gates hung on the tree       flops' mean 465 ps before the hooks, 506 after;
                                                         tile pins 253 to 376 ps
Gates split, tiles left to the builder                   flops' mean 647 ps, tile pins 372 to 406 ps
Gates split, tiles and SRAMs on branches from the port   flops' mean 470 ps; tile pins 352 to 360 ps
                                                         (target 254); SRAM pins 376 to 533 ps
Same, SRAM gates as ICGx4 SLVT at the macro pin          SRAM pins 379 to 407 ps (target 415)
Same, tiles tapped from the register tree                tile pins 248 to 312 ps (target 254)
=======================================================  ===============================================

The first trial shows where the time went. The read register's clock gate
fed 778 flops over 299 um, 107 to 174 ps below the gate, and the builder
matched every other branch to the deepest gated subtree with chains of
delay buffers. An SRAM clock pin loads its gate with 25 fF, which took an
ICGx1 about 200 ps. These findings shaped ``flow/bullhead_rtu/clock_hooks.tcl``
(specification, section 6).

A full tree stage on placement top-08 then found the fill port's 32-bit
gates clocked 166 ps ahead of their registers and their enables from
``node_fill_valid`` short by 209.5 ps. That was the reason for the RTL change
of commit b4d4ff3 (data enable behind the hold gate), placed as top-09.

Clock Tree on Placement top-09
==============================

``make cts-top THREADS=7``; the stage took 821 s::

   [INFO FLW-0082] 42 clock gates split into 212 further copies
   [INFO FLW-0084] flops' mean arrival 456.7 ps
   [INFO FLW-0083] g_tile\[0\].u_tile/core_clk tapped from delaybuf_116_core_clk: 233.5 ps as built, 0 delay stages, 233.5 ps, target 245.6 ps
   [INFO FLW-0083] g_tile\[4\].u_tile/core_clk tapped from clkbuf_1_1_0_core_clk: 290.7 ps as built, 0 delay stages, 290.7 ps, target 245.6 ps
   [INFO FLW-0056] sram branch: 7 sinks, 314.0 ps as built, 4 delay stages, 396.2 to 423.8 ps (mean 414.5), target 416.7 ps
   [INFO FLW-0050] 11_cts_tree setup_wns_ps -165.6 setup_tns_ps -104764.2 hold_wns_ps -62.2 hold_tns_ps -21488.8
   [INFO RSZ-0032] Inserted 9015 hold buffers.
   [INFO FLW-0050] 11_cts setup_wns_ps -6.1 setup_tns_ps -98.1 hold_wns_ps 13.4 hold_tns_ps 0.0

Timed after the stage with the placement estimate at SS, the 9,634 core
clock sinks of the top arrive at 424 ps (1%), 451 ps (10%), 469 ps (mean),
495 ps (99%) and 519 ps at the latest; the tile clock pins at 236 to 293 ps,
and the SRAM clock pins at 396 to 424 ps. Tiles 3, 4 and 5 stand 37 to 48 ps
after their target, because no register-tree buffer within reach was early
enough. The fill data enable is now a path from ``node_fill_valid`` to the
beat registers' data inputs, through a fan-out of 650; it started at
-165.6 ps and holds the stage's worst setup at the end, -6.1 ps into
``u_node_fill_port/upper_beat[290]``.

Against run top-route-01 the stage ends at -6.1 ps instead of -136.8 ps of
setup, with 9,015 hold buffers instead of 13,572, and the top flops' mean
arrival is 469 ps instead of 602 ps.

Global Routing
==============

``make route-top THREADS=7`` for global routing (802 s), on M2 to M7 without
overflow::

   M2   30.61%   M3   22.40%   M4   25.65%   M5   15.01%   M6   11.20%   M7    5.37%
   Total wirelength: 942859 um
   [INFO FLW-0050] 12_global_route_unrepaired setup_wns_ps -46.7 setup_tns_ps -2997.0 hold_wns_ps -9.5 hold_tns_ps -60.0
   [INFO RSZ-0038] Inserted 99 buffers in 79 nets.
   [INFO RSZ-0032] Inserted 568 hold buffers.
   [INFO FLW-0050] 12_global_route setup_wns_ps -10.8 setup_tns_ps -170.0 hold_wns_ps 11.6 hold_tns_ps 0.0

The worst setup path runs from tile 7's ``hit_distance[3]`` (the tile view's
clock to output, 321.6 ps) into ``g_tile[7].u_sorter_stage/out_lanes[172]``,
whose clock arrives at 411.8 ps, 58 ps before the flops' mean.

Detailed Routing
================

Detailed routing was restarted with ``make route-top THREADS=11`` once the
tile's routing had ended. It took 2 h 42 min and 28.8 GB, and left one
marker after 60 iterations::

   iteration 0: 18,225 markers (41 min; most on M2: 5,700 end-of-line keep-out, 3,452 recheck, 1,385 shorts)
   iteration 1: 2,002     iteration 2: 1,084     iterations 17 to 24: 2     iterations 25 to 60: 1
   violation type: Metal Spacing, net:VSS net:delaynet_122_core_clk, (189.219, 104.769) on M2

``runs/images/bullhead_rtu_routed.png`` is the routed block, drawn by
``flow/backend/route_image.tcl`` from ``14_detail_route.odb``.

Routed ECO, Started
===================

``make final-top THREADS=11`` started the routed ECO on the routed tile's
views, after ``scripts/compare_lef_abstract.py`` found the early and routed
abstracts equal. Its first report read::

   [INFO FLW-0050] 14_eco_before setup_wns_ps 30.2 setup_tns_ps 0.0 hold_wns_ps -32.0 hold_tns_ps -13198.4
   [INFO RSZ-0046] Found 1984 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2533 hold buffers.
   [INFO FLW-0060] ECO: 2543 new or resized cells, 4938 nets to route again

These figures are wrong and were withdrawn: the SPEF read had left most of
the top's nets without parasitics (next section). The ECO's detailed
routing was still running at the end of the session and was not kept.

Parasitics of the Flat Top
==========================

The top is read back from DEF at ``10_tile_views``, so its database has no
module hierarchy, and a name such as ``u_transform/_439_`` is one instance
of the top module. The SPEF reader of OpenROAD's timer took each divider as
a level of hierarchy and found none of these objects::

   [WARNING STA-1648] build/bullhead_rtu/14_detail_route.spef line 334962, instance u_transform/_439_:A not found.
   Found 55791 unannotated drivers.
   Found 15901 partially unannotated drivers.

(``report_parasitic_annotation`` after ``read_spef``, on
``14_detail_route.odb``.) The database and the SPEF held the same 301,904
names; the lookup, not the extraction, failed. Standalone ``sta`` reading a
Verilog netlist of the same block annotated every net, and the tile, which
keeps its module hierarchy, was not affected.

From commit 4c14a87 the ECO escapes the dividers in the flat top's names
and in the name map of the routed SPEF (``flow/backend/flat_names.tcl``)
and stops when a driver with loads lacks parasitics. Read that way, the
routed block has 2,095 unannotated drivers, every one an unconnected
output (clock-tree dummy loads, unused SRAM read bits, the last tile's ray
port), and times at::

   [INFO FLW-0050] 14_eco_before setup_wns_ps -7.8 setup_tns_ps -30.2 hold_wns_ps -8.6 hold_tns_ps -83.7
   [INFO RSZ-0046] Found 121 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 137 hold buffers.
   [INFO FLW-0060] ECO: 171 new or resized cells, 336 nets to route again

The hold misses at the SRAM inputs are 8.6 ps at worst, not 32 ps.
