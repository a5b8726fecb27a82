..
   ============================================================================
   top-route-04.rst : block SRAM pin trim and a second repair on the global routes
   ============================================================================

=======================================================================
Run top-route-04: SRAM Pin Trim and a Second Repair on the Global Routes
=======================================================================

Both levels were built again from commit 5ea910d with an empty ``build/``
on a new machine of the same kind (15 cores, 48 GB)::

   make -k -j4 final-tile views-tile route-top TILE_THREADS=5 TOP_THREADS=10

Baseline
========

The block's tree and global route repeated run top-route-03 figure for
figure: the tiles tapped at 274.2 to 293.2 ps, the SRAM branch at 439.8 to
467.4 ps (mean 458.1 ps, target 464.3 ps), and the global route stage at
-24.0 ps of setup (TNS -840.4 ps) and +12.3 ps of hold. Its detailed
routing was started and stopped after 16 minutes for the change below.

A timing session on that global-routed database (SS, the router's guides as
parasitics; ``estimate_parasitics -global_routing``) gave:

===============================  ==============================================
Sinks                            Arrival at SS (ps)
===============================  ==============================================
Tile clock pins                  272.6 (tile 1) to 303.9 (tile 7)
SRAM clock pins                  453.3 (``g_bank[0].u_macro_a``) to 480.1
Register clock pins (FLW-0051)   227.3 to 549.0
===============================  ==============================================

Against the routed tile pins of run top-signoff-02 the guides do not show
the late arrival of tiles 2 and 3: tile 3 reads 11.5 ps after tile 5 on the
guides and 38.8 ps routed. The chains' guides run their 70 um hops along
the channel on M4 and M6 alike for tiles 3 and 4; the last hop of tile 2
has 30 um on M2 at pin access, and reaches its pin with 89.3 ps of slew.

Tried and Dropped: Chain Buffers Sized on the Guides
====================================================

A stage after global routing was written that gives the buffers of every
tile chain arriving more than 5 ps after the earliest tile the next stronger
master (BUFx12, BUFx16f, BUFx24) while that brings its pin earlier, and then
routes the changed nets again. On the baseline database it sized up six
buffers for 4 ps each, and the incremental route of their nets then moved
tile 4 from 287.7 to 304.3 ps and tile 5 from 280.1 to 291.7 ps: the pins
spread 272.6 to 304.3 ps against 272.6 to 303.9 ps before. The chains' delay
on the guides varies with their routes by more than sizing gains, and the
stage was not kept.

Change
======

Commit 3780205:

- ``flow/bullhead_rtu/clock_hooks.tcl``: after the SRAM branch, each macro
  clock pin that arrives more than half a delay stage before the latest gets
  delay stages in front of its gate (FLW-0089).
- ``flow/bullhead_rtu/route_repair.tcl``, a stage of its own between global
  and detailed routing (``13_route_repair``): one more setup and hold repair
  from the legalized placement and its complete routes. On the baseline's
  global-routed database it took setup from -24.0 to +5.4 ps and hold from
  +12.3 to +15.0 ps with 13 cells resized, in 256 s.

Result
======

The tree and global route stages of the change ran in a separate work tree
at 4 threads (the tree stage's figures before the trim equal the baseline's
at 10 threads, cell for cell); the repair stage ran at 10. Their databases
were then put in ``build/`` and the block routed from them at 10 threads.

==============================  ==================  ======================
Figure (SS)                     Baseline            Change
==============================  ==================  ======================
SRAM pins, tree stage           439.8 to 467.4 ps   459.4 to 467.7 ps
SRAM pins, global routes        453.3 to 480.1 ps   478.0 to 483.8 ps
Tile pins, global routes        272.6 to 303.9 ps   273.4 to 304.0 ps
Latest register clock pin       549.0 ps            549.6 ps
Setup after global route        -24.0 ps            -3.4 ps
Setup after route repair        (+5.4 ps)           -3.4 ps (one endpoint)
Hold after route repair         (+15.0 ps)          +15.0 ps
Global route overflow           0                   0
==============================  ==================  ======================

The trim added one delay stage, in front of the gate of
``g_bank[0].u_macro_a``, and the earliest macro moved 24.7 ps later on the
guides. The spread across the hierarchy, which takes the tiles' own trees
from their views, is measured on the routed block.

Stage times: tree 1,965 s and global route 1,687 s at 4 threads beside the
tile's routing (baseline 1,578 s and 1,462 s at 10), route repair 289 s.

The setup figures of this run were read with the slow and fast corners
loaded, in which the port budgets count from an earlier mean clock arrival
than in a session with the slow corner alone: run top-signoff-03 found the
fill port's path about 25 ps worse there, so the gain on that path does not
hold at sign-off.
