..
   ============================================================================
   tile-route-02.rst : clock tree of box_tile and post-tree repair
   ============================================================================

=========================================
Run tile-route-02: Clock Tree of the Tile
=========================================

The clock tree was built on the stitched tile by ``flow/backend/cts.tcl``
with 4 threads, at the slow corner (SS, 5% OCV). Clock wires were estimated
on M5 (``set_wire_rc -clock -layer M5``), since the platform's default of
51 ohm/um is that of the lower layers. The tree uses BUFx4, BUFx8 and BUFx12
in LVT, with BUFx12 at the root, clusters of 20 sinks within 25 um, and
repair of long clock wires.

The tree builder found the 28 clock gates on the root net and built one
tree below each gate, 196 clock buffers in all. After the tree the SDC was
read again with ``clock_tree_built`` set, so that the port budgets count from
the built tree's mean arrival, and timing was repaired with a setup margin of
5 ps and a hold margin of 10 ps.

The clock arrivals at the 1,658 register clock pins were the following, as
the latest arrival with the late derate::

   [INFO FLW-0051] 11_cts clock_pins 1658 insertion_min_ps 223.5
                   insertion_mean_ps 236.8 insertion_max_ps 247.8 spread_ps 24.2

That is 248 ps of insertion against the specification's 350 ps and the
plan's 280 ps, and 24 ps of spread against 80 ps and 50 ps. The top must
allow for the tile's mean of about 237 ps instead of 280 ps.

Repair
======

Right after the tree, setup failed on the clock gate enables of the hop
register groups. The gates sit at the top of their branches and are clocked
about 120 ps before the flops, while ``ray_in_valid`` is budgeted from the
flops' mean arrival::

   Startpoint: ray_in_valid (input port clocked by core_clk)
   Endpoint: hop_group[0].u_hop_gate/u_icg (rising clock gating-check ...)
     237.0  237.0   clock network delay (propagated)
     117.7 1060.7   clock network delay (propagated)
     -42.3   slack (VIOLATED)

Two cells were resized, which closed setup. Hold failed at 402 endpoints,
most of them scan links between neighbouring flops, and 741 hold buffers were
inserted. The repair reported ``RSZ-0064`` (not every check within the
10 ps margin): the worst hold path left is ``hold`` into ``hold_q`` at
0.6 ps, whose setup budget leaves no room for a buffer.

The figures before and after repair are listed below.

===========  ==============  ============  ===========
Figure (SS)  After the tree  After repair  Change
===========  ==============  ============  ===========
Setup WNS    -42.3 ps        11.5 ps       2 resized
Setup TNS    -147.1 ps       0 ps
Hold WNS     -30.2 ps        0.6 ps        741 buffers
Hold TNS     -9,211.8 ps     0 ps
===========  ==============  ============  ===========

Cell area grew from 3,689 um2 at placement to 3,813 um2, 62% of the core.
The stage took 70 s. The first two attempts stopped in
``report_clock_latency``, which fails in this OpenROAD build with a Tcl error
("can't read clks"), and the arrivals are now read from the register clock
pins instead.

Not checked in this run: hold at the fast corner (the session holds the slow
corner only) and parasitics from routing.
