..
   ============================================================================
   top-05.rst : block placement after the RTL's register copies
   ============================================================================

=====================================================
Run top-05: Block Placement after the Register Copies
=====================================================

Between top-03 and this run the tile's timing view was written without a
driver on its clock port (top-04), and the top RTL gained copies of the
synchronized core reset for each region and of the node read's bank select,
kept through synthesis by ``flow/bullhead_rtu/synth_keep.tcl``. The
floorplan is unchanged at 540.11 x 210.87 um. The block's stages took 20
minutes with 8 threads, global placement 448 s of it.

The report stage gave::

   setup_wns_ps      -146.6
   setup_tns_ps      -294.0
   internal_wns_ps   -6.3
   hold_wns_ps       10.5
   logic_cells       57567
   slvt_share_pct    16.7

Three endpoints fail. Two are the ready outputs of the fill and request
ports, whose path runs from the one synchronized reset flop through the
arbiter's logic to the pin::

   u_core_reset/u_sync/q QN                        77.2
   INVx5 driving 36.9 fF, wire to u_arbiter        260.4
   u_arbiter NOR2, AND2                            401.7
   output buffer, node_fill_ready (out)            546.6   required 400.0   -146.6

The third is the first stage of the FP32 difference of axis 1, 6.3 ps short
from ``u_transform_input/out_node[58]``. The figures of the last three block
runs are listed below.

=========  ============  ============  ==============  ==========  ==============
Run        WNS           TNS           Internal WNS    Hold        GRT overflow
=========  ============  ============  ==============  ==========  ==============
top-03     -212.7 ps     -17.2 ns      -189.6 ps       10.3 ps     6,810
top-04     -156.2 ps     -2.8 ns       -156.2 ps       11.4 ps     0
top-05     -146.6 ps     -0.29 ns      -6.3 ps         10.5 ps     9,135
=========  ============  ============  ==============  ==========  ==============

Global routing ran 5 rip-up rounds in each report and did not converge in
top-03 and top-05, with most overflow on M5. The figure moves from run to run
with the placement of the same floorplan, so it is read here as a sign of
pressure at the SRAM pin channels, not as a routed result.

The placement picture (``top-05_placed.png``) colours the transform yellow,
the child delay line cyan, the sorter stages magenta, the read registers
red, the result buffer green, the node fill port purple and the register
ring blue. The transform runs down the west bus strip, the read registers sit
in the SRAM pin channels, and the sorter stages split between the logic
channel and the south edge beside the result buffer, where the list leaves
the last stage.

Not checked: detailed routing, the clock tree, hold repair, the fast corner
and IR drop. The tiles are timed through their placed views with ideal
clocks, so the block's figures are estimates.
