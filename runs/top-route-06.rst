..
   ============================================================================
   top-route-06.rst : the final spine tree on the revised block
   ============================================================================

=====================================================
Run top-route-06: The Final Spine Tree on the Revised Block
=====================================================

Run top-route-05 built the revised block with the clock hooks of commit
b0982ce. The hooks were then finished on the present netlist (run
top-clock-01: one tap node per tile column, no group across a tile row,
column groups beside one macro row). This run took the placed block of run
top-route-05 through the tree, global routing and route repair again with
those hooks, at commit 46ec2ea and 6 threads. Synthesis and placement did
not change.

Clock tree
==========

The tree stage took 1,321 s and inserted 13,287 hold buffers::

   [INFO FLW-0104] tile clock pins at SS: 333.3 to 338.6 ps

At SS on the stage's estimate, the SRAM clock pins now arrive within 6.7 ps
of each other (503.6 to 510.3 ps), and no SRAM group is early. The top's
register groups arrive at up to 619.1 ps, over the insertion limit of
595 ps, so the branches still need about 25 ps more at the latest groups
and the spine itself about 60 ps less (run top-clock-01).

The post-tree repair cloned one clock gate, ``g_tile[2].u_sorter_stage``'s
data gate, and the clone's clock input sits on a net that no part of the
tree drives. Its three registers (``list_q[65]``, ``[70]`` and ``[82]``) have
no clock arrival, which the stage report shows as an earliest insertion of
-inf::

   [INFO FLW-0051] 11_cts clock_pins 10891 insertion_min_ps -inf insertion_mean_ps -inf insertion_max_ps 619.1 spread_ps inf

The repair must not clone clock gates (``repair_timing -skip_gate_cloning``
in the tree stage, or the gates held as don't-touch by the top's hooks).
Run top-route-05 met no such clone. The tree stage script is shared with
the tile, so the fix reruns the tile's stages.

Global route and route repair
=============================

Global routing again had no overflow and no GRT-0228 stop (1,488 s). The
worst paths are the same two classes as in run top-route-05.

=============================  ===================  ===================
Figure                         top-route-05         top-route-06
=============================  ===================  ===================
Clock hooks                    b0982ce              46ec2ea
Tile clock pins at SS          333.7 to 338.4 ps    333.3 to 338.6 ps
SRAM clock pins at SS          427.3 to 502.8 ps    503.6 to 510.3 ps
Latest register group at SS    600.5 ps             619.1 ps
Hold buffers at the tree       13,238               13,287
Tree stage setup / hold        -54.3 / +9.8 ps      -56.2 / +14.0 ps
Global route, before repair    -129.6 / -25.5 ps    -145.7 / -28.8 ps
Global route, after repair     -63.6 / +7.6 ps      -80.0 / +10.5 ps
Route repair setup / hold      -58.0 / +15.0 ps     -74.0 / +14.9 ps
Route repair TNS               -266.3 ps            -322.9 ps
Unclocked registers            0                    3
=============================  ===================  ===================

Setup misses only on ``g_tile[7]`` to ``scan_out[0..2]`` (-74.0 ps) and
``result_ready`` to the result buffer's clock gates (-46.7 ps), as
explained in run top-route-05. The SRAM pins are now balanced, but the
latest groups moved later, which costs the tile-to-scan-out path.

Not run: detailed routing, the ECO, the views, the sign-off command, the
flat skew check and the count of hold buffers by path class on this block.
