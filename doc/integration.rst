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
floorplan document, section 3, and placed in run top-floorplan-01. The
memory column stands at the west edge, and the two tile rows with the logic
channel between them stand east of it. The block is built for placement in
R0, with its south edge facing the traversal unit.

The new outline has been placed and taken through the clock tree and global
routing, but it is not yet routed (run top-floorplan-01). Every routed
figure and every view in these notes comes from the previous outline of
540.11 x 210.87 um, with two macro rows (runs up to top-signoff-03 and
top-eco-01), and is marked as the old floorplan's. The LEF abstract of the
routed new outline will give the exact pin positions.

The pins stand on three edges, as listed below.

======  =====  =====  ==========================================================
Edge    Layer  Pins   Ports
======  =====  =====  ==========================================================
south   M5     853    ``node_fill_*``, ``ray_load_*``, ``core_clk``,
                      ``core_rst_n``, ``result_*``, ``request_*``
west    M6     62     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``,
                      ``scan_in``
east    M6     59     ``ring_out_*``, ``scan_out``
north          0      none
======  =====  =====  ==========================================================

The west pins stand between 15.12 and 72.00 um above the south edge, at the
height of the band that holds the register ring, and cross the bottom macro
row on M6. Each east pin stands at the offset and on the layer of its west
twin (``ring_out_valid`` of ``ring_in_valid``, ``ring_out_ready`` of
``ring_in_ready``, ``ring_out_data`` of ``ring_in_data`` and ``scan_out`` of
``scan_in``), so SMs placed side by side in the same orientation chain the
ring and the scan chains with straight routes. Where a row of SMs is
mirrored (MY), the ring and scan ports change sides, the ring runs east to
west along that row and the south pin order runs east to west.

On the placed design of run top-floorplan-01 the floorplan check
(``scripts/check_floorplan.tcl``) found every pin on its edge and layer,
every east twin at its west pin's offset and the south pins in the order of
the pin-order file. The same run found that side pins at the height of the
logic channel would shorten the run of the tile scan chains to the east edge
by about 150 um. That change has not been made, and the offsets of the west
and east pins can still move.

The block routes its signals up to M7 and uses M8 and M9 for its supplies
over the whole outline. The SM can route no signal over the block.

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
spread evenly under the memory column, over the port strip that holds their
capture registers. The other 255 pins are spread evenly over the 379.32 um
east of the column, one every 1.49 um, with ``core_clk`` first at
x = 98.9 um, beside the SRAM clock gates and the west end of the tile rows
(floorplan document, section 3.6). The result pins lie over the result
buffer, whose drivers and registers stand within 2.9 and 3.8 um of their
pins (run top-floorplan-01).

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

The ring arcs of the old floorplan's views at SS are listed below, each the
largest over the bits of its port and over the load table (run
top-signoff-03).

=======================================  ===============  ========  ========
Path                                     Clock to output  Setup     Sum
=======================================  ===============  ========  ========
``ring_out_valid`` to ``ring_in_valid``  1,033 ps         227 ps    1,260 ps
``ring_out_data`` to ``ring_in_data``    1,016 ps         393 ps    1,409 ps
``ring_in_ready`` to ``ring_out_ready``  716 ps           473 ps    1,189 ps
=======================================  ===============  ========  ========

About 2.5 ns of the period is then left for the route, the 28 ps of
uncertainty and the ring_clk skew between neighbouring SMs. For hold at FF
every path keeps at least 325 ps (``ring_out_data`` at 372 ps against a hold
arc of at most 47 ps at ``ring_in_data``), which the 8 ps of hold
uncertainty and that skew must stay within. Every ring arc of the views is
within 10 ps of the flat routed timing (run views-01).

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

The read-back and the port capture registers were added to the RTL after
the netlist of every placed or routed run in ``runs/``, and no run record yet
covers the read-back cases of the testbench (:doc:`registers`, section 11.1).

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

On the old floorplan chains 0 to 3 held 3,312 to 3,320 flops, chains 4 to 7
held 2,404 to 2,405 and chain 8 held 314 (run top-signoff-01), and the scan
shift simulation passed through all nine chains (run top-signoff-02). At
5 ns the longest chain shifts in 16.6 us. The present RTL adds the read-back
and capture registers, and chains 4 to 8 change with them. The specification
estimates about 2,300 and 480 flops (:doc:`specification`, section 5.3), and
no run record has measured them yet.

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
943 ps. The block is timed at the slow corner (SS, 0.63 V, 100 C) and the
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
hold arcs of the core inputs reach 311 ps at SS, 253 ps at TT and 222 ps at
FF in the old floorplan's views (run top-signoff-03). A register clocked at
the time of the block's clock pin would need that much clock to output and
wire to meet hold. The SM closes its side with propagated clocks against the
Liberty views.

The views' clock tree paths give the earliest and latest clock arrival
inside the block. The views stage writes them into each Liberty view and
into a ``.latency`` file beside it (``build/bullhead_rtu/bullhead_rtu_ss.latency``
and its TT and FF twins). The rising-edge figures of the old floorplan are
listed below. The falling-edge figures stand in the same files.

======  ===============  ===============  ==============  ===============  ===============
Corner  core_clk         core_clk         core_clk mean   ring_clk         ring_clk
        earliest (ps)    latest (ps)      (ps)            earliest (ps)    latest (ps)
======  ===============  ===============  ==============  ===============  ===============
SS      381.5            475.5            436.3           134.3            153.9
TT      300.5            377.3            not recorded    105.9            120.4
FF      249.2            322.6            not recorded    89.7             101.8
======  ===============  ===============  ==============  ===============  ===============

The earliest and latest paths come from the views of run top-signoff-03,
which run views-01 wrote again byte for byte. The mean at SS is the one from
which the final stage counted the port budgets on that routed block, with
the port launch within 0.4 ps of the sign-off command's (run top-eco-01). At SS the latest ``core_clk`` path of the view is 14.9 ps
earlier than that of the flat routed design (run views-01).

These figures will change. The new outline moves the clock port, the
registers and the tiles, and the spine of the clock plan was not built in
run top-floorplan-01. With the old tree on the new floorplan, that run read
a mean insertion of 574.8 ps and a latest of 629.7 ps at SS at the tree
stage, on placement parasitics, which are estimates. The SM must take the
latency from the views of the routed new outline.

The ring master's registers that face the first and last SM of the chain
follow the same rule with ring_clk. Its mean was not recorded, but its
earliest and latest paths lie within 20 ps of each other at SS.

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
VDD and VSS pair of 1.6 um straps every 5.4 um over the whole outline. The
static IR-drop limit of the block is 3% of the supply on each rail, 0.75% in
the tile and 2.25% in the top, with the block fed at bumps over it. The grid
is derived for the bump pattern below (floorplan document, section 3.9), and
the SM must feed the block at least that well. Any drop above the pads adds
to the block's 3%.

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
of VSS, which makes 60 VDD and 50 VSS pads. Pads of the two rails stand
25 um apart along a column, with 9 um between their edges. The bump model of
the sign-off configuration is written from this pattern by
``scripts/bump_sources.tcl`` (``make bumps``), which feeds each pad at points
along the centre line of every M9 strap of its rail under the pad. The model
now committed was written from the first floorplan's grid stage and must be
written again from a routed database of the new outline (runs top-grid-01
and top-floorplan-01).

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
average. The sign-off command read 223.4 mW for the whole block on the old
floorplan (run top-signoff-02). Every power, current and drop figure of this
section is an estimate, because the SRAM power is assumed and the SRAM views
are typical-only.

The limit is not met yet. The old floorplan's sign-off dropped 4.01% on VDD
and 7.89% on VSS against the top's 2.25% (runs top-signoff-02 and
make-signoff-01). The present grid and pad pattern were solved only at the
grid stage on a trial of the three-row floorplan, 480.33 x 278.10 um (run
top-grid-01, an estimate). The
SRAMs dropped 2.1 to 3.4 mV there, but the standard cell rows reached
38.2 mV on VDD and 37.1 mV on VSS, above the top's share of 15.75 mV. The
sign-off command's ir check has not been run on this grid.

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
The sign-off records are the run records in ``runs/``. The present views are
those of the old floorplan (run top-signoff-03 for the block, the tile
rebuilt from commit 5ea910d), written again in run views-01. No views of the
new outline exist.

The tile's netlist keeps its module hierarchy. The block's netlist is flat
below its tiles and SRAMs. An instance of the top's own logic keeps its
hierarchical path as one escaped identifier, such as ``\u_transform/_439_``,
and its SPEF names it with the divider escaped (``u_transform\/_439_``). A
timer that reads the netlist and the SPEF together matches them, and one
that takes the divider as a level of hierarchy does not.

Every port is registered, so no port arc passes through a macro. The tile's
views keep every port arc within the specification's 10 ps of the flat
routed timing at SS, TT and FF. The block's views do not (run views-01). The
arcs outside the limit are listed below as the view less the flat routed
figure, with the number of arcs outside the limit in parentheses.

==============================================  ===========  ===========  ===========
Arcs                                            SS (ps)      TT (ps)      FF (ps)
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
buffers stood 125 to 137 um from their pins on the old floorplan. The new
floorplan places them within 2.9 um, which is not yet checked against
routed timing. Until the block's views pass, the SM can take the listed
differences as margin on those arcs.

8. Estimates
============

The figures listed below rest on a typical-only SRAM view, an assumed macro
power, an abstract or a trial at placement, and are estimates.

=================================  =================================================================
Figure                             Rests on
=================================  =================================================================
SRAM paths at SS and FF            typical-only SRAM views, derated by 10% (BULLHEAD-RTU
                                   Constraints, section 2), among them the hold miss at
                                   ``wd_in[86]`` (section 9)
SRAM power of 37 mW                the specification's assumption
Block power and currents           the assumed SRAM power and vectorless standard cells (section 6)
Static drop of the present grid    a solution at the grid stage before placement (run top-grid-01)
Figures of the new outline         placement parasitics at the tree stage and on global routes
                                   (run top-floorplan-01)
Tile paths in the block's views    the tile's own views (section 7)
=================================  =================================================================

9. Open Items
=============

``box_tile`` is signed off (run tile-signoff-04). The block is not. Its
last whole sign-off run, on the old floorplan, ended SIGNOFF OPEN with 25
checks passed and five open (rtl, ir, slack, clocks and electrical, run
make-signoff-01). The items still open are listed below.

==========================================  ==============================================================  ==================
Item                                        Figure                                                          Run
==========================================  ==============================================================  ==================
New outline not routed                      repair of the global routes stops in the router (GRT-0228),     top-floorplan-01
                                            setup -134.9 ps before repair, no views or LEF
Present RTL not placed or routed            read-back and capture registers absent from every layout        top-floorplan-01
                                            run, chain lengths and latencies of the present RTL unknown
Hold                                        -7.9 ps at TT and -19.1 ps at FF at ``wd_in[86]`` of            top-eco-01
                                            ``g_bank[0].u_macro_b`` (old floorplan)
Slew                                        7 pins over 320 ps at SS, worst ``place9968/A`` at 448.8 ps     top-eco-01
Flat slew inside tile 0                     ``scan_in[0]`` reaches a tile buffer at 601 ps at SS, not seen  views-01
                                            by sign-off
Routing                                     13 M2 shorts after the routed ECO (drc and lvs would fail)      top-eco-01
Clock                                       skew across the hierarchy 108.6 ps at SS against 100 ps         top-signoff-02
Clock slew                                  92.3 ps at TT at 21 pins against 60 ps                          top-eco-01
Port-register skew                          54.4 ps at ``u_read_register/node[446]`` against 47.15 ps       top-eco-01
Flat timing                                 setup -18.9 ps at SS, hold -2.7 ps at TT, FF not finished       top-signoff-03
Static IR drop                              4.01% and 7.89% on the old floorplan, rows up to 38.2 mV on     top-signoff-02,
                                            the present grid by estimate (section 6)                        top-grid-01
View arcs                                   26, 28 and 28 arcs outside 10 ps at SS, TT and FF (section 7)   views-01
Mean clock arrival at TT and FF             not recorded (section 5.3)
Bump model                                  written from the first floorplan                                top-grid-01
Sign-off reading of the RTL                 the two C macros left out (``tool:`` row), not yet run on the   top-signoff-03
                                            present RTL, which reads them through the read-back
Block aspect ratio                          2.6:1 on the old floorplan, 1.726:1 on the new outline at       top-06,
                                            placement                                                       top-floorplan-01
Cell count                                  297,975 placed against about 212,000                            tile-07, top-09
==========================================  ==============================================================  ==================

On the database of run top-eco-01 only the sign-off command's timing and
electrical groups were run. Its drc, lvs, routing, ir and function groups,
the views, the GDS and the block's own checks were not run there.
