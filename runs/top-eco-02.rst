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
new net and a held one could not be repaired. A later ECO on that database
holds both nets of each such short, and the router then does not report it
at all.

2. Fix
======

Commits 65ce9f7 to 4223fed change only the block's own files:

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

On the database of run top-eco-01, the round started from the misses that
the sign-off command had found there and repaired on the extracted wires
of the earlier buffers::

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

The stage with one round repeated the repair of section 3.1 cell for cell
and ended with the first round's figures. The threshold ECO then repaired
setup with the same 52 swaps as in run top-eco-01, and hold was left as
the routed ECO made it::

   [WARNING FLW-0077] ECO routing: second run stopped (DRT-0218), first run kept
   [INFO FLW-0078] ECO routing: 8 nets on markers after routing
   [INFO FLW-0071] ECO routing: 80446 held nets restored, 0 nets without a wire
   [INFO FLW-0050] 14_eco setup_wns_ps -31.2 setup_tns_ps -849.0 hold_wns_ps 5.2 hold_tns_ps 0.0
   15_eco2: 1448.68 s, 12457056 kB
   [INFO FLW-0065] 52 threshold swaps
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 4.1 setup_tns_ps 0.0 hold_wns_ps 5.2 hold_tns_ps 0.0
   16_vt_eco: 382.77 s, 4084680 kB

Detailed routing of the 35 nets took 11.7 minutes in six passes, of which
the first two, over the whole die, took 8.1. Pin access took 1.3 minutes
before each of the two router runs. The router run on the released nets
read only 769 guides and warned of pins outside them before it stopped::

   [WARNING DRT-0215] Pin u_ray_load_port\/write_data\[0\]$_DFF_P_/SE not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net net16549

The guides that a held net gets back therefore no longer cover its pins.
Why was not traced.

The flow's figures of the routed ECO are listed below for both runs, each
from the stage's extracted timing with the slow and fast corners loaded.

==================================  ===========================  ===========================
Figure                              Run top-eco-01               This run
==================================  ===========================  ===========================
Input                               routed block of run          routed ECO of run
                                    top-signoff-03               top-eco-01
Repair                              32 slew buffers, 1 resize,   11 slew buffers in 16 nets,
                                    270 hold buffers             8 hold buffers
Nets routed again (held)            599 (79,892)                 35 (80,475)
Stage time, threads, memory         2,869 s, 4, 21.4 GB          1,449 s, 3, 12.5 GB
Setup after the routed ECO          -31.2 ps (TNS -848.7 ps)     -31.2 ps (TNS -849.0 ps)
Setup after the threshold ECO       +4.1 ps, 52 swaps            +4.1 ps, 52 swaps
Hold                                -19.1 ps at 2 endpoints      +5.2 ps
Slew over 320 ps                    7 pins, worst 448.8 ps       3 pins, worst 334.5 ps
Router markers                      13 M2 shorts                 4 new M2 shorts and the 13 of
                                                                 the input, whose nets stayed held
==================================  ===========================  ===========================

4. Sign-off Command
===================

The final stage read setup +4.1 ps and hold +27.4 ps at SS. The sign-off
command's timing and electrical groups were run on its database::

   signoff run signoff/bullhead_rtu.toml --only timing,electrical -j 3 --out /var/cache/bullhead/signoff/eco2
   OPEN  electrical   11 of 13 items passed, 489 s
           fail slew/func/SS: 3 pins over; worst place9980/A 0.3345 ns (at most 0.32), place10046/A 0.3239 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst place9980/A 0.3345 ns (at most 0.32), place10046/A 0.3239 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 489 s
   FAIL  slack        36 of 37 items passed, 492 s
           fail pending/*: nothing fails under the pending row bullhead_rtu:slack: remove the row
   PASS  corners      11 of 11 items passed, 494 s

Every setup and hold item passes, in the functional and shift modes alike.
The slack group fails only because ``signoff/pending`` still lists it.
The results against those of run top-eco-01 are listed below, with the
worst slacks read from the command's own reports (``timing/func/CORNER``).

=====================  ================================  ================================
Item (func and shift)  Run top-eco-01                    This run
=====================  ================================  ================================
Setup at SS, TT, FF    +4.1, +77.0, +111.2 ps            +4.1, +77.0, +111.4 ps
Hold at SS             +10.8 ps                          +27.4 ps
Hold at TT             -7.9 ps, 1 endpoint               +15.6 ps
                       (``wd_in[86]`` of
                       ``g_bank[0].u_macro_b``)
Hold at FF             -19.1 ps at 2 endpoints (the      +5.2 ps (``staging[47]`` to
                       same SRAM)                        ``g_bank[0].u_macro_a``)
Slew over 320 ps       7, 4 and 2 pins at SS, TT, FF,    3 pins at SS only, worst
                       worst ``place9968/A`` 448.8 ps    ``place9980/A`` 334.5 ps
Capacitance            pass                              pass
Fanout                 no limit in Liberty or the SDC    no limit in Liberty or the SDC
=====================  ================================  ================================

The flow's figures equal the command's here too: +5.2 ps of hold at FF
and the same 3 slew pins in the routed ECO's extraction (section 3.1).
The hold slacks at the SRAM inputs are estimates, because the SRAM timing
views are typical only. The command's remaining items of these groups
(clocks, sdc, exceptions, constrained) had not ended after 26 minutes,
when this record was written, so the run's last line is not recorded.

5. Not Run and Open
===================

The aim of this work is reached for hold only. Still open:

- The router run on the released nets stops on DRT-0218, so no short
  between a new and a held net is repaired. That leaves 17 M2 shorts, 13
  from run top-eco-01, whose nets stayed held, and 4 from this run. No DRC
  check was run to confirm the 13. They would fail drc and lvs.
  Next step: give the released nets guides of the global router (route
  them globally with the changed nets, before detailed routing) in place
  of the guides kept aside.
- A second repair round in the same session stops on EST-0104, so the 3
  slew pins that the first round left were not repaired. Next step: run
  each round in a session of its own.
- The stage was run on the routed ECO of run top-eco-01, not from the
  detailed-routed database of run top-signoff-03. A clean build takes the
  repair on wire-load estimates first, and with one round it stops there
  as in run top-eco-01.
- The tile's ECO shares ``flow/backend/eco_buffers.tcl`` and has the same
  weakness. It was not changed or run. The round and release logic lives
  in the block's own files and would move to the shared script for both
  levels once it works.
- The sign-off command's groups other than timing and electrical (drc,
  lvs, routing, ir, function, clocks) were not run on this database, nor
  were the views and the GDS.
