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
sends it requests, fills and ray loads. It is a hard macro of about
470 x 230 um, a 2:1 rectangle. The figure is the plan's estimate, and the
LEF abstract gives the exact outline and pin positions. The pins sit on
three edges, as listed below.

======  =====  ============================================================
Edge    Pins   Ports
======  =====  ============================================================
south   853    ``node_fill_*``, ``ray_load_*``, ``result_*``, ``request_*``,
               ``core_clk``, ``core_rst_n``
west    62     ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``scan_en``,
               ``scan_in``
east    59     ``ring_out_*``, ``scan_out``
north   0      none
======  =====  ============================================================

Each east pin sits at the offset and layer of its west twin, so SMs placed
side by side in the same orientation chain the ring and scan with straight
routes. Where a row of SMs is mirrored, ``ring_in`` and ``ring_out`` change
sides and the ring runs the other way along that row.

The block uses M1 to M7 for signals inside its outline, and M8 and M9 for
its supplies. The SM can route no signal over the block.

2. Pin Order
============

The south pins face the traversal unit, which must use the same order on
its own edge. The order is written by script from the port declarations of
``rtl/bullhead_rtu.sv`` into ``views/bullhead_rtu.pinorder``. The file is
generated and is not edited by hand. It lists the ports of each edge, one
port per line, in declaration order, and every bus runs from its lowest bit
(west to east on the south edge, south to north on the others). The south
groups run node fill, ray load, ``core_clk`` and ``core_rst_n``, result and
request. The fill and ray-load pins therefore sit under the memory column,
the clock enters at the west end of the tile rows, close to the SRAM clock
gates and the middle of the register tree, and the result pins sit nearest
the sorter's last stage.
The widths of ``node_fill_slot`` and ``request_node`` follow
``NODE_ENTRIES``, so the file must come from the same build as the LEF.

3. Register Ring
================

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
(at most two), so the master retries a packet that does not return within
its time-out.

The path from one SM's ``ring_out`` to the next SM's ``ring_in`` is a
ring_clk path at the SM level. The block's budgets of 2.0 ns on each side
leave nothing for the route between them, so that route is closed with the
actual arcs of the Liberty models. These are expected well inside the
budgets, because the ring registers sit at the edges. The skew of ring_clk between
neighbouring SMs counts against that path, and its hold is checked at the SM
level.

4. Scan
=======

The block has nine chains, with ``scan_in`` on the west edge and
``scan_out`` on the east edge at matched offsets. Chains 0 to 7 are clocked
by core_clk and chain 8 by ring_clk. Chains 0 to 3 pass through the eight
tiles and hold 3,312 to 3,320 flops, chains 4 to 7 about 2,405 and chain 8
holds 314. Chain i of one SM may continue into chain i of the next, which
keeps one clock in each chain, or every chain may go to the SM's own test
controller. Where a chain crosses from one SM to the next, a lock-up latch
at the crossing keeps the shift safe for hold, because the two macros' clock
trees are not balanced to each other. ``scan_en`` is 1 during shift, with
both clocks at 5 ns, and 0 in functional operation.

5. Clocks and Resets
====================

``core_clk`` enters on the south edge and must have a period of at least
943 ps. The block is signed off at the slow corner (SS, 0.63 V, 100 C) with
28 ps of setup and 8 ps of hold uncertainty, which must cover the jitter of
the SM's clock. The port budgets count from the block's internal mean clock
arrival, about 500 ps after the ``core_clk`` pin. The SM's tree therefore
reaches the ``core_clk`` pin about that much ahead of its own registers that
face the block, as the latency in the Liberty model shows.

``ring_clk`` enters on the west edge with a period of 4 ns and needs no
phase relation to ``core_clk``. All SMs of the ring chain share it.

The clocks must run during reset, because the resets act synchronously
inside. ``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low,
and may be asserted and released at any time relative to the clocks. Each
must be held low for at least two cycles of its own clock. The two resets
are independent and need no order between them. What each does at the ports
is given in :doc:`interface`, section 8.

6. Power
========

The supplies are VDD and VSS. The block's supply pins are its M9 straps, a
VDD and VSS pair of 1.6 um straps every 5.4 um over the whole outline. The
static IR drop of the block is held to 3% of the supply on each rail, 0.75%
in the tile and 2.25% in the top, with the block fed at bumps over it. The
grid is derived for the bump pattern below (floorplan document, section
3.9), and the SM must feed the block at least that well. Any drop above the
pads adds to the block's 3%.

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
carry pads of both rails over the SRAMs, which draw about 2.2 W/mm2. On an
outline of 483 x 276 um the pattern has ten columns at x = 16.5 to 466.5 um
and eleven rows at y = 13 to 263 um, six of VDD and five of VSS. Pads of the two
rails stand 25 um apart along a column, with 9 um between their edges. The
bump model of the sign-off configuration is written from this pattern by
``scripts/bump_sources.tcl`` (``make bumps``), which feeds each pad at points
along the centre line of every M9 strap of its rail under the pad. The
power figures of the SRAMs are the specification's assumption (6 mW for
each 256x256 and 3.5 mW for each 256x128, 37 mW in all) and are estimates.

7. Hand-off Views
=================

The Makefile builds the hand-off set into ``views/`` for the tile and the
block. The views are listed below.

===============================  ==========================================================
View                             Contents
===============================  ==========================================================
GDS                              layout of the tile and of the block
LEF                              abstract with outline, pins and blockages
Liberty                          timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
                                 and FF (0.77 V, 0 C)
Netlist                          Verilog of the routed design
SPEF                             parasitics of the routed design
SDC                              constraints for ``func`` and ``shift``
``views/bullhead_rtu.pinorder``  south pin order for the traversal unit (generated)
Pin report                       every east pin against its west twin's offset and layer
Sign-off records                 the sign-off report of each level
===============================  ==========================================================

The tile's netlist keeps its module hierarchy. The block's netlist is flat
below its tiles and SRAMs: an instance of the top's own logic keeps its
hierarchical path as one escaped identifier, such as ``\u_transform/_439_``,
and its SPEF names it with the divider escaped (``u_transform\/_439_``).
A timer that reads the netlist and the SPEF together matches them; one that
takes the divider as a level of hierarchy does not.

Every port arc of a Liberty model falls within 10 ps of the routed view's
extracted timing. Every port is registered, so no port arc passes through a
macro. The SRAM views are typical-only, however, so the timing around the
memory column at SS and FF and every SRAM power figure are estimates.
