..
   ============================================================================
   top-route-05.rst : the revised block judged at global route
   ============================================================================

=========================================================
Run top-route-05: The Revised Block Judged at Global Route
=========================================================

This run is the first build of the block with all of the revision after the
first full pass: the RTL of commit ed2f3e1 (memory read-back and port
capture registers, no keep of the C macros), the three-row floorplan of run
top-floorplan-01, the memory column grid of run top-grid-01, the port
budgets of run top-eco-01 and the clock structure of commit b0982ce (a
spine with equal tile taps and branches planned to the tile registers'
arrival). It was built from synthesis to the route repair at commit e56f822
in the main build, at 10 threads from placement on, and stopped there. It
was not routed in detail.

Synthesis and placement
=======================

Synthesis kept all seven SRAM macros on their function, with no keep (63,293
cells in the top, the eight tiles and seven macros included, against 59,921
before the read-back). Placement ended with 63,484 cells, 60% utilization
(78,664 um2 of standard cells) and SLVT at 16.5% after the threshold
recovery. The floorplan check passed every item, among them the outline
(480.33 x 278.37 um, 1.726:1, 133,709 um2), the pin sides and twins, the
853 south pins in order, the SRAM pin channels and the result drivers and
registers within 3.0 and 3.8 um of their pins::

   [INFO FLW-0044] port strip 10.80 um high, 76% full; band 72.00 um high, 17% full; logic channel 40.01 um, 22% full
   [WARNING FLW-0045] port strip cells exceed the band utilization
   check_floorplan: all checks pass

The port strip under the memory column now holds the fill and ray-load
capture registers as well, so it is filled to 76% against the 60% planned.
Placement met it, but the strip's height in the floorplan document was
derived before the capture registers and should be derived again.

.. image:: images/top-route-05_placed.png

Clock tree
==========

The tree stage took 1,165 s. The tile clock pins came within 4.7 ps of each
other and no delay stage was added, but the branches did not converge on
their targets in the five passes the stage allows, and the stage estimate
left the tree wider than planned::

   [INFO FLW-0104] tile clock pins at SS: 333.7 to 338.4 ps
   [INFO FLW-0109] branch timing, pass 5: group roots within 71.8 ps of their targets
   [INFO RSZ-0032] Inserted 13238 hold buffers.

At SS on the stage's estimate, the top's register groups arrive at 524.5 to
600.5 ps and the tiles' registers at about 515 to 579 ps (pins plus the
tile's own tree of 181.8 to 240.4 ps). The SRAM clock pins arrive at 491.2
to 502.8 ps, except group sram1 at 427.3 ps, 88 ps ahead of the earliest
register against a plan of at most 40 ps. The latest group is over the
insertion limit of 595 ps by 5.5 ps. Skew across the hierarchy was not
measured: that check reads the routed netlist and parasitics.

Global route and route repair
=============================

Global routing had no overflow on any layer (M2 24.8%, M3 17.4%, M4 18.6%,
M5 12.9%, M6 8.7%, M7 5.2%; 1,041,272 um) and took 2,130 s with its repair.
The repair inside the stage ran without the GRT-0228 stop that run
top-floorplan-01 met on the old netlist and tree. The worst paths left
after the route repair are listed below.

========  =====================================  ===========================================
Slack     Path                                   Cause
========  =====================================  ===========================================
-58.0 ps  ``g_tile[7]`` to ``scan_out[1]``       tile 7 ends the chains at the west end of the
                                                 north row, about 400 um from the east pins
-38.3 ps  ``result_ready`` to                    the port drives clock-gate enables of the
          ``u_result_buffer/u_second_gate``      result buffer, whose registers stretch along
                                                 348 um of pins
========  =====================================  ===========================================

Every other path meets, the fill port's among them, since the capture
registers took ``node_fill_valid`` off the enables.

The figures of each stage are listed below against run top-route-04 (the
old floorplan, RTL and tree).

=============================  ==================  ====================
Figure                         top-route-04        top-route-05
=============================  ==================  ====================
Outline                        540 x 211 um        480.33 x 278.37 um
Delay stages in the tree       1,123 + 6           0
Hold buffers at the tree       10,369              13,238
Tree stage setup / hold        +3.1 / +13.5 ps     -54.3 / +9.8 ps
Global route, before repair    -24.0 / +12.3 ps    -129.6 / -25.5 ps
Global route, after repair     -3.4 ps             -63.6 / +7.6 ps
Route repair setup / hold      -3.4 / +15.0 ps     -58.0 / +15.0 ps
Route repair TNS               not recorded        -266.3 ps
Overflow                       0                   0
=============================  ==================  ====================

Causes and next fixes
=====================

The scan outputs and ``result_ready`` are the only classes left, and both
follow from the new outline rather than from the timing repair. The chains
leave tile 7 at the west end of the north row, so ``scan_out`` needs a
register near the east pins (a scan-only stage, stitched with the chains)
or a chain order that ends at the east. ``result_ready`` must reach the
enables of a result bank that the pins now spread over 348 um, so its
clock gates want to stand at the middle of the bank, or the pin pitch of
the result bus must shrink. The clock branches must converge within the
planned 90 ps, sram1 included, before detailed routing.

Not run: detailed routing, the ECO, the views, the sign-off command and the
own checks on this block, the count of hold buffers by path class, and
static IR with the new grid on a routed database.
