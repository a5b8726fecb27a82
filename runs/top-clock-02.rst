..
   ============================================================================
   top-clock-02.rst : gate split and SRAM lead on the revised block
   ============================================================================

=========================================================
Run top-clock-02: Gate Split and SRAM Lead on the Revised Block
=========================================================

The tree of run top-route-07 leaves the block's sinks spread over about
99 ps at SS at the tree stage and 118 ps on the global routes, against
100 ps, and its latest registers at 600.6 and 613.2 ps, against 595 ps. Two
causes were found on that run's databases:

- The tree builder copies a clock gate of ``g_tile[2].u_sorter_stage`` for
  three registers that stand about 140 um from the rest of its share, and
  hangs the copy about 50 ps after every other register (``clonenet_1_``).
  The gate split keeps such registers with the rest because no share may
  hold fewer than 8 registers.
- The SRAM clock pins lead the registers' target by 45 ps, which puts them
  10 to 20 ps ahead of the earliest register of the top and the tiles, so
  they set the low end of the spread.

This run tries both fixes on the scan-stitched database of run
top-route-07, in a work tree at 1 thread for the tree stage and 4 threads
for global routing, beside that run's detailed routing. Trial 1 takes the
span of a share from 60 to 40 um and the SRAM lead from 45 to 35 ps; trial
2 also lets a share hold as few as 3 registers.

1. Tree Stage
=============

The arrivals below are at SS on the tree stage's placement estimate, late
derate included, from each tree stage's database after its repair.

=============================  ===================  ===================  ===================
Figure                         top-route-07         trial 1              trial 2
=============================  ===================  ===================  ===================
Share span, least share        60 um, 8             40 um, 8             40 um, 3
SRAM lead                      45 ps                35 ps                35 ps
Gates split, copies            43, 172              54, 232              54, 291
Tree builder's gate copy       yes                  yes                  none
Top registers, earliest        523.6 ps             518.9 ps             524.1 ps
Top registers, 99th percentile 585.3 ps             566.9 ps             568.5 ps
Top registers, latest          600.6 ps             584.4 ps             573.9 ps
SRAM clock pins                501.6 to 505.7 ps    504.5 to 513.1 ps    505.5 to 513.8 ps
Clock pins over 52 ps slew     1 (80.3 ps)          1 (80.4 ps)          0
Setup / hold after repair      +3.4 / +12.0 ps      +3.9 / +7.5 ps       +4.3 / +10.0 ps
Hold buffers                   1,312                8,100                9,099
=============================  ===================  ===================  ===================

The tiles' registers follow their pins (about 332 ps) by 181.8 to 240.4 ps
in the tile's early view, so they lie at about 514 to 578 ps. Trial 2
therefore spreads every sink over about 73 ps at the tree stage (505.5 to
578 ps), against about 99 ps in run top-route-07, and its latest register
is 21 ps under the insertion limit.

The hold buffer count moves between 1,312 and 9,099 with the same added
area (1.2 to 1.3%), so it reflects which buffer sizes the repair picked, not
more hold to mend. The largest class before the repair is again the port
capture registers (-73.5 ps at ``u_ray_load_port/u_capture``).

2. Global Routes
================

Trial 2 was taken through global routing with its repair, which passed
without overflow or congestion stop::

   [INFO FLW-0050] 12_global_route_unrepaired setup_wns_ps -75.6 setup_tns_ps -16727.5 hold_wns_ps -5.2 hold_tns_ps -45.9
   [INFO RSZ-0032] Inserted 1347 hold buffers.
   [INFO FLW-0050] 12_global_route setup_wns_ps -2.9 setup_tns_ps -23.9 hold_wns_ps 7.4 hold_tns_ps 0.0

The arrivals at SS on the global routes, late derate included, are listed
below against run top-route-07.

=============================  ===================  ===================
Figure                         top-route-07         trial 2
=============================  ===================  ===================
Top registers, earliest        524.5 ps             541.7 ps
Top registers, 99th percentile 584.7 ps             588.8 ps
Top registers, latest          613.2 ps             592.4 ps
Registers over 595 ps          10                   0
SRAM clock pins                495.4 to 520.2 ps    524.8 to 536.2 ps
Top sinks, spread              117.8 ps             67.6 ps
=============================  ===================  ===================

The latest register is now ``g_tile[7].u_sorter_stage/out_lanes[216]``,
2.6 ps under the insertion limit, so the limit is met with little room on
global routes. The tiles' registers were not part of these figures, and
the skew over every sink waits for the flat check on a routed block.

3. Open
=======

These settings change the block's backend settings, an input of every stage
of the block, and the block of run top-route-07 was being routed in detail
with the settings before. They are therefore kept on their own branch
(``wip/clock2``, commit d23c0c0) until that block's routed figures are
read, and main keeps the settings of run top-route-07. Detailed routing, the ECO and
the flat clock check were not run on trial 2.

The route repair of trial 2 then met setup by +5.3 ps and hold by +15.0 ps
on the global routes, with the latest register unchanged at 592.4 ps, so
its database can be routed in detail as it stands::

   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.3 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0
