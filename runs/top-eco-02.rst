..
   ============================================================================
   top-eco-02.rst : routed ECO repaired again on extracted wires (draft)
   ============================================================================

=====================================================================
Run top-eco-02: Routed ECO Repaired on Extracted Wires (Draft)
=====================================================================

The routed ECO of run top-eco-01 left the block with hold -19.1 ps at FF,
7 slew pins over 320 ps at SS and 13 M2 shorts, because its resizer placed
every new buffer on wire-load estimates of the nets that it created. This
run repairs the block again on the extracted wires of those routes. It
started from the routed ECO's database of run top-eco-01 (``15_eco.odb``
with its ``15_eco.spef``, cells and wires of run top-signoff-03 plus that
ECO), in a work tree of its own at 3 threads. The tile and the block's
stages up to detailed routing were not run again.

1. Cause
========

The resizer has no parasitics for a net that it creates until the net is
routed and extracted. The routed SPEF covers the nets as they were, and
every net of a new buffer is judged on wire-load estimates::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A single pass of repair therefore cannot see the wire that it causes. In
run top-eco-01 the BUFx2 ``wire12056`` was left driving 173 um of M2 and
M3 to ``place9968``, and the slew buffer ``wire12054`` took the scan hop
off the QN net of ``u_node_fill_port/upper_beat[22]``, which made the
path to ``wd_in[86]`` of ``g_bank[0].u_macro_b`` 19.1 ps short of hold at
FF after the hold repair had judged it at +5.0 ps.

The router held every unchanged net as fixed shapes, so a short between a
new net and a held one could not be repaired. A short between two held
nets is not even seen: the router checks only what it may move, and the
13 shorts of run top-eco-01 stand between nets that were both held in a
later ECO.

2. Fix
======

Commits 65ce9f7, 6b62cbf and 8207e46 change only the block's own files:

- ``eco_repair.tcl`` runs the shared buffer repair in rounds, at most
  ``eco_rounds``. A round counts slew, capacitance and fanout misses, hold
  slack and the nets on the router's markers (stored in the database), and
  stops once all are clear. Between rounds the routed database is written
  and extracted in a session of its own, because extraction drops the
  router's patches from the database in memory, and the SPEF is read back
  before the next repair.
- ``eco_route.tcl`` notes the nets of the markers that the database brings
  along, runs the router on the changed nets with every other net held
  (``eco_route_end_iteration``, now 6 passes), then releases the held nets
  that any marker names and runs the router again for
  ``eco_release_iterations`` passes.

The fix on the slew buffers in front of the scan hops is the later round:
hold is repaired again once every slew buffer's net has its real wire. No
buffer is barred from a net.

3. Result
=========

3.1 First Round on Real Wires
-----------------------------

On the database of run top-eco-01, the round's repair started from the
command's own misses and repaired on the extracted wires of the earlier
buffers::

   [INFO FLW-0086] ECO round 1: 7 slew, 0 capacitance, 0 fanout misses, hold -19.1 ps, 25 nets on markers
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 16 nets.
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0060] ECO: 19 new or resized cells, 35 nets to route again
   [INFO FLW-0070] ECO routing: 35 nets to route, 80475 nets held with 1342997 shapes

The router found 52, 9, 5, 4, 4 and 4 markers in its six passes. All four
that were left are M2 shorts, three between a new net and a held one (for
example ``u_child_line/_3100_`` against ``net16672``) and one between
``net3352`` and ``net10673``.

The routes were extracted in a session of their own, and the block read
as follows with the slow and fast corners loaded::

   [INFO FLW-0050] 14_eco_round1 setup_wns_ps -31.2 setup_tns_ps -849.0 hold_wns_ps 5.2 hold_tns_ps 0.0
   [INFO FLW-0086] ECO round 2: 3 slew, 0 capacitance, 0 fanout misses, hold 5.2 ps, 8 nets on markers

   place9980/A                           320.00  334.52  -14.52 (VIOLATED)
   place10046/A                          320.00  323.93   -3.93 (VIOLATED)
   place10064/A                          320.00  320.14   -0.14 (VIOLATED)

Hold at the SRAM inputs is repaired on the real wires: the worst hold path
is now ``u_node_fill_port/staging[47]`` to ``wd_in[47]`` of
``g_bank[0].u_macro_a`` at +5.2 ps at FF, through the hold buffer
``hold8413``. The slew misses fell from 7 pins (worst 448.8 ps) to 3
(worst 334.5 ps), all on repeaters of the long nets that the earlier
ECO's buffers fed.

3.2 What Failed
---------------

Two parts of the fix stopped in that run, and the stage ended without a
database:

================================  ============================================  ==================================
Step                              Tool message                                  Effect
================================  ============================================  ==================================
Router run on the released nets   ``[ERROR DRT-0218] Guide is not connected to  caught; the first run's wires and
                                  design for net net16549`` (for each of the    markers stand
                                  29 released nets)
Second repair in the session      ``[ERROR EST-0104] inconsistent parasitics    stage stopped after 1,545 s
                                  state``                                       (12.5 GB)
================================  ============================================  ==================================

The guides that the held nets get back after the first run are refused by
the router. The same guides served the final stage of run top-eco-01, which
does not route, so they were never read by a router before. The second
repair stopped at its first command. The shared repair leaves the resizer
on placement estimates (``estimate_parasitics -placement`` before
legalizing), and the round set the source to routed parasitics
(``est::set_parasitics_src detailed_routing``) to keep the SPEF just read.
The tool refuses that state.

The stage was therefore run with one round (``eco_rounds`` 1), which on
this database is the repair on real wires of section 3.1. More rounds need
each round in a session of its own, which a fresh session's resizer
(EST-0027) allows.

3.3 Stage with One Round
------------------------

RESULT_STAGE

4. Sign-off Command
===================

RESULT_SIGNOFF

5. Not Run and Open
===================

OPEN_ITEMS
