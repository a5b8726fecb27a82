..
   ============================================================================
   constraints.rst : timing constraints by level and mode
   ============================================================================

========================
BULLHEAD-RTU Constraints
========================

Each level has one SDC file for each mode, in ``constraints/``. The files are
written in ps and fF, the units of the ASAP7 libraries. The functional file
of each level is also the one that the flow reads from synthesis to
placement, so scan paths are timed and hold-repaired in the flow at the
functional period.

1. Files
========

The four files are listed below.

===============================  ================  =======  ====================================
File                             Level             Mode     Read by
===============================  ================  =======  ====================================
``box_tile_func.sdc``            ``box_tile``      func     flow, sign-off, tile views
``box_tile_shift.sdc``           ``box_tile``      shift    sign-off
``bullhead_rtu_func.sdc``        ``bullhead_rtu``  func     flow, sign-off
``bullhead_rtu_shift.sdc``       ``bullhead_rtu``  shift    sign-off
===============================  ================  =======  ====================================

2. Common Settings
==================

Every file sets the items below in the same way.

==============================  ==================================================
Item                            Setting
==============================  ==================================================
Setup uncertainty               28 ps on every clock
Hold uncertainty                8 ps on every clock
Derates                         0.95 early and 1.05 late, on cells and nets
SRAM derates (top)              0.90 early and 1.10 late on the fakeram arcs
Input driver                    ``BUFx4_ASAP7_75t_R`` on every input, clocks too
Output load                     5 fF on every output
Input and output ``-min``       0 ps
==============================  ==================================================

The SRAM views are typical only, so their arcs carry twice the derate of the
standard cells. The tile's timing view is written from its functional SDC
with no driver on ``core_clk`` (the file leaves it out when the Tcl variable
``tile_views`` is set), because ``write_timing_model`` adds the clock port's
driver to every arc of the view. Every other reader of the file sees the
driver on the clock too. Port delays are given against the mean clock arrival at the
registers (``at_mean_arrival`` from the sign-off library). Before the clock
tree is built that is the clock edge itself. The mean is measured when the
file is read, so every flow stage of the block after the tree reads it again
once its wires are timed, as sign-off reads it after extraction
(``flow/bullhead_rtu/port_budgets.tcl``). Read before the wires, it put the
fill port's launch at SS 11 ps early in the threshold ECO and 14 ps late in
the final stage of the routed block (run top-eco-01).

In ``func`` mode ``scan_en`` and the scan ports are left free and timed like
functional ports, so that the shift paths through every scan flop get setup
and hold checks at the functional period. In ``shift`` mode ``scan_en`` is
held at 1 by case analysis, both clocks run at 5 ns and every port has a
budget of 2.0 ns.

3. Block Budgets
================

The block's functional budgets are those of the specification, section 7.
The ports that the specification does not budget in ``func`` mode are set as
listed below.

=======================================  =========  ========  ==========================================
Ports                                    Clock      Budget    Reason
=======================================  =========  ========  ==========================================
``scan_in[7:0]``, ``scan_out[7:0]``      core_clk   380 ps    static in ``func``, given the tightest
                                                              core budget (request) so no path is free
``scan_en``                              core_clk   380 ps    as above, with two cycles (section 5)
``scan_in[8]``, ``scan_out[8]``          ring_clk   2.0 ns    ring chain, as the ring ports
``core_rst_n``, ``ring_rst_n``           none       bound     asynchronous, see section 5
=======================================  =========  ========  ==========================================

4. Tile Budgets
===============

4.1 Rule
--------

Every tile port is one end of a register-to-register path that crosses the
tile edge. The budget of a tile port is the part of the path outside the
tile, and the tile keeps the rest of the cycle. With a period P of 943 ps
and a setup uncertainty U of 28 ps, the tile keeps P - U - B for a port of
budget B. For two tiles in a chain, an output budget B_out and an input
budget B_in leave the wire between them

   W = B_in + B_out - (P - U)

because the sending tile keeps P - U - B_out and the receiving tile keeps
P - U - B_in of the same cycle.

4.2 Values
----------

The tile's budgets are given with its ports in the interface document,
section 5.1. They follow from the rule as listed below.

==============================  ===============================  ========  ==========  ==========================================
Ports                           Far end                          Budget    Tile keeps  What the tile share covers
==============================  ===============================  ========  ==========  ==========================================
``ray_in_*``, ``scan_in``       previous tile's hop register     550 ps    365 ps      input buffer to the hop register
``ray_out_*``, ``scan_out``     next tile's hop register         500 ps    415 ps      hop register to the east pins
``child_*``                     top skew register                450 ps    465 ps      input buffer to the child register
``hit_*``                       top sorter stage                 650 ps    265 ps      hit register to the north pins
``core_rst_n``                  top reset register               300 ps    615 ps      reset fan-out to every resettable register
``hold``                        top hold root                    800 ps    115 ps      input buffer to the hold register
``scan_en``                     block port and its tree          1,300 ps  558 ps      fan-out to every scan enable, two cycles
==============================  ===============================  ========  ==========  ==========================================

Between tiles the ray bus leaves W = 550 + 500 - 915 = 135 ps. The longest
hop is the turn from tile 3 to tile 4 at the east end, up the east side of
both rows: with tiles 81.0 um high and the 40 um logic channel it is at most
2 x 81.0 + 40 = 202 um of wire. On M4 (20.3 ohm/um, 0.189 fF/um in the
platform's extraction) its Elmore delay is 0.5 x 20.3 x 0.189 x 202^2 fs,
or 78 ps, unbuffered. A hop between neighbours in a row crosses a plain
channel of 4.32 um and is a few ps. The remainder of W covers the skew
between the two tiles' hop registers.

``scan_in`` and ``scan_out`` take the ray bus budgets in ``func`` mode,
because the chains run from tile to tile beside the bus. The 2.0 ns listed
for them in the interface document applies in ``shift`` mode, as for every
port. ``scan_en`` has two core cycles at both levels (section 5). Its tile
budget is the block's 380 ps plus 920 ps for the block's tree across the
480 um outline, and the tile keeps 2 x 943 - 28 - 1,300 = 558 ps for its own
tree to 1,658 scan enables and 10 clock gates.

5. Exceptions
=============

The tile's exceptions are the two-cycle scan enable of ``func`` mode and the
case analysis of ``shift`` mode. The block's exceptions are listed below, and
each carries its reason in the SDC file.

======================================================  =========  ====================================================
Exception                                               Mode       Reason
======================================================  =========  ====================================================
``set_case_analysis 1 scan_en``                         shift      scan enable is high for the whole mode
``set_multicycle_path 2 -setup -from scan_en``          func       static in operation; around capture it changes at
                                                                   the shift period, at least 5 ns before launch
``set_multicycle_path 1 -hold -from scan_en``           func       keeps the hold check at the launch edge
``set_max_delay 1886 -from scan_en -to ring_clk``       func       the same two cycles into the ring's scan flops, which
                                                                   the crossing bound would otherwise cut to one
``set_max_delay 943 -from core_rst_n``                  func       asynchronous reset into a two-flop synchronizer
``set_max_delay 4000 -from ring_rst_n``                 func       as above, in the ring domain
``set_false_path -hold -from {core_rst_n ring_rst_n}``  both       an asynchronous level has no hold relation
``set_max_delay 943`` between core_clk and ring_clk     func       synchronized crossings, bounded to one core period
``set_false_path -hold`` between core_clk and ring_clk  both       the clocks are unrelated
``set_max_delay 5000`` on resets and crossings          shift      the same paths, bounded to one shift period
======================================================  =========  ====================================================

The two-cycle scan enable rests on the test protocol, in which the tester
moves ``scan_en`` only between the last shift edge and the launch edge, with
the clock at the 5 ns shift period. Without it the block's tree to about
11,600 scan enables across the outline misses a single cycle by 385 ps after
placement (run top-01), and no path of the functional data is relaxed.
The scan shift simulation of both levels (``scripts/scan_shift_check``)
asserts this protocol on its own stimulus: every rise and fall of
``scan_en``, around a capture pulse as well as at the ends of shift, comes
at least two core periods (1.886 ns) before the next rising edge of
``core_clk`` and ``ring_clk``. The assertion checks the protocol that the
multicycle relies on, not a tester that applies it.

The crossing bound of one core period covers every path between the clocks,
which are listed below with the time that each has before its value is used.

============================================  ===========  ===================================================
Crossing                                      Bits         Used
============================================  ===========  ===================================================
Enables into their synchronizers              10           through two flops, no data qualified
Handshake levels into their synchronizers     4 + 4        through two flops, no data qualified
``core_reset`` into the ring synchronizer     1            through two flops
Snapshot held copy to the snapshot registers  192          at least two ring cycles after the copy, when the
                                                           synchronized acknowledge is seen
Read-back register to the data registers      128          at least two ring cycles after the load, when the
                                                           synchronized acknowledge is seen
Read-back select copy to the core side        14           at least one ring cycle and two core cycles after
                                                           the start, at the join edge
============================================  ===========  ===================================================

The held copy, the read-back register and the select copy change only while
the handshake keeps their reader away, so every bit needs only to settle
within the bound, and no skew between bits is constrained. One core period
is far below the shortest qualifying delay of each. All the ``set_max_delay``
exceptions use ``-ignore_clock_latency``, so they stay bounds on the data
path once the clocks are propagated.
