..
   ============================================================================
   top-route-07.rst : the revised block with the fixes of global routing
   ============================================================================

========================================================
Run top-route-07: The Revised Block with Its Route Fixes
========================================================

Runs top-route-05 and top-route-06 took the revised block to its route
repair and left four faults (Design Review, section 5.4): ``result_ready``
reaching clock gate enables (-46.7 ps), tile 7 to ``scan_out`` (-74.0 ps),
a clock gate copied by the post-tree repair (three registers unclocked) and
28 clock pins over the slew limit. This run builds the block again from
synthesis with their fixes and the denser core grid, at 12 threads from
placement on, in the main build.

1. Changes
==========

=========  ==================================================================
Commit     Change
=========  ==================================================================
11b1cda    Result buffer gates open on the valid bits and the incoming
           result; ``result_ready`` selects a data-hold multiplexer. Scan
           chains 0 to 3 end on a stage flop at their ``scan_out`` pin. Core
           M5, M6 and M7 straps at 5.4, 5.4 and 10.8 um.
eaf754a    Clock pin drivers over 52 ps at SS sized up or split, gates over
           35 ps at their output sized up.
368248f    Bump model written again for the three-row outline.
720f126    Every repair of the block's backend skips gate cloning.
=========  ==================================================================

The result buffer change was checked against the previous RTL by random
co-simulation (200,000 cycles with resets, holds and readies drawn at
random, no mismatch), and the block testbench passes all 12 runs on it
(latency 22 cycles, 1,000 tests per 1,000 cycles, read-back request wait 3
cycles).

2. Synthesis and Placement
==========================

Synthesis kept all seven macros. Placement ended at 60% utilization (78,801
um2) with SLVT at 17.5% after the threshold recovery. The port strip is 76%
full, as in run top-route-05::

   [INFO FLW-0044] port strip 10.80 um high, 76% full; band 72.00 um high, 18% full; logic channel 40.01 um, 22% full
   [INFO FLW-0033] SLVT 11350 of 64755 cells (17.5%), worst slack -90.6 ps

Scan stitching put the four stage flops at their pins::

   [INFO FLW-0113] chain 0: stage flop scan_out_stage_0 after output3346

3. Clock Tree
=============

3.1 First Attempt: Gates Held as Don't-Touch
--------------------------------------------

At commit eaf754a the tree stage held every clock gate as don't-touch once
the tree was built. The stage itself passed (setup -13.1 ps, hold +12.0 ps,
7,984 hold buffers against 13,287 in run top-route-06), but global routing's
repair stopped on the first enable net of a held gate::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_transform/axis_transform\[1\].u_axis/u_difference/u_stage2_gate/u_icg_split1/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_transform/stage_enable\[1\]

Commit 720f126 therefore lets the gates be sized and buffered as before
and adds ``-skip_gate_cloning`` to every repair of the block's backend.
Global routing of that attempt had no overflow (M2 25.3%, M3 17.7%, M4
18.6%, M5 13.7%, M6 9.5%, M7 5.9%), so the denser core straps left the
routing layers free.

3.2 Tree
--------

The slew repair found 35 clock pins over 52 ps at SS (worst 106.2 ps) and
left one::

   [INFO FLW-0115] clock slew, pass 1: 35 clock pins over 52.0 ps at the slow corner, worst 106.2 ps; 18 of 19 drivers sized up, 0 split
   [INFO FLW-0115] clock slew, pass 2: 18 clock pins over 52.0 ps at the slow corner, worst 101.1 ps; 2 of 16 drivers sized up, 6 split
   [INFO FLW-0115] clock slew, pass 3: 1 clock pins over 52.0 ps at the slow corner, worst 80.3 ps; 1 of 9 drivers sized up, 0 split

The remaining pin is listed in section 5. The post-tree repair then met
setup and hold without copying a gate::

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove SplitLoadMove
   [INFO RSZ-0032] Inserted 1312 hold buffers.
   [INFO FLW-0050] 11_cts setup_wns_ps 3.4 setup_tns_ps 0.0 hold_wns_ps 12.0 hold_tns_ps 0.0

At SS on the stage's estimate, the SRAM clock pins arrive at 504.9 to
509.0 ps and the tile pins at 332.3 to 337.8 ps. The latest register of
the top arrives at 600.6 ps (late derate included), against 619.1 ps in
run top-route-06. The branch correction again ended up to 37.6 ps off its
targets (group 16, 781 clock pins at 577.4 to 587.2 ps), because branches
on one tap move each other.

Before the repair, the hold misses reach -77.7 ps, at the fill and
ray-load ports' capture registers, and 6,894 endpoints. On the first
attempt's database, a classification of the first 3,000 hold buffers by
the modules at their start and end points gives ``u_read_register`` to
``u_child_line`` (717), paths inside ``u_transform`` (259) and inside
``u_child_line`` (180), and ``u_read_register`` to
``u_transform_input`` (129) as the largest classes. The read register is
clocked with the SRAM group, ahead of the registers that it feeds.

4. Global Routing
=================

4.1 Second Attempt: Stop after the Repair
-----------------------------------------

Global routing of the tree of section 3.2 found an initial overflow of
8,069 (5,606 on M5, 1,433 on M7, 615 on M4), all in the memory column
between x = 20 and 100 um and y = 100 and 220 um, among the fill port's
capture nets, the node buffer's bank words and the SRAM read words. Nine
rip-up passes cleared it (M2 25.3%, M5 13.7%). The repair then met setup
(+1.5 ps) and hold (+15.0 ps, 861 hold buffers), but the incremental pass
that routes the repaired nets cannot rip up, and it stopped::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Runs top-route-05 and top-route-06 passed the same stage on the core straps
at 10.8, 10.8 and 21.6 um. At 5.4, 5.4 and 10.8 um the straps take more
of M5 to M7, which the router already counts as blockages, and the global
routing adjustment of 0.25 held back a further quarter of each layer's
tracks. Commit ab15ba9 sets the adjustment of M5 to M7 to 0.10. On the same
tree, global routing then cleared its overflow in two passes instead of
nine, with 16.7%, 15.0% and 12.0% of M5, M6 and M7 held back instead of
26.7%, 30.8% and 32.4%.

4.2 Global Routing and Route Repair
-----------------------------------

With the adjustment of commit ab15ba9, the stage passed on the same tree.
The tree stage of commit ab15ba9 wrote a database equal byte for byte to
the one that this section's stage read (that of commit 720f126, whose
scripts differ only in the adjustment, which the tree stage does not use).
Global routing and the route repair were run from it at 6 threads, and
their databases were put into the main build in place of the make run at
12 threads, which was stopped to start detailed routing half an hour
earlier::

   [INFO FLW-0050] 12_global_route_unrepaired setup_wns_ps -66.4 setup_tns_ps -16775.4 hold_wns_ps -8.4 hold_tns_ps -117.4
   [INFO RSZ-0038] Inserted 42 buffers in 45 nets.
   [INFO RSZ-0032] Inserted 489 hold buffers.
   [INFO FLW-0050] 12_global_route setup_wns_ps -16.9 setup_tns_ps -236.8 hold_wns_ps 13.5 hold_tns_ps 0.0
   [INFO FLW-0050] 13_route_repair setup_wns_ps 4.0 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The route repair meets setup and hold at SS and FF on the global routes,
with the ports timed from the mean clock arrival of the routed tree (528.4
ps at SS). The paths of runs top-route-05 and top-route-06 are gone: the
scan outputs and the result buffer's inputs meet, and the worst endpoint
before the repair was ``g_tile[7].u_sorter_stage/out_lanes[163]``.

.. image:: images/top-route-07_placed.png

The placement estimate of routing congestion is shown below; the memory
column's pin channels are the warmest part.

.. image:: images/top-route-07_congestion.png

=============================  ===================  ===================  ===================
Figure                         top-route-05         top-route-06         top-route-07
=============================  ===================  ===================  ===================
Core straps M5 / M6 / M7       10.8 / 10.8 / 21.6   10.8 / 10.8 / 21.6   5.4 / 5.4 / 10.8 um
SLVT after placement           16.5%                16.5%                17.5%
Hold buffers at the tree       13,238               13,287               1,312
Tree stage setup / hold        -54.3 / +9.8 ps      -56.2 / +14.0 ps     +3.4 / +12.0 ps
Global route, before repair    -129.6 / -25.5 ps    -145.7 / -28.8 ps    -66.4 / -8.4 ps
Global route, after repair     -63.6 / +7.6 ps      -80.0 / +10.5 ps     -16.9 / +13.5 ps
Route repair setup / hold      -58.0 / +15.0 ps     -74.0 / +14.9 ps     +4.0 / +15.0 ps
Route repair TNS               -266.3 ps            -322.9 ps            0.0 ps
Latest register at SS          600.5 ps             619.1 ps             600.6 ps (tree)
Unclocked registers            0                    3                    0
Cells placed (legalizer)       not recorded         82,816               84,588
=============================  ===================  ===================  ===================

The copy of ``g_tile[2].u_sorter_stage``'s data gate that left three
registers without a clock in run top-route-06 is made inside the tree
stage, not by the repair: it appears among the tree builder's nets before
any repair runs, and the gate split with its enable repair alone makes no
copy (tried on this run's scan-stitched database) (``Clock net "clonenet_1_g_tile\[2\].u_sorter_stage/data_clk"
has 3 sinks``). In this run the copy's clock input is driven from the
tree (a twin buffer of the slew repair, then a repair buffer), and every
register has a clock arrival (earliest 223.1 ps at the tree stage, a
ring_clk register). Skipping gate cloning in the repairs is kept, since it
costs nothing here, but it is not what cured the three registers; why the
copy was cut off in run top-route-06 was not traced.

5. Open
=======

- One clock pin stays over 52 ps at SS after the slew repair (80.3 ps at
  the tree stage), whose driver can grow no more; the sign-off command's
  check at TT on the routed block will tell whether it stays over 60 ps.
- The latest registers reach 600.6 ps at the tree stage and 613.2 ps on the
  global routes (late derate included), against 595 ps. They are the
  three registers of the gate copy; without them the latest are 587.2 and
  599.7 ps, and the 99th percentile 585.3 and 584.7 ps. The SRAM clock
  pins spread to 495.4 to 520.2 ps on the global routes, so the skew over
  every sink is about 118 ps there (105 ps without the copy's registers),
  against 100 ps. Both wait for the routed, flat measurement.
- The global routing stage passes with an adjustment of 0.10 on M5 to M7;
  whether detailed routing clears the memory column on the denser straps
  is not yet known.

6. Detailed Routing
===================

Detailed routing ran from this route repair at 12 threads and ended with
no marker after seven passes, in 10,971 s with a peak of 35.3 GB::

   [INFO DRT-0199]   Number of violations = 0.
   14_detail_route: 10971.36 s, 35275040 kB

Its passes compare with those of the old block (run top-signoff-03) as
follows.

=========  ==========================  ==========================
Pass       top-signoff-03              top-route-07
=========  ==========================  ==========================
0          18,505 markers, 49.7 min    24,430 markers, 59.4 min
1          2,164 markers, 71.6 min     2,648 markers, 65.4 min
2          965 markers, 30.7 min       1,512 markers, 23.8 min
3          12 markers, 14.5 min        25 markers
last       1 marker after 64 passes    0 markers after 7 passes
=========  ==========================  ==========================

The denser straps leave the router about half as much again to clear
after its third pass, but it ends clean, where the old block kept one M2
marker to its last pass.

The routed database was timed with its extracted SPEF in a session of its
own for each corner (the stage's SDC, propagated clocks, the routed tile's
view of that corner), which gave setup +48.2 ps at SS and hold -39.8 ps at
FF on scan links. Correction (run top-eco-04): that timing read the SPEF
without escaping the dividers of the flat block's names
(flow/backend/flat_names.tcl), so the timer left 2,002 nets without
parasitics (STA-1650 in its log), and its figures are not those of the
routed block. The ECO stage reads the same SPEF with the names escaped and
times setup -50.2 ps (TNS -1,715.1 ps) and hold -6.7 ps with SS and FF
loaded, worst at the SRAM write data ``u_node_buffer/g_bank[0].u_macro_b``
``wd_in[170]`` behind the select ``fill_waiting``, and 24 slew misses; a
session with SS alone gives the same -50.2 ps on that path. The route
repair's +4.0 ps on global routes became -50.2 ps on the detailed routes.

.. image:: images/top-route-07_routed.png

The ECO, the views, the sign-off command and the own checks were not run
on this block in this record.
