..
   ============================================================================
   top-route-09.rst : the block routed and its hold buffers at the south edge
   ============================================================================

================================================
Run top-route-09: The Block Routed to Its ECO
================================================

The machine was new again and its build folder empty, so ``make -k -j2
TILE_THREADS=8 TOP_THREADS=12 signoff`` built both levels from synthesis at
commit 4c05d78. That commit ends the block's detailed route at pass 24,
because run top-route-08 had held one M3 marker unchanged from pass 14 to
pass 43.

1. Tile
=======

The tile repeated the figures of run tile-signoff-06. Its whole sign-off
run passed (436 s at 8 threads, beside the block's detailed route)::

   SIGNOFF PASS box_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... power_mw=17.185 period_ns=0.943 setup_slack_ns=0.006628 hold_slack_ns=0.006518 ...

The tile's own checks, its view arcs and its scan shift passed on the same
build (``build/signoff/steps``: checks-tile 138 s, compare-views-tile 66 s,
scan-check-tile 28 s, each with exit status 0).

2. Block to Its Detailed Route
==============================

Every stage up to the route repair gave the figures of run top-route-08
again (route repair +5.3 ps setup, +15.0 ps hold, 9,099 hold buffers at the
tree stage)::

   [INFO FLW-0050] 13_route_repair_before setup_wns_ps -2.9 setup_tns_ps -23.9 hold_wns_ps 7.4 hold_tns_ps 0.0
   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.3 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The detailed route at 12 threads took 7,632 s with a peak of 34.0 GB. It
repeated the marker counts of run top-route-08 pass by pass and ended at
pass 24 with the same single marker::

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0267] cpu time = 16:39:31, elapsed time = 02:02:57, memory = 28729.97 (MB), peak = 34001.95 (MB)
   violation type: Metal Spacing
           srcs: net:VDD net:u_ray_load_port/u_capture/u_capture_gate/u_icg_split3_gclk
           bbox = (80.5860, 6.7330) - (80.6070, 6.7670) on Layer M3

The table gives the marker count and time of the passes.

=========  ===========  ==========
Pass       Markers      Time
=========  ===========  ==========
0          27,229       26.4 min
1          4,288        33.7 min
2          2,724        14.1 min
3          845          7.8 min
4 to 8     594 to 127   about 4 min each
9 to 13    91 to 6      4.2 to 0.3 min
14 to 24   1            0 to 3.1 min
=========  ===========  ==========

Against run top-route-08, which ran to pass 43, the limit saved about 40
minutes and changed nothing in the routed result.

The routed picture (``runs/images/top-route-09_routed.png``, drawn from
``14_detail_route.odb`` with the supply nets hidden) shows the signal
wires densest in the south strip under the lower tile row and around the
memory column.

3. Hold Buffers at the South Edge
=================================

The marker lies in the port strip at the south edge, among the capture
registers of the ray-load port. The routed database holds 14,294 cells
named by the hold repair, 7,329 of them in the strip below y = 40 um.
Counted by the first register or input buffer that each chain drives, the
port inputs make the largest class:

==============================  =======
Class (first load of the chain)  Buffers
==============================  =======
port input buffers              2,143
``u_node_fill_port``            2,037
``u_ray_load_port``             1,661
``u_child_line``                2,831
``u_read_register``             1,280
``u_transform``                 1,059
other                           3,283
==============================  =======

Cell area within 10 x 10 um windows of the strip reaches 0.73 to 0.79 of
the window, with 350 to 510 hold buffers a window between x = 60 and
100 um (``14_detail_route.odb``, fill and tap cells left out).

The port classes follow from the port budgets. Every input has a minimum
delay of 0 from the register nearest the mean clock arrival, which the
sign-off procedure takes as the middle of early and late arrival (512.1 ps
at SS on the routed wires), while the capture registers of the ray-load
port are clocked at 555.6 to 566.1 ps late (mean 559.6 ps) with the rest of
the top's registers. Before any repair the worst input missed hold by
-73.5 ps at SS (``ray_load_data[190]``, reference 477.0 ps, capture clock
560.5 ps, tree stage report), so every fill and ray-load bit takes a chain
of three or four buffers, placed at its pins.

4. Open
=======

The routed ECO of this block is recorded in run top-eco-05. Two causes for
the next build follow from section 3: the hold repair may use the delay
cells that the stages exclude (``*xp*`` in the don't-use list), which give
more delay a cell, and the capture registers may take a clock tap ahead of
the other registers, as the SRAM group does, so that their hold needs fewer
cells. The first was tried on the tree and global routes in trial
top-hold-01 and taken into the block's settings; the second was tried in
trial top-hold-02 and not taken.
