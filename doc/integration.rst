..
   ============================================================================
   integration.rst : notes for the SM floorplan
   ============================================================================

================================
BULLHEAD-RTU Integration Notes
================================

1. Macro
========

BULLHEAD-RTU is placed once in every SM, beside the traversal unit that
sends it requests, node fills and ray loads. It is a hard macro of
480.33 x 278.37 um (133,709 um2, 1.726:1), the outline derived in the
floorplan document, section 3. The memory column stands at the west edge,
and the two tile rows with the logic channel between them stand east of it.
The block is built for placement in R0, with its south edge facing the
traversal unit.

The block on this outline was routed in detail in run top-route-10 and
taken through two rounds of routed ECO in run top-eco-07, which left no
router marker. Its whole sign-off run passed 27 checks and failed routing
and drc on 75 corner-to-corner spacings, and record (run top-eco-07), so
the block is not signed off. The clock latencies of section 5.3 come from
the views and the sign-off run of that database. The pin positions, port
arcs and ring timing come from the views of the final database of run
top-eco-05, the same floorplan and pins before the delay-cell build. Figures of the
previous outline of 540.11 x 210.87 um with two macro rows (runs up to
top-signoff-03 and top-eco-01) are kept only where the present block has
none, and are marked as the old floorplan's.

The pins stand on three edges, as listed below. Offsets are pin centres
in the LEF of the final database of run top-eco-05, measured from the
block's south-west corner.

======  =====  =====  ==================  ====================================================
Edge    Layer  Pins   Offsets             Ports
======  =====  =====  ==================  ====================================================
south   M5     853    x = 2.17 to         ``node_fill_*``, ``ray_load_*``, ``core_clk``,
                      478.14 um           ``core_rst_n``, ``result_*``, ``request_*``
west    M6     62     y = 15.18 to        ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
                      71.95 um            ``scan_en``, ``scan_in``
east    M6     59     y = 17.04 to        ``ring_out_*``, ``scan_out``
                      71.95 um
north          0                          none
======  =====  =====  ==================  ====================================================

The west pins stand at the height of the band that holds the register
ring and cross the bottom macro row on M6. Each east pin stands at the
offset and on the layer of its west twin (``ring_out_valid`` of
``ring_in_valid``, ``ring_out_ready`` of ``ring_in_ready``,
``ring_out_data`` of ``ring_in_data`` and ``scan_out`` of ``scan_in``) in
the LEF, so SMs placed side by side in the same orientation chain the ring
and the scan chains with straight routes. Where a row of SMs is mirrored
(MY), the ring and scan ports change sides, the ring runs east to west
along that row and the south pin order runs east to west.

The floorplan check (``scripts/check_floorplan.tcl``) passed on the placed
block of runs top-route-05 and top-route-07, with every pin on its edge and
layer, every east twin at its west pin's offset and the south pins in the
order of the pin-order file. The block's pin report has not been recorded
for the present block.

The block routes its signals up to M7 and uses M8 and M9 for its supplies
over the whole outline. The LEF blocks M1 to M9 over the full width from
the south edge to y = 277.04 um, 1.33 um short of the north edge. The SM
must route no signal over the block, that strip included.

2. Pin Order
============

The south pins face the traversal unit, which must use the same order on
its own edge. ``scripts/write_pin_order.py`` writes the order from the port
declarations of ``rtl/bullhead_rtu.sv`` into
``build/bullhead_rtu/pin_order.txt`` (``make pin-order``), and ``make views``
copies that file into the hand-off as ``views/bullhead_rtu.pinorder``. The
file is generated and is not edited by hand. It lists the ports of each
edge, one port per line, in declaration order, and every bus runs from bit 0
(west to east on the south edge, south to north on the others).

The south groups run node fill, ray load, ``core_clk`` and ``core_rst_n``,
result and request from west to east. The 598 fill and ray-load pins are
spread evenly under the memory column, from x = 2.17 to 98.84 um, over the
port strip that holds their capture registers. The other 255 pins are
spread evenly over the 379.32 um east of the column, one every 1.488 um,
with ``core_clk`` first at x = 98.89 um, beside the SRAM clock gates and
the west end of the tile rows (floorplan document, section 3.6). Every pin
is 0.024 um wide and 0.24 um deep on M5 (LEF of the final database of run
top-eco-05). The result pins lie over the result buffer, whose drivers and
registers stand within 3.0 and 3.8 um of their pins (run top-route-05).

The widths of ``node_fill_slot`` and ``request_node`` follow
``NODE_ENTRIES`` (9 bits at 512), so the file must come from the same build
as the LEF. The floorplan reads the same file, and the block's pin report
holds the placed pins to a list of every pin that the same script writes
(``--pins``, ``build/bullhead_rtu/pin_list.txt``).

3. Register Ring
================

3.1 Chaining
------------

The ring runs through all 96 SMs of the die in one chain, from each SM's
``ring_out`` (east) to the next SM's ``ring_in`` (west). A packet addresses
an SM by hop count. The ring master sends a packet for the SM at position p
of the chain (0 for the first) with hop count p and done bit 0, and every SM
before it decrements the count. The 7-bit count reaches 127, so 96 SMs fit.
Done packets pass unchanged to the end of the chain, where the master
collects them. A packet that comes back with its done bit still 0 named a
position beyond the chain. Each SM adds at least one ring_clk cycle, so a
pass through the die takes at least 96 cycles (384 ns) plus the routes. The
packet format and registers are given in :doc:`registers`.

The ring is valid/ready, so an SM whose ring is in reset holds the SM before
it. A ring reset of one SM discards the packets inside that SM's ring stage
(at most two). The master therefore retries a packet that does not return
within its time-out.

3.2 Timing Between SMs
----------------------

The path from one SM's ``ring_out`` to the next SM's ``ring_in`` is a
ring_clk path at the SM level. The block's budgets of 2.0 ns on each side
take the whole 4 ns period. That route is therefore closed with the actual
arcs of the Liberty views instead. Both ends are the same macro, whose own
clock latency cancels, and only the skew of ring_clk between the two SMs'
clock pins counts against the path.

The ring arcs at SS are listed below, each the largest over the bits of its
port and over the load table of the view (up to 92.16 fF), from the views
of the final database of run top-eco-05.

=======================================  ===============  ========  ==========
Path                                     Clock to output  Setup     Sum
=======================================  ===============  ========  ==========
``ring_out_valid`` to ``ring_in_valid``  810.5 ps         240.3 ps  1,050.8 ps
``ring_out_data`` to ``ring_in_data``    773.2 ps         518.9 ps  1,292.1 ps
``ring_in_ready`` to ``ring_out_ready``  615.2 ps         363.8 ps  979.0 ps
=======================================  ===============  ========  ==========

About 2.7 ns of the period is then left for the route, the 28 ps of
uncertainty and the ring_clk skew between neighbouring SMs. For hold at FF
every path keeps at least 198.4 ps (``ring_out_data`` at 271.4 ps at the
smallest load against a hold arc of at most 73.0 ps at ``ring_in_data``),
which the 8 ps of hold uncertainty and that skew must stay within. The
ring arcs of these views have not been compared with the flat routed
timing. On the old floorplan every ring arc of the views was within 10 ps
of it (run views-01).

3.3 Memory Read-Back
--------------------

The ring can read one 128-bit slice of any node or ray word. It is the only
reader of node bits 639 to 512, and it lets bring-up check what was filled.
Software writes ``READBACK_SELECT`` (slot, slice and memory), writes
``READBACK_START`` with bit 0 set, polls ``READBACK_STATUS`` until done is 1
and then reads ``READBACK_DATA0`` to ``READBACK_DATA3`` (:doc:`registers`,
section 8.2). A node word has five slices and a ray word two
(:doc:`interface`, sections 3.1 and 3.2).

In the core domain the read joins the access order of its macro and takes
one turn there (:doc:`interface`, section 7.3). It changes no result and the
order of no request. A request that meets it is read at most one cycle
later. A request then waits at most three cycles, and its latency stays
within 25 cycles, not counting held cycles, against the specification's 29. A
read-back waits while the pipeline is held, so it completes only once the
traversal unit takes the waiting results. A slot not written since the last
core reset returns an unspecified slice.

The read-back and the port capture registers are part of the RTL of every
layout run from top-route-05 on, the present block included. The block's
testbench runs the read-back cases of :doc:`registers`, section 11.1, on
the RTL, except the node slots of 768 or more, which need
``NODE_ENTRIES`` = 768 (Verification of the Memory Read-Back and Capture
Path, section 6). The
sign-off command has not run the testbench on a netlist of the present
block.

4. Scan
=======

The block has nine chains, one for each bit of ``scan_in`` on the west edge
and ``scan_out`` on the east edge, at matched offsets. Chains 0 to 3 pass
through the eight tiles in bus order and end on one flop of the top beside
their ``scan_out`` pin, chains 4 to 7 hold the top's own core flops and
chain 8 holds the ring flops, the read-back registers included.
Chains 0 to 7 are clocked by core_clk and chain 8 by ring_clk. Every clock
gate's test enable is ``scan_en``.

The two modes are listed below.

=========  ===========  ============  ============  ================================
Mode       ``scan_en``  ``core_clk``  ``ring_clk``  Clock gates
=========  ===========  ============  ============  ================================
``func``   0            943 ps        4 ns          follow their enables
``shift``  1            5 ns          5 ns          open
=========  ===========  ============  ============  ================================

``scan_en`` may change only while both clocks run at the shift period,
between the last shift edge and the launch edge. Every rise and fall must
come at least two core periods (1.886 ns) before the next rising edge of
``core_clk`` and of ``ring_clk``, because the block's functional constraints
give ``scan_en`` two cycles on that protocol (BULLHEAD-RTU Constraints,
section 5). In ``shift`` every scan port has 2.0 ns. In ``func`` the scan
ports of chains 0 to 7 and ``scan_en`` take the request budget of 380 ps and
those of chain 8 the ring budget of 2.0 ns, although they are static.

The chain lengths and the scan shift of the present block have not been
recorded. The specification estimates about 2,300 flops for each of chains
4 to 7 and 480 for chain 8 (:doc:`specification`, section 5.3). On the old
floorplan, before the read-back and capture registers, chains 0 to 3 held
3,312 to 3,320 flops, chains 4 to 7 held 2,404 to 2,405 and chain 8 held 314
(run top-signoff-01), and the scan shift simulation passed through all nine
chains (run top-signoff-02). At 5 ns a chain of 3,320 flops shifts in
16.6 us. Chains 0 to 3 now end on a stage flop of the top at their
``scan_out`` pins, which scan stitching places at the pins (run
top-route-07).

Chain i of one SM may continue into chain i of the next, which keeps one
clock in each chain, or every chain may go to the SM's own test controller.
Where a chain crosses from one SM to the next, a lock-up latch at the
crossing keeps the shift safe for hold, because the two macros' clock trees
are not balanced to each other.

5. Clocks and Resets
====================

5.1 Clocks
----------

``core_clk`` enters on the south edge and must have a period of at least
943 ps and less than a third of the ``ring_clk`` period (1.333 ns with
``ring_clk`` at 4 ns), because the core side samples the read-back's select
copy without a synchronizer (:doc:`interface`, section 7.3). The block is timed at the slow corner (SS, 0.63 V, 100 C) and the
fast corner (FF, 0.77 V, 0 C) with 28 ps of setup and 8 ps of hold
uncertainty, which must cover the jitter of the SM's clock. ``ring_clk``
enters on the west edge with a period of 4 ns and needs no phase relation to
``core_clk``. All SMs of the ring chain share it. In ``shift`` both clocks
run at 5 ns.

5.2 Port Budgets
----------------

A budget is the time that the SM takes outside the block, for inputs and
outputs alike, counted from the block's mean clock arrival at its port
registers (:doc:`interface`, section 1). The budgets are listed below.

=============================  ==========  ===========
Ports                          Clock       Budget
=============================  ==========  ===========
``request_*``                  core_clk    380 ps
``ray_load_*``                 core_clk    425 ps
``node_fill_*``                core_clk    515 ps
``result_*``                   core_clk    380 ps
``ring_in_*``, ``ring_out_*``  ring_clk    2.0 ns
every port in ``shift``        both        2.0 ns
=============================  ==========  ===========

The block's constraints drive every input from ``BUFx4_ASAP7_75t_R`` and load
every output with 5 fF. Every data input and output is registered at the
boundary, and the fill, ray-load and request inputs go straight from their
pins into capture registers (:doc:`interface`, section 2.4). The traversal
unit must never make ``result_ready`` wait for progress on the fill,
ray-load or request ports, because their readies stay low while a result
waits (:doc:`interface`, section 2.2).

5.3 Clock Latency at the Ports
------------------------------

The budgets hold as written only when the SM clocks its registers that face
the core ports at the block's mean clock arrival, measured from the
``core_clk`` pin. The SM's tree must therefore reach the block's
``core_clk`` pin that much earlier than those registers. Every picosecond by
which they are clocked earlier or later moves the budgets of their ports by
the same amount, toward setup on one side and toward hold on the other. The
SM closes its side with propagated clocks against the Liberty views.

The views' clock tree paths give the earliest and latest clock arrival
inside the block. The views stage writes them into each Liberty view and
into a ``.latency`` file beside it (``build/bullhead_rtu/bullhead_rtu_ss.latency``
and its TT and FF twins). The rising-edge figures of the views of the final
database of run top-eco-07 are listed below in ps, with the middle of the
earliest and latest path. The falling-edge figures stand in the same files.

======  ========  ========  ========  ========  ========  ========
Corner  core_clk  core_clk  core_clk  ring_clk  ring_clk  ring_clk
        earliest  latest    middle    earliest  latest    middle
======  ========  ========  ========  ========  ========  ========
SS      449.0     546.6     497.8     175.7     220.0     197.9
TT      356.1     446.7     401.4     138.5     172.1     155.3
FF      299.6     391.1     345.4     118.0     145.0     131.5
======  ========  ========  ========  ========  ========  ========

The sign-off command measured the mean ``core_clk`` arrival at the block's
port registers on the same database at 503.0 ps at SS, 401.2 ps at TT and
345.0 ps at FF, and the mean ``ring_clk`` arrival at 221.3, 167.8 and
138.6 ps (run top-eco-07). These are the latencies that the SM must give
its registers that face the core and ring ports. They stand within 5.2 ps
(``core_clk``) and 7.1 to 23.4 ps (``ring_clk``) of the middles in the
table. The views' paths are taken without the clock port's driving cell,
which the sign-off session includes. The latest path ends at a ring
synchronizer of the tile enables at every corner. The earliest ends at a
sorter stage register at SS and TT, and at FF at a register of tile 5,
whose path is the block's route to the tile's clock pin (212.2 ps) and the
tile view's own latency (98.0 ps). The block's own clock tree check on the
same database read 492.8 to 580.7 ps at SS over all 23,672 sinks of
``core_clk`` across the hierarchy (run top-eco-07). That check times the
tiles' registers flat, behind the functional SDC's driving cell on
``core_clk``, so its figures stand later than the views' paths.

The port arcs of the views of the final database of run top-eco-05 are
listed below in ps, each the largest
over the bits and both edges of its ports, for the inputs.

==================  ======  ======  ======  ======  ======  ======
Inputs              Setup   Setup   Setup   Hold    Hold    Hold
                    SS      TT      FF      SS      TT      FF
==================  ======  ======  ======  ======  ======  ======
``node_fill_*``     -213.7  -215.4  -213.7  350.6   300.4   279.9
``ray_load_*``      -138.4  -162.8  -177.1  377.1   318.0   291.8
``request_*``       -233.9  -203.0  -182.4  362.2   297.9   267.0
``result_ready``    -61.2   -49.9   -35.1   408.0   330.8   291.4
==================  ======  ======  ======  ======  ======  ======

The clock-to-output arcs of the outputs are listed below in ps, from the
earliest to the latest bit at 5.76 fF, the point of the load table next
above the constraints' 5 fF.

===================  ================  ================  ================
Outputs              SS                TT                FF
===================  ================  ================  ================
``node_fill_ready``  692.0 to 695.3    541.6 to 542.6    457.1 to 457.5
``ray_load_ready``   704.8 to 711.4    548.9 to 549.9    460.0 to 460.6
``request_ready``    871.8 to 873.8    676.2 to 686.1    566.8 to 578.8
``result_valid``     816.3 to 827.8    633.2 to 646.6    531.7 to 543.6
``result_data``      605.3 to 724.0    470.1 to 554.0    394.1 to 459.6
===================  ================  ================  ================

A register of the SM clocked at the time of the block's clock pin would
need clock to output and wire of up to 408.0 ps at SS, 330.8 ps at TT and
291.8 ps at FF to meet the hold arcs of the core inputs. Clocked at the
middle of the views' paths, it launches 94.6, 74.7 and 57.2 ps after those
arcs, before its own clock to output and wire. The largest hold arc at FF
is that of ``ray_load_data[249]``, whose capture register misses hold by
4.4 ps in the flat timing of the same database (run top-eco-05), so the FF
figures of the ray-load inputs are the least settled (section 9).

The ring master's registers that face the first and last SM of the chain
follow the same rule with ring_clk, at 195.2 ps at SS, 152.8 ps at TT and
129.2 ps at FF after the block's ``ring_clk`` pin. The block's ring_clk
paths lie within 40.0 ps of each other at SS, 29.8 ps at TT and 23.6 ps at
FF. Between two SMs the ring needs no such latency (section 3.2).

5.4 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and may
be asserted and released at any time relative to the clocks. Each passes a
two-flop synchronizer and acts synchronously inside, so the clocks must run
during reset, and each pin must be held low for at least two cycles of its
own clock. Edge A is the second or third edge of the domain's clock after
the pin falls, and edge D the second or third after it rises
(:doc:`interface`, section 8.1). The two resets are independent, and the
other domain keeps working through each.

The effect of a reset of one domain alone is listed below (:doc:`interface`,
section 8, and :doc:`registers`, section 9).

=========================  ==========================================  ==========================================
Item                       Core reset alone                            Ring reset alone
=========================  ==========================================  ==========================================
Core readies               low from A + 1 until after D + 2            ``request_ready`` rises if only
                                                                       ``request_enable`` held it low
Requests                   discarded without a result unless their     answered as usual
                           result was taken by edge A
Offered result             withdrawn                                   no effect
Fills and ray loads        written or not if accepted by edge A,       no effect
                           never if accepted at A + 1
Node and ray memories      contents unspecified, so every node and     no effect
                           ray is written again before use
Ring ports                 no effect, the ring keeps forwarding        ``ring_in_ready`` and ``ring_out_valid``
                                                                       low from A until after D, at most two
                                                                       packets inside discarded
Enables                    unchanged                                   ``CONTROL`` to 0x3, ``TILE_ENABLE`` to
                                                                       0xFF, in the core within 4 core cycles
Event counters             cleared, a ``SNAPSHOT`` during the reset    keep counting, snapshot registers 0
                           reads zero
Memory read-back           completed, or made again after the reset    not taken by the ring,
                           with the same select, ``READBACK_STATUS``   ``READBACK_SELECT`` and
                           busy until then                             ``READBACK_STATUS`` to 0, and software
                                                                       starts the read again
=========================  ==========================================  ==========================================

A transfer in the first cycle after a reset ends is handled as in normal
operation (:doc:`interface`, section 8.5).

5.5 Power-Up
------------

Both resets are asserted together at power-up. ``ring_rst_n`` is held low
for at least four ring_clk cycles, and the core domain must stay in reset
until two ``core_clk`` edges after that, so that the enables are 1 and both
handshakes are idle when it leaves reset (:doc:`registers`, section 9.4).
Releasing ``core_rst_n`` no earlier than ``ring_rst_n`` meets this, because
the core's synchronized reset ends two or three edges after the pin rises.
The enable synchronizers have no reset, so ``request_enable``,
``count_enable`` and the tile enables are unknown until the ring domain has
been reset once.

6. Power
========

The supplies are VDD and VSS. The block's supply pins are its M9 straps, a
VDD and VSS pair of 1.6 um straps 1.0 um apart every 5.4 um over the whole
outline, 88 straps of each rail from y = 2.15 to 276.22 um in the LEF of
the final database of run top-eco-05. The static IR-drop limit of the block
is 3% of the supply on each rail, 0.75% in the tile and 2.25% in the top,
with the block fed at bumps over it. The grid is derived for the bump
pattern below (floorplan document, section 3.9), and the SM must feed the
block at least that well. Any drop above the pads adds to the block's 3%.

Both rails share one regular pattern over the whole outline, as listed
below.

==================  ================================================================
Item                Rule
==================  ================================================================
Pad                 16 um square, on the block's M9 straps of its rail
Pitch of each rail  50 um in x and in y
Columns             shared by both rails, centred on the block's width
Along a column      VDD and VSS alternate every 25 um
Rows                centred on the block's height, the lowest row VDD
==================  ================================================================

Centring leaves less than 25 um from every edge to the nearest column or
row. The memory column stands at the west edge, so its first two columns
carry pads of both rails over the SRAMs, which draw about 2.2 W/mm2. On the
outline of 480.33 x 278.37 um the pattern has ten columns at x = 15.165 to
465.165 um and eleven rows at y = 14.185 to 264.185 um, six of VDD and five
of VSS, which makes 60 VDD and 50 VSS pads, ten of each rail over the
memory column. Pads of the two rails stand 25 um apart along a column, with
9 um between their edges. The bump model of the sign-off configuration is
written from this pattern by ``scripts/bump_sources.tcl`` (``make bumps``),
which feeds each pad at points along the centre line of every M9 strap of
its rail under the pad. The model now committed was written for this
outline at commit 368248f and is used from run top-route-07 on.

The load that run top-grid-01 placed on the grid is listed below, at the
nominal 0.70 V.

=====================  ========  ========  ===================================================
Load                   Power     Current   Source
=====================  ========  ========  ===================================================
Seven SRAMs            37.0 mW   52.9 mA   the specification's 6 mW for each 256x256 and
                                           3.5 mW for each 256x128
Eight tiles            109.2 mW  156.0 mA  13.65 mW each, the tile's sign-off (run
                                           top-signoff-03)
Top standard cells     56.9 mW   81.3 mA   vectorless power at SS on the old floorplan
Total                  203.1 mW  290.1 mA
=====================  ========  ========  ===================================================

That is about 4.8 mA for each VDD pad and 5.8 mA for each VSS pad on
average. The tile's own workload draws 17.185 mW (run tile-signoff-05), and
the block's sign-off counts each tile copy at that figure. With it the eight
tiles draw 137.5 mW and the block 231.4 mW, or 330.5 mA, about 5.5 mA for
each VDD pad and 6.6 mA for each VSS pad. The sign-off command read
223.4 mW for the whole block on the old floorplan (run top-signoff-02) and
251.3 mW at TT on the present block, 196.7 mW of it in the tiles and SRAMs
(run top-eco-07). Every power, current and
drop figure of this section is an estimate, because the SRAM power is
assumed and the SRAM views are typical-only.

The sign-off command's static drop of the present block is 1.52% on VDD
(10.6 mV) and 2.10% on VSS (14.7 mV) against the top's 2.25%, worst at clock
buffers near the memory column (run top-eco-07), with the core's M5, M6 and
M7 straps at 5.4, 5.4 and 10.8 um (commit 11b1cda) and the bump points of
``signoff/bullhead_rtu.bumps.toml``. The old floorplan's sign-off dropped
4.01% on VDD and 7.89% on VSS (runs top-signoff-02 and make-signoff-01).

7. Hand-off Views
=================

``make views`` empties ``views/`` and copies the hand-off set of the tile
and the block into it, as listed below, with ``LEVEL`` standing for
``box_tile`` or ``bullhead_rtu``.

=========================  ====================================================================
File                       Contents
=========================  ====================================================================
``LEVEL.gds``              layout
``LEVEL.lef``              abstract with outline, pins and blockages
``LEVEL_ss.lib``           timing model in ``func`` at SS (0.63 V, 100 C)
``LEVEL_tt.lib``           timing model in ``func`` at TT (0.70 V, 25 C)
``LEVEL_ff.lib``           timing model in ``func`` at FF (0.77 V, 0 C)
``LEVEL.v``                netlist of the routed design
``LEVEL.spef``             parasitics of the routed design
``LEVEL_func.sdc``         constraints of the functional mode
``LEVEL_shift.sdc``        constraints of the shift mode
``bullhead_rtu.pinorder``  south pin order for the traversal unit (section 2)
``MANIFEST``               level, contents, corner or mode, run, commit and the first 16 digits
                           of the SHA-256 of each of the 19 files above
=========================  ====================================================================

The pin reports, with every east pin beside its west twin's offset and
layer, are written by ``make pin-report-tile`` and ``make pin-report-top``.
The sign-off records are the run records in ``runs/``. No hand-off set of
the present block has been recorded. Its Liberty views at SS, TT and FF,
their ``.latency`` files and its LEF were written from the final database of
run top-eco-05, and they are the source of the pin, arc and latency figures
of sections 1, 2, 3.2, 5.3 and 6. That database holds 21 router markers and
is not signed off, so these views serve the SM's floorplan and timing
closure, not a release.

The tile's netlist keeps its module hierarchy. The block's netlist is flat
below its tiles and SRAMs. An instance of the top's own logic keeps its
hierarchical path as one escaped identifier, such as ``\u_transform/_439_``,
and its SPEF names it with the divider escaped (``u_transform\/_439_``). A
timer that reads the netlist and the SPEF together matches them, and one
that takes the divider as a level of hierarchy does not.

Every port is registered, so no port arc passes through a macro. The tile's
views keep every port arc within the specification's 10 ps of the flat
routed timing at SS, TT and FF (runs views-01 and top-route-09). The views
of the present block have not been compared with its flat routed timing.
The block's views of the old floorplan failed that comparison (run
views-01). Their arcs outside the limit are listed below as the view less
the flat routed figure, with the number of arcs outside the limit in
parentheses.

==============================================  ===========  ===========  ===========
Arcs of the old floorplan                       SS (ps)      TT (ps)      FF (ps)
==============================================  ===========  ===========  ===========
``scan_in[0:3]`` setup and hold                 -77.4 (16)   -65.7 (16)   -50.9 (16)
``scan_out[0:3]`` clock to output               -21.9 (8)    -19.4 (8)    -17.4 (8)
``result_data[2]``, ``[24]`` clock to output    -9.6         -11.0 (4)    -11.9 (4)
``core_clk`` latest clock tree path             -14.9 (2)    -1.8         0.0
All arcs outside 10 ps                          26           28           28
==============================================  ===========  ===========  ===========

The scan and clock arcs enter or leave a tile, and the block's view takes
them from the tile's view, which assumes other slews and loads at the tile's
pins. The scan ports are static in ``func`` and shift at 200 MHz, so these
differences bind no functional path of the SM. The result bits' output
buffers stood 125 to 137 um from their pins on the old floorplan. The
present floorplan places the drivers within 3.0 um of their pins (run
top-route-05). Until the block's views have passed the comparison, the SM
can take the differences of the old floorplan as the size of error to
allow on the tile-facing scan and clock arcs.

8. Estimates
============

The figures listed below rest on a typical-only SRAM view, an assumed macro
power, an abstract or a trial before routing, and are estimates.

=================================  =================================================================
Figure                             Rests on
=================================  =================================================================
SRAM paths at SS and FF            typical-only SRAM views, derated by 10% (BULLHEAD-RTU
                                   Constraints, section 2), among them the SRAM write data
                                   behind ``fill_waiting``, which the routed ECO took from
                                   -40.6 to +8.2 ps (run top-eco-05, design review P15)
SRAM power of 37 mW                the specification's assumption
Block power and currents           the assumed SRAM power and vectorless standard cells (section 6)
Static drop of the present grid    a solution at the grid stage before placement, on a trial of
                                   the three-row floorplan (run top-grid-01)
Tile paths in the block's views    the tile's own views (section 7)
=================================  =================================================================

The port arcs and latencies of sections 3.2 and 5.3 rest on no SRAM view,
because every port is registered in standard cells. They rest on a database
that still holds router markers and has not been signed off, and they are
the present block's figures, not a release's.

9. Open Items
=============

``box_tile`` is signed off (run tile-signoff-07). The block is not. Its
whole sign-off run on the present block ended SIGNOFF FAIL with 27 checks
passed and routing, drc and record failed (run top-eco-07). The items still
open are listed below.

==========================================  ==============================================================  ==================
Item                                        Figure                                                          Run
==========================================  ==============================================================  ==================
Corner spacing (routing, drc)               75 markers in the routing check on M2 to M5, 23 M2.S.6 and 22   top-eco-07,
                                            M3.S.6 in the drc check; the router does not see them in its    top-drc-01
                                            own global-route cells
Sign-off record                             runs/signoff.csv holds the old block's figures                  top-eco-07
Flat timing                                 setup -0.4 ps at SS at one tile crossing (``g_tile[3]``         top-eco-07
                                            ``hit_distance[23]`` to its sorter stage), TT and FF pass
View arcs                                   15, 9 and 2 arcs of ``scan_in[0]`` to ``scan_in[3]`` outside    top-eco-07
                                            10 ps at SS, TT and FF, worst 23.2 ps (section 7)
Port arcs and ring timing of these notes    read from the views of run top-eco-05, not yet from those of    top-eco-05
                                            the present block
Cell count                                  286,285 against about 212,000                                   top-eco-07
Read-back of node slots of 768 or more      not run, needs ``NODE_ENTRIES`` = 768                           bench ``readback``
==========================================  ==============================================================  ==================

The sign-off command's timing, clocks, electrical, IR, LVS, rtl,
equivalence, bench and mutant checks pass on the present block (run
top-eco-07): setup +7.6 ps at SS, hold +0.7 ps at FF, port skew 45.2 ps
against 47.15 ps, clock slew 42.1 ps, and static drop 1.52% on VDD and
2.10% on VSS against 2.25%. The scan shift simulation passed through all
nine chains of the block.
