..
   ============================================================================
   top-signoff-04.rst : timing, clocks and electrical on the ECO'd block
   ============================================================================

=======================================================
Run top-signoff-04: First Sign-off Timing of the Block
=======================================================

The sign-off command judged the final database of run top-eco-05 (the
block of commit 4c05d78 after two routed ECO rounds, 21 router markers
left in the ray-load port strip) for the first time, with ``--only
timing,clocks,electrical`` and 3 jobs, beside the block's detailed route
of the next build. The run is no sign-off, since routing, drc, lvs, ir
and the rest were left out and the database still carries the markers.
The configuration was the committed ``signoff/bullhead_rtu.toml`` with
its ``odb`` and ``gds`` entries pointed at copies of that database, so
that the build beside it could overwrite ``build/``.

1. Results
==========

Every item of the three groups passed. The groups still end FAIL, because
the pending rows ``bullhead_rtu:slack``, ``:clocks`` and ``:electrical``
had nothing left under them::

   FAIL  electrical   13 of 14 items passed, 334 s
           fail pending/*: nothing fails under the pending row bullhead_rtu:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 336 s
           fail pending/*: nothing fails under the pending row bullhead_rtu:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1657 s
           fail pending/*: nothing fails under the pending row bullhead_rtu:clocks: remove the row
   figures: period_ns=0.943 setup_slack_ns=0.008953 hold_slack_ns=0.004508 timed_endpoints=65917 ...

The table lists the worst figure of each item in ``func`` mode.

====================  ===========  ===========  ===========  =========================================
Item                  SS           TT           FF           Worst place
====================  ===========  ===========  ===========  =========================================
Setup                 +9.0 ps      +117.4 ps    +166.9 ps    SS: ``fill_waiting`` to macro B
                                                             ``addr_in[0]``
Hold                  +17.6 ps     +11.0 ps     +4.5 ps      FF: ``u_child_line`` scan hop
Output setup          +147.9 ps    +220.3 ps    +261.2 ps    ``node_fill_ready``
Output hold           +69.8 ps     +42.2 ps     +26.0 ps     ``result_data[115]``
Port skew, core_clk   38.5 ps      35.2 ps      35.3 ps      limit 47.15 ps, 10,401 port registers
Port skew, ring_clk   13.2 ps      10.3 ps      8.5 ps       limit 200 ps, 128 port registers
Clock slew            n/a          42.5 ps      n/a          limit 60 ps, 10,880 clock pins
Slew                  310.1 ps     261.8 ps     273.7 ps     limit 320 ps, 0 pins over
Capacitance           16.3 fF      17.3 fF      18.8 fF      limit 23.04 fF, 0 pins over
====================  ===========  ===========  ===========  =========================================

The mean ``core_clk`` arrival at the port registers was 512.3, 409.4 and
352.4 ps at SS, TT and FF. The command reported a clock skew of 74.3 ps.

2. Reading
==========

On the old floorplan the block failed clock slew (92.3 ps at 21 pins) and
port skew (54.4 ps), and missed hold at TT and FF (run top-eco-01). The
tree of the present floorplan and the routed ECO close all three classes
on this database, in the command's own reading. The block's flat timing
on the same database (run top-eco-05) still missed hold at FF by 4.4 ps at
eight ray-load capture registers. That check reads the tiles flat and
places the port budgets at the mean clock arrival that the functional SDC
measures in its own session, while the command times the tiles through
their views and takes its mean over the port registers.

A session of the flat check at FF on the same database (``::load_only``
set, then a few queries) found the cause. Its ``mean_clock_arrival
core_clk`` is 342.1 ps against the command's 352.4 ps, and its reference
pin is a register of ``u_child_line`` that arrives at 320.3 ps with the
early derate. The flat session's mean also counts the tiles' own
registers, which at FF are clocked earlier than the top's (the tile clock
pins at about 212 ps plus the tile's own tree), so its port budgets stand
about 10 ps earlier than the command's::

   core_clock_mean: -clock core_clk -reference_pin ...
   mean_clock_arrival: 342.1360602824571
     320.31 ^ u_child_line/g_child[7].g_stage[2].box_q[44]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     320.31 v input external delay
     ...
     -4.39   slack (VIOLATED)

In the same flat reading, 15 endpoints missed hold at FF (13 ray-load
capture and 2 result registers), 44 had less than 5 ps and 605 less than
10 ps. The block's routed ECO now times the -min budgets of its core_clk
ports 12 ps tighter during its hold repair (``eco_port_hold_budgets`` in
``flow/bullhead_rtu/eco_repair.tcl``), so that the block meets hold in
both readings. On this database the tightened budgets took the worst hold
from +4.5 to -6.5 ps and the restored ones back to +4.5 ps, in a session
that loaded the database and the SPEF as the ECO does::

   before worst hold 4.5 ps
   [INFO FLW-0121] ECO hold repair: core_clk port -min budgets 12 ps tighter at 615 inputs and 236 outputs
   tightened worst hold -6.5 ps
   restored worst hold 4.5 ps

3. Not Run
==========

The run left out every check other than timing, clocks and electrical.
Routing, drc and lvs would fail on the 21 markers. IR drop, power and the
bench, mutant and equivalence checks were not run on this database.
