..
   ============================================================================
   top-eco-01.rst : block port budgets on the stage's wires, buffer ECO
   ============================================================================

================================================================
Run top-eco-01: Port Budgets on the Wires and a Buffer ECO
================================================================

The routed block of run top-signoff-03 (commit 3780205) was taken again
through the routed ECO, the threshold ECO and the final stage with the
changes of this run, in a work tree of its own at 4 threads. The tile and
the block's stages up to detailed routing were not run again (section 4).

1. Port Budgets
===============

1.1 Cause
---------

The SDC counts every port budget from the register clock pin nearest the
mean clock arrival, which ``at_mean_arrival`` measures when the SDC is
read. Each stage reads it on opening (``flow/common/open.tcl``), before any
wire is timed, so the pin was chosen on bare clock wires, where the mean at
SS is 291.7 ps against 436.3 ps with the SPEF. Sign-off reads the SDC after
its own extraction. The pin chosen therefore differed from sign-off's in
every stage, and the number of corners loaded only decided which wrong pin
it was. Read again once the SPEF was in, with the slow and fast corners
both loaded, the SDC put the launch within 0.4 ps of sign-off's.

The fill port's path (``node_fill_valid`` to
``u_node_fill_port/write_slot[4]``) is listed below as each session timed
it at SS on the same routed database (``final.odb`` of run top-signoff-03,
whose cells and wires are those of ``16_vt_eco.odb``). Its data path takes
307.5 ps in every session, so the slack differs by the launch alone.

==============================================  ==========  =============  ==============
Session                                         Launch      Setup slack    Hold slack,
                                                (ps)        (ps)           ``scan_in[5]``
==============================================  ==========  =============  ==============
Threshold ECO, before the change                454.3       -0.1           -15.4
Final stage, before the change                  479.7       -25.5          +9.6
Slow and fast corners, SDC read after the SPEF  465.8       -11.5          -4.3
Final stage, after the change                   465.4       -11.1          -4.0
Sign-off command (``--only timing``)            465.4       -11.1          -4.0
==============================================  ==========  =============  ==============

The final stage after the change gave setup -11.1 ps (TNS -21.3 ps) and
hold -4.0 ps at SS, the figures of the sign-off command on that database::

   [INFO FLW-0096] port budgets: mean clock arrival 436.3 ps
   [INFO FLW-0050] 14_final setup_wns_ps -11.1 setup_tns_ps -21.3 hold_wns_ps -4.0 hold_tns_ps -4.0

   signoff run signoff/bullhead_rtu.toml --only timing -j 4 --out /var/cache/bullhead/signoff/eco-timing
   OPEN  slack        29 of 36 items passed, 624 s
           fail setup/func/SS: -0.011145 ns (at least 0), node_fill_valid to u_node_fill_port/write_slot[4]$_DFFE_PP_/D; 4 of 35312 endpoints miss, by 0.02128 ns in all
           fail hold/func/SS: -0.004034 ns (at least 0), scan_in[5] to u_node_fill_port/staging[128]$_SDFFE_PP0P_/SI; 1 of 34971 endpoints miss

Sign-off took its reference pin at ``u_transform_input/out_ray[236]``, the
flow after the change ``u_node_fill_port/staging[133]`` with both corners
loaded, two pins 0.4 ps apart at SS.

1.2 Fix
-------

Commit 8a90c3f adds ``flow/bullhead_rtu/port_budgets.tcl``, sourced by the
block's ``backend_settings.tcl``. It reads the SDC again once a stage's
wires are timed:

=====================  ==================================================
Stage                  Parasitics when the SDC is read again
=====================  ==================================================
Clock tree             placement estimate after the tree (``cts.tcl``, as before)
Global route           placement estimate, before routing
Route repair           global routes (``route_repair.tcl``)
Routed ECO             routed SPEF (``eco_repair.tcl``)
Threshold ECO          the routed ECO's SPEF
Final stage            the routed ECO's SPEF, before its own extraction
=====================  ==================================================

The change was kept to the block's own files. The tile's stages open the
same way and carry the same fault, but a change to the shared stage scripts
would route the tile and its views again, and with them every stage of the
block. The tile's sign-off passes, so its stages are left as they are.

On the routed ECO's database of run top-signoff-03, the threshold ECO with
the change read the fill port's paths at -22.1 ps and made 49 swaps, to
setup +4.6 ps with both corners loaded, where before the change it had made
37 swaps and stopped at -0.1 ps. That run only shows the stage at work and
was not kept.

2. Routed ECO with Buffers
==========================

2.1 DRT-1231
------------

The earlier buffer ECO (run top-route-02 for the block, runs tile-route-07
and tile-route-09 for the tile) stopped in the router's second or third
pass::

   [ERROR DRT-1231] Pin plane\[1\].u_exit/distance\[12\]$_DFF_P_/D does not have access point

The message is raised where a detailed-routing worker sets up the pins of a
net that it is about to route (its text stands beside that of the worker's
``initNet_term`` in the binary), when none of the pin's access points is
left for the worker. A worker sets up only nets that it rips up. The ECO
ran the router on the whole routed block, and from the second pass on the
router rips up any net near a marker, so it reached nets that the ECO had
not changed, and the pins named were on cells that the ECO had neither
moved nor resized. Pin access itself found a point for every pin
(``#stdCellPinNoAp = 0``). Why the worker found none was not traced, since
the router's source is not installed. The cause lies in routing unchanged
nets, and that is what the fix removes.

2.2 Fix
-------

Commits 5dc8e0c and 4abae1c make the block's ECO insert and size buffers
with the shared ``flow/backend/eco_buffers.tcl`` (repair_design, then
repair_timing for hold, each on the routed SPEF, with every other cell held
in place) and route only the changed nets:

- ``eco_repair.tcl`` reads the port budgets again, notes the fill, and
  sources the buffer repair.
- The buffer repair takes the wires off the nets of new and resized cells
  and routes them with ``global_route -start_incremental`` and
  ``-end_incremental``.
- ``eco_route.tcl`` holds every other net as fixed shapes. Its wire is
  detached, its shapes are copied onto special wires and the net is marked
  special, so the router neither routes it nor rips it up. After routing
  the special wires are dropped and every wire is attached again.

Three obstacles were met on the way and are handled in ``eco_route.tcl``:

================================================  ==========================================
Tool message                                      Handling
================================================  ==========================================
``DRT-0218``, a guide of ``core_clk`` not         guides of held nets kept aside and put
connected to the design                           back after routing
Signal 11 in ``dbITerm::setAccessPoint``          the 29,077 access points stored by the
(``io::Writer::updateDbAccessPoints``) at the     block's routing are removed first, and
router's end                                      the router computes them again
``DPL-0001 Placed 793932 filler instances``       the block's 140,511 fill and decap cells
(the shared repair refills every gap with plain   are put back where plain fill alone
fill, in place of the decap)                      covers their place
================================================  ==========================================

A test on the routed database, with the wires of 20 hold buffers' nets
removed, routed them in 373 s to 0 markers, and every held net got its wire
back.

2.3 Result
----------

The stage ran at 4 threads in 2,869 s (21.4 GB). The repair took about 10
minutes, pin access 4 minutes and detailed routing 33 minutes, of which the
first two passes, which cover the whole die, took 21::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 32 buffers in 33 nets.
   [INFO RSZ-0046] Found 243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 270 hold buffers.
   [INFO FLW-0060] ECO: 303 new or resized cells, 599 nets to route again
   [INFO FLW-0073] ECO fill: 139890 fill and decap cells of the routed block put back, 621 beside changed cells left to plain fill
   [INFO FLW-0070] ECO routing: 599 nets to route, 79892 nets held with 1333727 shapes
   [INFO DRT-0199]   Number of violations = 423.   (first pass; then 61, 54, 26, 26, 13 ... 13)
   [INFO FLW-0071] ECO routing: 79892 held nets restored, 0 nets without a wire
   [INFO FLW-0050] 14_eco setup_wns_ps -31.2 setup_tns_ps -848.7 hold_wns_ps -19.1 hold_tns_ps -20.7

The flow's figures before and after the routed ECO are listed below, each
from the stage's extracted timing with the slow and fast corners loaded.

==================================  ===========================  ===========================
Figure                              Run top-signoff-03           This run
==================================  ===========================  ===========================
Repair                              276 threshold swaps          32 buffers and 1 resize for
                                                                 slew, 270 hold buffers
Nets routed again                   none                         599 (79,892 held)
Stage time                          466 s                        2,869 s
Router markers after the ECO        1 (from detailed routing)    13 M2 shorts
Setup after the ECO                 -17.0 ps (TNS -403.6 ps)     -31.2 ps (TNS -848.7 ps)
Hold after the ECO                  -15.4 ps                     -19.1 ps at 2 endpoints
Slew over 320 ps at SS              9 pins, worst 395.3 ps       7 pins, worst 448.8 ps
Capacitance, fanout over limit      none                         none
==================================  ===========================  ===========================

The two runs' figures are not read on the same port budgets: run
top-signoff-03 took the port paths for about 11 ps better than sign-off
(section 1), and this run reads them as sign-off does.

The ECO did not reach its aim. The resizer sized and placed every new
buffer on wire-load estimates (EST-0027), because the routed SPEF covers
only the nets as they were, and the routes that followed differ from them:

- The slew repair put a BUFx16f (RVT, ``wire12037``) behind the BUFx12f
  that drives the fill port's 84 enable gates. The wire to the gates still
  takes 75.8 ps, and the buffer adds 32.3 ps, so the fill port's paths,
  none among the ten worst (-13.1 ps) before the repair, read -31.2 ps
  after it.
- The slew misses moved to the repeaters of the long net of
  ``u_child_line/_4010_`` (``place9968/A`` at 448.8 ps, ``place10019/A`` at
  413.1 ps). The slew repair's new BUFx2 ``wire12056`` stands about 100 um
  from ``place9968``, and its net was routed on M2 and M3 for 173 um.
- Hold at the data inputs of ``g_bank[0].u_macro_b`` reads -19.1 ps at FF
  (``u_node_fill_port/upper_beat[22]`` through ``_2558_`` to ``wd_in[86]``)
  against +5.0 ps in the repair's own estimate. The slew repair put a
  BUFx2 (``wire12054``) in front of the scan hop on the flop's QN net, so
  the flop drives less load and the path got faster, and the hold repair
  then judged that changed net on its wire-load estimate.

The 13 markers are shorts on M2 between a routed net and a held one, for
example ``fill_write_word[387]`` against the new net ``net16549``. The
router cannot move a held wire. 26 markers stood in the fourth and fifth
passes and 13 from the sixth to the last, so the ECO's router now stops
after 10 passes (commit 5fcf76d, ``eco_route_end_iteration``). A run at the
full 64 passes was stopped after its fifth pass for time.

The threshold ECO then read the fill port's paths as sign-off does and
repaired them with 52 swaps (329 s), and the final stage agreed with
sign-off to the tenth of a picosecond::

   [INFO FLW-0050] 15_vt_eco_before setup_wns_ps -31.2 setup_tns_ps -848.7 hold_wns_ps -19.1 hold_tns_ps -20.7
   [INFO FLW-0065] 52 threshold swaps
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 4.1 setup_tns_ps 0.0 hold_wns_ps -19.1 hold_tns_ps -20.7
   [INFO FLW-0050] 14_final setup_wns_ps 4.1 setup_tns_ps 0.0 hold_wns_ps 10.8 hold_tns_ps 0.0

3. Sign-off Command
===================

The sign-off command's timing and electrical groups were run on the final
database of this run::

   signoff run signoff/bullhead_rtu.toml --only timing,electrical -j 4 --out /var/cache/bullhead/signoff/eco-final
   OPEN  electrical   7 of 13 items passed, 464 s
           fail slew/func/SS: 7 pins over; worst place9968/A 0.4488 ns (at most 0.32), place10019/A 0.4131 ns (at most 0.32)
   OPEN  slack        32 of 36 items passed, 466 s
           fail hold/func/FF: -0.019085 ns (at least 0), u_node_fill_port/upper_beat[22]$_DFFE_PP_/QN to u_node_buffer/g_bank[0].u_macro_b/u_macro/wd_in[86]; 2 of 34971 endpoints miss, by 0.02067 ns in all

Its results against those of the same groups on the database of run
top-signoff-03 are listed below. The worst slacks are read from the
command's own reports (``timing/func/CORNER``).

=====================  ================================  ================================
Item (func and shift)  Run top-signoff-03                This run
=====================  ================================  ================================
Setup at SS            -11.1 ps, 4 endpoints             +4.1 ps (``node_fill_valid`` to
                       (``node_fill_valid``)             ``upper_beat[64]``)
Setup at TT, FF        +65.2 ps, +98.8 ps                +77.0 ps, +111.2 ps
Hold at SS             -4.0 ps (``scan_in[5]``)          +10.8 ps
Hold at TT             -4.9 ps (``scan_in[5]``)          -7.9 ps, 1 endpoint (``wd_in[86]``
                                                         of ``g_bank[0].u_macro_b``)
Hold at FF             -5.6 ps at 5 endpoints            -19.1 ps at 2 endpoints (the same
                                                         SRAM)
Slew over 320 ps       9, 5 and 2 pins at SS, TT, FF,    7, 4 and 2 pins, worst
                       worst 395.3 ps                    ``place9968/A`` 448.8 ps
Capacitance            pass                              pass
Fanout                 no limit in Liberty or the SDC    no limit in Liberty or the SDC
=====================  ================================  ================================

Setup now passes at every corner, and the scan input's hold miss is
repaired. Hold at the SRAM's data inputs and the slew limit still fail,
both from the routed ECO's repair on wire-load estimates (section 2.3).
The flow's own figures equal the command's here too: +4.1 ps of setup and
+10.8 ps of hold at SS in the final stage, -19.1 ps of hold at FF in the
routed ECO.

The run took 1,423 s and ended SIGNOFF PARTIAL, with parasitics, corners,
exceptions, constrained and sdc passing. Its clocks items fail as they did
on the database of run top-signoff-03, unchanged by the ECO: clock slew
92.3 ps at TT at 21 pins against 60 ps, and port skew 54.4 ps at
``u_read_register/node[446]`` against 47.15 ps. The run on that earlier
database (section 1) took 2,206 s and ended the same way.

4. Not Run and Open
===================

The block's clock tree, global route, route repair and detailed routing
stages were not run with the changed ``backend_settings.tcl``, so their
stamps no longer match, and the global route stage's reading of the SDC on
the placement estimate is untried. A clean build runs them all. The tile,
the views, the GDS and the sign-off command's other groups (drc, lvs,
routing, ir, function) were not run on the new database. The 13 shorts
would fail drc and lvs.

The routed ECO still has to be made to repair on the wires it will get. A
second round in the same stage (extract, repair again on the new SPEF,
route the nets it changes) or an estimate of the changed nets from their
incremental global routes are the next steps, together with releasing the
held nets that a marker names before the router's last passes.
