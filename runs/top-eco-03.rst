..
   ============================================================================
   top-eco-03.rst : routed ECO, held nets on markers routed again
   ============================================================================

=======================================================================
Run top-eco-03: Routed ECO with Release Rounds in Sessions of Their Own
=======================================================================

The routed ECO of runs top-eco-01 and top-eco-02 held every unchanged net as
fixed shapes, and a short between a new net and a held one stayed to the end
(13 and 17 M2 shorts). Releasing the held nets of a marker for a second
router run stopped on DRT-0218. This run traces that fault, routes the nets
of the markers again in a session of their own, and takes the stage from
the detailed-routed block of run top-signoff-03 (``14_detail_route.odb``
with its SPEF) in a work tree of its own at 3 threads. The tile and the
block's stages up to detailed routing were not run again.

1. Cause
========

1.1 Guides of a Released Net
----------------------------

The guides in the database are sound. On ``14_detail_route.odb`` every pin
of the 80,189 nets with guides (719,839 guides) touches a guide of its own
net. On the routed ECO of run top-eco-01 one pin of 80,491 nets lay outside,
by 153 dbu, on a net that the ECO had routed again without a warning from
the router.

The router itself was the cause. It reads the design from the database at
its first run in a session and keeps it for every later run. Only the
guides are read again. In run top-eco-02 the second run printed no
``Reading design`` line, and its pin access counted exactly the 39,711 pins
of the first run::

   [INFO FLW-0076] ECO routing: 29 held nets on markers released
   [INFO DRT-0165] Start pin access.
   #stdCellPinCnt         = 39711
   [INFO DRT-0157] Number of guides:     769
   [WARNING DRT-0215] Pin u_node_fill_port\/_4991_/C not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net u_node_fill_port\/net12380

To the router the 29 released nets were still the special nets of its
first run, fixed shapes without pins to route. Their guides, read afresh,
therefore reached no pin that it knew as theirs. Restoring the guides in
the database could not help, and neither could fresh guides from the
global router.

1.2 Shorts Against Held Nets
----------------------------

The router cannot move a held wire. In this run the first router run
repeated run top-eco-01 pass for pass, and ended on the same 13 M2 shorts
between a new net and a held one::

   [INFO FLW-0070] ECO routing: 599 nets to route, 0 routed nets free, 79892 nets held with 1333727 shapes
   [INFO DRT-0199]   Number of violations = 423.   (then 61, 54, 26, 26, 13, 13)
   [INFO FLW-0076] ECO routing: 25 nets on markers, 13 held nets released

2. Fix
======

Commit fde7c05 changes ``eco_route.tcl`` and ``backend_settings.tcl`` of
the block only. On main the setting ``eco_release_rounds`` stands in
``eco_route.tcl`` instead, because the backend settings are an input of
every stage of the block, whose detailed route was under way when this
change was taken over. The first router run stays as it was. After it every held
net is restored, and a release round follows while markers remain, at most
``eco_release_rounds`` (3) times:

1. The database is written, and a child session reads it.
2. The child holds every net except the free ones: the changed nets, the
   nets of the markers that the input database brought along, and every net
   named by a marker so far. The free nets keep their wires and their
   guides, and the router starts from those wires. It runs
   ``eco_release_iterations`` (8) passes and writes its database.
3. The stage's session copies the wires of the free nets from the child's
   database and compares each copy with its source, entry by entry. The
   child's markers replace those in the database.

No net is routed globally again. A released net keeps the guides of the
block's global route, which cover its pins (section 1.1), and its old wire
is the router's starting point. The child computes access points afresh,
as the first run does.

Two checks stop the stage. Each stands in ``copy_wires``:

================================================  =================================
Check                                             Seen to fail on
================================================  =================================
``FLW-0116``: a free net without a wire in the    ``13_route_repair.odb``, which
child's database                                  holds global routes only
``FLW-0117``: a net whose pins differ in the      ``14_detail_route.odb`` against
child's database, or a copied wire that differs   this run's ``15_eco.odb``, for a
from its source in length or in any entry         net that the ECO changed
================================================  =================================

Each was run on a database of the wrong state, and a copy of 200 unchanged
nets from the detailed route into this run's result passed first::

   [ERROR FLW-0116] ECO routing: net fill_write_word\[380\] has no wire in /var/cache/bullhead/wt-build/eco3/bullhead_rtu/13_route_repair.odb
   [ERROR FLW-0117] ECO routing: net node_fill_slot[4] connects other pins in /var/cache/bullhead/wt/eco3/build/bullhead_rtu/14_detail_route.odb

The comparison of the encoding has not yet failed. Every copy in the runs
of this record matched its source.

A child that stops leaves the first run's wires and markers in place, with
warning ``FLW-0077``.

3. Result
=========

3.1 Release Round on the Database of Run top-eco-02
---------------------------------------------------

A round on its own, on the routed ECO of run top-eco-02, took the 33 nets
of its 17 M2 shorts (13 from run top-eco-01, 4 of its own) as free nets.
The router found 27 markers in each of its first three passes and none in
the fourth. The test took 1,315 s, and the copy of the 33 wires 3 s of it::

   [INFO FLW-0070] ECO routing: 0 nets to route, 33 routed nets free, 80477 nets held with 1342487 shapes
   [INFO DRT-0199]   Number of violations = 27.   (then 27, 27, 0)

3.2 Stage from the Detailed Route
---------------------------------

The stage ran at 3 threads in 6,419 s with a peak of 21.3 GB in its own
session. The repair took about 11 minutes and repeated run top-eco-01 cell
for cell, because it again judged every new net on wire-load estimates
(``eco_rounds`` is 1). The first router run took 43.0 minutes for 7 passes
and ended on the 13 M2 shorts of section 1.2. The release round took 47
minutes in all: the child's pin access took 6.4 minutes, its router 39.2
minutes at up to 12.4 GB, and the copy of the 613 wires and the markers 24
s::

   [INFO FLW-0070] ECO routing: 0 nets to route, 613 routed nets free, 79878 nets held with 1332953 shapes
   [INFO DRT-0199]   Number of violations = 23.   (then 23, 23, 3, 3, 1, 1, 1)
   [INFO FLW-0118] ECO routing: release round 1 routed 613 nets, 1 markers
   [INFO FLW-0076] ECO routing: 2 nets on markers, 0 held nets released
   [WARNING FLW-0077] ECO routing: release round 2 stopped, see build/bullhead_rtu/15_eco_release2.log
   [INFO FLW-0078] ECO routing: 2 nets on markers after routing
   [INFO FLW-0050] 14_eco setup_wns_ps -31.2 setup_tns_ps -847.7 hold_wns_ps -19.1 hold_tns_ps -20.7
   15_eco: 6418.60 s, 21339520 kB

Every short between a new and a held net was repaired. The one marker left
is the block's own from its detailed route in run top-signoff-03, a metal
spacing on M2 between ``VSS`` and ``delaynet_122_core_clk`` at (189.219,
104.769) um. It stood through the 64 passes of that route and the 8 of the
release round, with the clock net free. In runs top-eco-01 and top-eco-02
it lay between two held nets, which the router does not check, so it is
missing from their counts.

The second release round would have routed the same 613 nets again, since
no held net was newly named, and its child was stopped by hand after it
started. Commit ad87730 then made a later round run only when a marker names
a held net that is not yet free, and added the pin comparison to the copy
(``FLW-0117``), so the stage of this run did not yet carry either.

The flow's figures of the routed ECO are listed below, each from the
stage's extracted timing with the slow and fast corners loaded.

==================================  =======================  =======================  =========================
Figure                              Run top-eco-01           Run top-eco-02           This run
==================================  =======================  =======================  =========================
Input                               routed block of run      routed ECO of run        routed block of run
                                    top-signoff-03           top-eco-01               top-signoff-03
Repair                              32 slew buffers, 1       11 slew buffers, 8       as run top-eco-01
                                    resize, 270 hold         hold buffers
                                    buffers
Nets routed (held)                  599 (79,892)             35 (80,475)              599 (79,892), then 613
                                                                                      (79,878)
Stage time, threads, peak memory    2,869 s, 4, 21.4 GB      1,449 s, 3, 12.5 GB      6,419 s, 3, 21.3 GB
Router markers after the stage      13 M2 shorts             4 new M2 shorts, 13 of   1 M2 spacing to VSS, of
                                                             the input held           the block's own route
Setup                               -31.2 ps (TNS            -31.2 ps (TNS            -31.2 ps (TNS
                                    -848.7 ps)               -849.0 ps)               -847.7 ps)
Hold                                -19.1 ps at 2 endpoints  +5.2 ps                  -19.1 ps at 2 endpoints
Slew over 320 ps at SS              7 pins, worst 448.8 ps   3 pins, worst 334.5 ps   7 pins, worst
                                                                                      ``place9968/A`` 448.8 ps
Capacitance, fanout over limit      none                     none                     none
==================================  =======================  =======================  =========================

The routes of the 13 released nets changed the timing by no more than 1 ps
of TNS. Slew and hold stand as in run top-eco-01, because this stage still
repairs once, on wire-load estimates.

4. Sign-off Command
===================

The threshold ECO repaired setup with the same 52 swaps as in runs
top-eco-01 and top-eco-02, and the final stage read setup +4.1 ps and hold
+10.7 ps at SS::

   [INFO FLW-0065] 52 threshold swaps
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 4.1 setup_tns_ps 0.0 hold_wns_ps -19.1 hold_tns_ps -20.7
   [INFO FLW-0050] 14_final setup_wns_ps 4.1 setup_tns_ps 0.0 hold_wns_ps 10.7 hold_tns_ps 0.0

The sign-off command's timing and electrical groups were run on the final
database::

   signoff run signoff/bullhead_rtu.toml --only timing,electrical -j 3 --out /var/cache/bullhead/signoff/eco3
   PASS  parasitics   3 of 3 items passed, 520 s
   OPEN  electrical   7 of 13 items passed, 520 s
           fail slew/func/SS: 7 pins over; worst place9968/A 0.4488 ns (at most 0.32), place10019/A 0.4131 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 524 s
           fail hold/func/FF: -0.0191 ns (at least 0), u_node_fill_port/upper_beat[22]$_DFFE_PP_/QN to u_node_buffer/g_bank[0].u_macro_b/u_macro/wd_in[86]; 2 of 34971 endpoints miss, by 0.02069 ns in all
   PASS  corners      11 of 11 items passed, 525 s

The worst slacks, read from the command's reports (``timing/func/CORNER``),
are those of run top-eco-01, as the repair was:

=====================  ===========================  ===========================
Item (func and shift)  Run top-eco-02               This run
=====================  ===========================  ===========================
Setup at SS, TT, FF    +4.1, +77.0, +111.4 ps       +4.1, +77.0, +111.3 ps
Hold at SS, TT, FF     +27.4, +15.6, +5.2 ps        +10.7, -7.9, -19.1 ps
Slew over 320 ps       3 pins at SS only            7, 4 and 2 pins at SS, TT,
                                                    FF, worst 448.8 ps
Capacitance            pass                         pass
=====================  ===========================  ===========================

The hold slacks at the SRAM inputs are estimates, because the SRAM timing
views are typical only. The command's other items of these groups had not
ended when this record was written.

5. Not Run and Open
===================

The shorts against held nets are repaired, and the release of their nets
works. Still open:

- The stage repairs once, on wire-load estimates, so slew (7 pins, worst
  448.8 ps) and hold (-19.1 ps at FF) stand as in run top-eco-01. A second
  repair in one session still stops on EST-0104 and was not worked on.
  Next step: repair again in a session of its own on this stage's extracted
  wires, as run top-eco-02 did, now with release rounds behind it. Note
  that a second repair round in the same session would also meet the
  router's kept design at its first router run, so rounds in one session
  cannot work even without EST-0104.
- The M2 spacing between ``VSS`` and ``delaynet_122_core_clk`` is left. The
  router cannot move the rail, and 72 passes in all have not moved the
  clock net. It was not looked at further.
- The stage took 6,419 s against 2,869 s in run top-eco-01. Each router run
  spends most of its time in the first two passes, which cover the whole
  die even for a few hundred nets, and the release round costs about 47
  minutes. The stage's session keeps about 20 GB while the child takes up
  to 13 GB beside it.
- Markers are those of the router alone, and a marker between two held
  nets is not checked. The drc and lvs groups of the sign-off command were
  not run.
- The rule against a repeated release round and the pin comparison of
  commit ad87730 have not run inside a stage.
- The tile's ECO shares ``flow/backend/eco_buffers.tcl`` and was not
  changed or run.
