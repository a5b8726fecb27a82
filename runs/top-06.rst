..
   ============================================================================
   top-06.rst : block placement with registered readies
   ============================================================================

===================================================
Run top-06: Block Placement with Registered Readies
===================================================

Run top-05 left two failing endpoints, the fill and request readies, on the
path from the one synchronizer flop through the arbiter's gates to their
pins::

   u_core_reset/u_sync/q QN                        77.2
   INVx5 driving 36.9 fF, wire to u_arbiter        260.4
   u_arbiter NOR2, AND2                            401.7
   output buffer, node_fill_ready (out)            546.6   required 400.0   -146.6

The ready registers now take NOT the synchronized reset into their next
state and are cleared by the memory region's reset copy, so each ready pin
is driven by its flop through the output buffer alone. The readies fall one
edge later than before, which the interface document and the bench now
state. The floorplan and the flow settings are those of top-05. The run was
made with ``make place-top THREADS=6`` from the RTL of commit 464d320, with
the tile read through its views written from its placed database.

The report stage gave::

   setup_wns_ps      19.7
   setup_tns_ps      0.0
   internal_wns_ps   19.7
   hold_wns_ps       11.3
   logic_cells       57940
   slvt_share_pct    17.3
   utilization_pct   70.4

Global routing for the congestion figure ended without overflow::

   [INFO GRT-0096] Final congestion report:
   Total          8788928       1412988           16.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 924989 um

The figures of the last block runs are listed below.

=========  ============  ============  ==============  ==========  ==============
Run        WNS           TNS           Internal WNS    Hold        GRT overflow
=========  ============  ============  ==============  ==========  ==============
top-04     -156.2 ps     -2.8 ns       -156.2 ps       11.4 ps     0
top-05     -146.6 ps     -0.29 ns      -6.3 ps         10.5 ps     9,135
top-06     +19.7 ps      0             +19.7 ps        11.3 ps     0
=========  ============  ============  ==============  ==========  ==============

The FP32 difference that failed by 6.3 ps in top-05 now passes; its second
stage was shortened between the two runs (commit 6313c81), and global
placement differs from run to run, so the gain is not attributed to one
change. The overflow of top-05 and the lack of it here come from the same
floorplan, so the SRAM pin channels stay the first place to read at the
block's first routing.

The placement picture is ``top-06_placed.png``, coloured as in top-05.

Not checked: detailed routing, the clock tree, hold repair, the fast corner
and IR drop. The tiles are timed through their placed views with ideal
clocks, so the block's figures are estimates until the tile's routed views
are read.
