..
   ============================================================================
   specification.rst : block plan, floorplan and clocking
   ============================================================================

==========================
BULLHEAD-RTU Specification
==========================

1. Design
=========

BULLHEAD-RTU tests one ray against the eight child boxes of one BVH node in
every cycle of core_clk (943 ps, 1.06 GHz). It is the ray-box test array of
the ray-tracing unit in each SM, and the die carries 96 copies. The block is
an ASAP7 hard macro built on two levels. The top level, ``bullhead_rtu``,
holds the node buffer, the ray store, the transform, the sorter, the register
ring and the distribution of clock, reset and hold. It places eight copies of
one hardened partition, ``box_tile``, and each copy tests one child per cycle.

A request names a ray slot and a node slot. The top reads the ray and the
node, and computes per axis the FP24 scales and offsets that turn the node's
8-bit child offsets into plane distances. These values travel on the ray bus,
which runs through the eight tiles in a chain and is registered once in every
tile, so tile k tests child k one cycle after tile k-1 tested child k-1. The
chain follows the neighbour-to-neighbour operand forwarding of the HeartStream
cluster (HeartStream: A 64-Core RISC-V Shared-Memory Cluster for
Energy-Efficient B5G/6G AI-Enhanced O-RAN, section Systolic Execution and Data
Movement), where the cores at the edge of the array fetch the operands and
pass them from core to core instead of each core reading memory. The sorter
follows the same chain. Each tile's hit is inserted into the running sorted
list as it appears, and the list is complete one cycle after tile 7.

The arithmetic, with the directed rounding that keeps every FP24 interval
around the exact one, is specified in :doc:`arithmetic`. The ports, the data
words and the outcome wherever requests meet are specified in
:doc:`interface`, and the ring's registers in :doc:`registers`. The Python
model in ``model/`` is the bit-exact reference for every result.

The size parameter is ``NODE_ENTRIES`` (256, 512 or 768, planned 512). Every
256 entries form one bank of three macros. The peak rate does not depend on
it (section 8.3).

2. Pipeline
===========

2.1 Stages
----------

The pipeline is counted in core_clk edges from the edge at which a request is
accepted (edge 0), with k = 0 to 7 for the tiles. Its registers are listed in
the following table.

========  ====================================================  =====  ===============
Edge      Register                                              Level  Place
========  ====================================================  =====  ===============
0         capture registers of the request, fill and ray-load   top    south band
          ports
1         SRAM address and write data, captured by the macros   top    memory column
2         node (512 used bits) and ray (256 bits) read data     top    memory column
3         node and ray data beside the transform                top    south band
4         FP32 differences, first half                          top    south band
5         FP32 differences rounded down and up                  top    south band
6         product trees                                         top    south band
7         final adds and outward rounding to FP24               top    south band
8 + k     hop register and child register of tile k             tile   tile k
9 + k     multiply-add, first stage                             tile   tile k
10 + k    multiply-add, second stage                            tile   tile k
11 + k    multiply-add, third stage                             tile   tile k
12 + k    interval test, hit register                           tile   tile k
13 + k    sorter stage k inserts the hit of tile k              top    logic channel
21        result register                                       top    south band
========  ====================================================  =====  ===============

Arbitration between reads and writes is done between edges 0 and 1, from
the capture registers and the waiting places behind them (:doc:`interface`,
section 2.4). A request that does not wait is read straight from its capture
register, and a fill or ray-load write that does not wait is written straight
from its own, so the capture registers add no cycle to a request, a fill or a
ray load. The result register drives ``result_valid`` after edge 21, and with
``result_ready`` high the result is taken at edge 22. The latency is therefore
22 cycles against the specification's bound of 29. A request that meets
other accesses waits at most three cycles (:doc:`interface`, section 7.1), so
no request takes more than 25.

The seven spare cycles are kept for stages that the first placement shows
cannot close, such as the wires out of the memory column or the sorter's
select. A stage added inside the tile costs one cycle, because it moves every
tile's hit by the same amount. A second register in each hop would cost eight
cycles and is not available.

Child k must reach the north edge of tile k in time for edge 8 + k. Its 49
bits (the 48-bit box and the child-valid bit) leave the edge 3 register and
pass through 4 + k registers (edges 4 to 7 + k). The first four follow the
transform in the south band and the rest stand in the logic channel beside
tile k. A tile disabled in ``TILE_ENABLE`` receives its child-valid bit as 0,
so it reports a miss and its multiply-add registers are not clocked.

2.2 Stage Budget
----------------

Every stage must close at the slow corner (SS, 0.63 V, 100 C). The logic
budget of one stage is derived below for a path between two scan flops
(SDFHx1, RVT) with 20 ps of clock slew and about 3 fF of load.

=========================================  =======
Item                                        ps
=========================================  =======
Period                                          943
Clock to output                                 -95
Setup                                           -35
Setup uncertainty                               -28
Derate, 5% of the period                        -47
Left for logic and wire                         738
=========================================  =======

At about 36 ps per gate level in RVT at SS, 738 ps holds about 20 levels. An
FP32 difference with its directed rounding takes 28 to 36 levels, so it is
split over edges 4 and 5. The product trees fill edge 6 and the final add with
outward rounding fills edge 7. The tile's multiply-add (an 8 x 16-bit product
added to an FP24 offset and rounded in one direction) takes three stages, and
the interval test one. SLVT cells are kept for the stages that need them
(section 8.4).

3. Hold and Back-Pressure
=========================

A result that waits at the port stops the whole pipeline of both levels in
the same cycle. The first-level hold register, in the south band beside the
result pins, takes ``result_valid`` AND NOT ``result_ready``. It therefore
never rises while no result is offered, and ``result_valid`` never waits on
``result_ready``. It drives one second-level register in each region of the
top and the ``hold`` port of every tile, where the tile registers it once.
All second-level registers switch at the same edge, and each of them stops
its region through the enables of the clock gates.

The SRAM macros are a held stage as well. Their clock pins sit behind the
hold clock gate, so a read in flight keeps its output until the release. The
three input readies fall at the edge at which the holds rise, so no transfer
is accepted into a held pipeline and no write reaches a held macro. Every
clock gate enable includes the synchronous reset, so a held register still
takes its reset.

The sequence is shown below for a result first refused at edge n and taken
at edge m.

======  ============================================================================
Edge    Event
======  ============================================================================
n       ``result_valid`` high and ``result_ready`` low, first-level hold rises
n + 1   second-level holds rise and the three readies fall, last edge that advances
        and last edge at which a transfer can be accepted
n + 2   first held edge for every pipeline register and every macro
m       the result is taken, first-level hold falls
m + 1   second-level holds fall and the readies rise
m + 2   the pipeline advances again
======  ============================================================================

A transfer accepted at edge n + 1 lands in its capture register. The capture
registers are a held stage, clocked through a gate whose enable is the
inverse of the memory column's second-level hold, so the transfer stays there
through edge m + 1 and moves on at edge m + 2. Keeping the beat in the capture
register was chosen over letting the stage behind it take the beat while
held, because a write waiting in a port register could then meet a second
write with no place to go, and because the rule is the same as for every
other pipeline register. No pin reaches the gate's enable.

Results still arrive at edges n and n + 1 while the head result waits, so the
output holds the head and two more. The result buffer is therefore three
results deep, the result register included.
No pin reaches a clock gate enable of the result buffer either: each of its
gates opens on the entries' valid bits and the incoming result, and
``result_ready`` selects at each register whether the entry loads or holds.
An enable taken from ``result_ready`` missed setup by 46.7 ps at the gates
farthest along the result pins (run top-route-06), since a gate's clock
arrives ahead of its registers' and its setup time is longer.

Because the input readies fall with the holds, a receiver that makes
``result_ready`` wait for a node fill, a ray load or a request would wait
forever. The traversal unit must therefore never do so, and it meets the
rule by reserving space for a result before it issues each request. The
rule is stated with the ports in :doc:`interface`, section 2.2.

The hold tree reaches the eight tiles and the regions of the top across
about 575 um in one cycle. It is the first path to read at placement.

4. Memories
===========

The node buffer and the ray store use the seven macros listed below. The
word layouts are given in :doc:`interface`, section 3.

======================  ===========================================  =============================
Memory                  Macros                                       Contents
======================  ===========================================  =============================
Node bank 0             A0, B0 ``fakeram7_256x256``, C0                nodes 0 to 255, 640 bits each
                        ``fakeram_256x128``
Node bank 1             A1, B1 ``fakeram7_256x256``, C1                nodes 256 to 511
                        ``fakeram_256x128``
Ray store               R ``fakeram7_256x256``                       256 rays, 256 bits each
======================  ===========================================  =============================

Node slot s is held in bank s / 256 at address s mod 256. Word bits 255 to 0
are stored in macro A, bits 511 to 256 in macro B and bits 639 to 512 in
macro C. Bits 639 to 512 are read only by the memory read-back of the register
ring, so only the 512 used bits are registered for the datapath. The
read-back reads one 128-bit slice from the one macro that holds it and loads
it into a 128-bit read-back register beside the column (:doc:`interface`,
section 7.3). Without it macros C0 and C1 would have no reader, and synthesis
would remove them.

A fill arrives as two 320-bit beats. Beat 0 is held in a 320-bit staging
register, and the whole node is written in one cycle when beat 1 is accepted,
because the macros have no write mask. A first-beat-present bit beside the
staging register is set by beat 0 and cleared by beat 1. A beat 1 that finds
it clear writes nothing and takes no turn at the macros, so a fill cut by a
core reset between its beats never writes half a node. The staging register
and the bit are cleared by the core reset. The kit's simulation model of the macros ORs a write into the
old word, so the project's own simulations use corrected models behind the
same wrapper.

Each macro has one port. Every input port takes its pins into a capture
register, and the access is carried out from there at the next edge or moves
to a waiting place. The fill and ray-load ports each have one port register,
in which a write waits for its turn with that port's ready low. The request
queue has two entries behind the request capture register, so a request that
waits does not block the one behind it. Reads and writes reach each macro in
the order in which they were accepted, and a write goes first when both were
accepted at the same edge. No access is given priority for having waited. A
ray-load write meets every request, because every request reads the ray
store. A fill write meets only requests for the same bank. A memory read-back of the register ring
joins the same order and meets requests as a write of its memory does. A
request therefore waits at most two cycles, one behind an earlier request and
one behind a write, and at most three while a read-back is in flight. What a
requester sees in each case is specified in :doc:`interface`, section 7.

The macro timing comes from typical-only Liberty views (218 ps read access,
50 ps setup and hold). Sign-off derates such a view by 10%, and the macros
are clocked 40 ps ahead of the registers that drive them (section 6). The
two stages around the macros then come out as follows. Both figures are
estimates.

==========================================  ===========  ===========
Item (ps)                                   Edge 0 to 1  Edge 1 to 2
==========================================  ===========  ===========
Period                                              943          943
Macro clock 40 ps early                             -40          +40
Clock to output (flop, or macro + 10%)              -95         -240
Setup (macro + 10%, or flop)                        -55          -35
Setup uncertainty                                   -28          -28
Derate, 5% of the period                            -47          -47
Left for logic and wire                             678          633
==========================================  ===========  ===========

The early clock also gives the macro inputs their hold without buffers. At
the fast corner a driving flop's clock to output is about 40 ps, so the
margin is 50 + 40 - 55 (hold + 10%) - 8 (hold uncertainty), about 27 ps before
any wire. This is also an estimate.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The block has two clocks, listed below. Timing is signed off in every mode at
the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C).

============  ==========  ==========  ===================  ========================
Clock         ``func``    ``shift``   Uncertainty          Drives
============  ==========  ==========  ===================  ========================
``core_clk``  943 ps      5 ns        28 ps setup, 8 hold  datapath, all core ports
``ring_clk``  4 ns        5 ns        28 ps setup, 8 hold  register ring only
============  ==========  ==========  ===================  ========================

The two clocks are asynchronous to each other, and only the enables, the
counter snapshot and the memory read-back cross between them. The enables of ``CONTROL`` and ``TILE_ENABLE`` cross to core_clk
through two-flop synchronizers and arrive within 4 core cycles. Counter values
cross to ring_clk as a snapshot that is held stable under a request and
acknowledge handshake, and a slice of a memory word crosses the same way under
a handshake of its own (:doc:`registers`, section 8). Each handshake returns
to idle on both sides whichever domain is reset. A snapshot taken while the
core domain is in reset reads zero, and a read-back is made again after it.

5.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. A
two-flop synchronizer brings each into its domain, and inside the domain the
reset acts synchronously, because ASAP7 scan flops have no asynchronous
reset. The clocks must therefore run during reset.

The synchronized core reset drives only the port logic below, the event
register and the register ring. It is registered once more for each region
of the top, and each copy resets its own region's registers and clock gate
enables. The regions are listed below.

==========================  ===================  ==========================================================
Region                      Reset copy           Modules
==========================  ===================  ==========================================================
memory column and ports     ``memory_reset``     arbiter, request queue, fill and ray-load ports with
                                                 their capture registers, read register, read-back
                                                 control
transform band              ``transform_reset``  request capture register, transform input
                                                 register, ray transform
logic channel               ``channel_reset``    child and slot delay lines, sorter stages
result and events           ``result_reset``     result buffer, event register, hold registers
tiles                       ``tile_reset_n``     box tiles (active low, registered beside them)
==========================  ===================  ==========================================================

The capture registers of the input ports and the read-back register have no
reset. A capture register marks a transfer only when the port's ready was
high, and its clock gate is enabled by its region's reset copy as well as by
NOT the hold, so it reloads with the mark low at every edge at which the logic
behind it is in reset, even during a hold and after a synchronized reset of a
single cycle. The read-back register keeps its value so that the ring can
sample it across a core reset.

The logic therefore enters reset one edge after the synchronized reset
asserts and leaves it one edge after it deasserts. The tile reset is loaded
from the synchronized reset at the same edge as the copies, so the tiles
enter and leave reset together with the top.

The three core readies are driven directly by their registers, because
their output budgets leave no room for a gate. Each ready register loads NOT
the synchronized reset as part of its next state and is cleared by its
region's copy. A ready therefore falls just after edge A + 1, the edge at
which the copies assert, and rises only after the logic behind it has left
reset. A transfer handshaken at edge A + 1 or earlier may be discarded. The
event register is cleared by the synchronized reset as well as by its copy,
so such a transfer is never counted.

``result_valid`` is its register ANDed with NOT the synchronized reset and
NOT the region's copy, so it falls just after edge A. The copy term covers a
synchronized reset of a single cycle, which ends before the register is
cleared. ``ring_out_valid`` and ``ring_in_ready`` are gated by the
synchronized ring reset alone. No port transfers at an edge at which the
logic behind it is in reset. What a reset of one domain alone does at every
port is specified in :doc:`interface`, section 8.

5.3 Modes and Scan
------------------

The block has two modes. In ``func`` the clocks run at their periods above
and ``scan_en`` is 0. In ``shift`` both clocks run at 5 ns (200 MHz),
``scan_en`` is 1 and every clock gate is open, because each gate's test
enable is ``scan_en``. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the
``clock_gate`` wrapper, one for each enable of a register group. In the
top's layout a gate over a wide spread of registers stands as several
copies with the same enables, and each SRAM's gate is an
``ICGx4_ASAP7_75t_SL`` (section 6). Synchronizers and SRAMs are behind
wrappers as well.

Scan is full, with nine chains in the block. Each chain holds flops of one
clock only. The chains and their estimated lengths are listed below.

=======  =============  ==============================================  ===============
Chain    Clock          Contents                                        Flops (about)
=======  =============  ==============================================  ===============
0 to 3   ``core_clk``   tile flops, through tiles 0 to 7 in bus order,  2,800 each
                        then one stage flop of the top at ``scan_out``
4 to 7   ``core_clk``   the top's own core flops                        2,300 each
8        ``ring_clk``   ring flops, the read-back registers included    480
=======  =============  ==============================================  ===============

A tile's four chains enter on its west edge and leave on its east edge at
the same offsets as its ray bus. The longest chain shifts in about 14 us at
5 ns.

6. Clock Tree Budget
====================

6.1 Structure
-------------

``core_clk`` is carried by a spine. From a buffer at the clock port it runs
as a trunk up the corridor between the memory column and the tiles to the
centre line of the logic channel, and along that line as a balanced binary
tree. Its last level, the tap level, has one node at each tile column, and
each tap node drives the clock pins of its column's two tiles over wires of
the same length, up and down from the centre line. Every tile pin is
therefore reached over the same wire and the same number of buffers. All
spine buffers and repeaters are ``BUFx12_ASAP7_75t_SL``, at most 100 um
apart.

The tile pins set the time to which the rest of the tree is built. A tile's
registers follow its pin by the tile's own clock tree paths, and the top
places its own sinks in that window. The registers' target is the tile
pins' mean arrival plus the mean of the tile's minimum and maximum clock
tree paths in its slow view.

The top's own sinks are shared into groups, listed below. A group never
spans a tile row or a macro row: the sinks are first parted into those
east of the tile rows, under them, between them, over them and west of
them beside each macro row of the memory column. Each group has a
root buffer at its weighted centre, and the tree builder builds the tree
below that root only, as the tile's own tree is built below its pin.

================  ================================================  ===============================
Group             Sinks                                             Target of the mean arrival
================  ================================================  ===============================
Gated             clock gates of two or more registers, at most     registers' target
                  800 registers within 130 um (width plus height)
Sparse            clock gates of one register                       registers' target
Free              registers on no clock gate                        registers' target
SRAM              the gate at each macro's clock pin                35 ps ahead of the registers'
                                                                    target
================  ================================================  ===============================

Each group root hangs on a branch from a spine buffer, through a tap buffer
beside it that serves at most two branches, so that a spine buffer carries
at most six taps. The branch is planned from the spine buffer's arrival, as
the timer gives it once the spine is built, and from the delay of one piece
of wire between two ``BUFx12_ASAP7_75t_SL`` at SS,

   d = 22.3 ps + 0.175 ps/um x L + 0.00085 ps/um2 x L^2

fitted to the repeaters of a built tree (3 ps of scatter). Pieces stay
between 50 and 100 um, where the fit holds. Of the spine buffers and
repeater counts that bring the root to its target, the one that needs the
least extra wire is taken, and a branch that must be longer than its route
runs out and back once, with a repeater at the turn. The root's target is
the group's target less the depth expected below the root (section 6.3).

A clock gate whose registers spread over more than 40 um (width plus
height), or number more than 64, is copied first, each copy at the centre
of its share, because a wide gated net gets a deep tree that no branch can
follow. No share holds fewer than 3 registers. With 60 um and 8 registers
the tree builder copied a gate of tile 2's sorter stage itself, for three
registers 140 um from the rest, and hung the copy about 50 ps late (runs
top-route-06 and top-route-07). Each SRAM gate is an
``ICGx4_ASAP7_75t_SL`` at the macro's clock pin, because the pin loads its
gate with 25 fF.

The tree builder runs on the group nets, the gated nets below them and
``ring_clk`` only, because on every net it would buffer the spine and the
branches again. No delay stage is added to any group or register.

6.2 Correction of the Branches
------------------------------

The piece delay does not see the load of the taps on the spine or the
pieces bent round macros, and the depth of a group's tree is known only
once the tree is built. The branches are therefore timed twice, once when
all are built and once after the tree builder, when the measured depth of
each group replaces the estimate. Each time, a group root more than 5 ps
off its target gets its wire lengthened or shortened on the same spine
buffer, more repeaters there if it is early and its pieces would grow too
long, or a new plan, and the whole is timed again, at most four times.
From the third pass the wire takes up half the error only, because the
branches on one tap move each other. Only the branches above the group
roots change.

Once the branches are corrected, the driver of every clock pin over 52 ps
of slew at SS is sized up (``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``;
``ICGx1`` to ``ICGx5``), and a buffer already at ``BUFx16f`` is split into
two on the same input, each at the centre of half its sinks. On the pins
over the limit the slew at SS is only 3 to 10% above that at TT, so 52 ps
leaves room for the routed wires under the 60 ps limit at TT. A clock gate
whose own output is over 35 ps is sized up as well, because a weak gate
in front of buffers delays its whole subtree. The repairs of every later
stage skip gate cloning.

6.3 Budget
----------

The figures below are at SS (0.63 V, 100 C). The flow's tree stage reads
the tile's early view, written from the tile's global routes, and sets the
registers' target from it. The routed view's paths are about 11 ps shorter.

=================================================  =====================
Item                                               Value
=================================================  =====================
Tile clock tree paths, routed view                 170.5 to 229.3 ps
Tile clock tree paths, early view                  181.8 to 240.4 ps
Depth below a gated group's root (estimate)        166 ps
Depth below a sparse group's root (estimate)       96 ps, one sink 45 ps
Depth below a free group's root (estimate)         78 ps
Depth below an SRAM group's root (estimate)        157 ps
Delay of a 75 um piece                             40.2 ps
=================================================  =====================

Each depth is the tree builder's tree over the group's sinks (78 ps, or
27 ps for a lone sink) and the levels below each sink: 88 ps for a gate and
its leaf tree, 18 ps for a gate of one register and 79 ps for an SRAM gate
and its macro pin. They were measured on a built tree and only seed the
first plan.

The budget against the specification's limits is given below. Skew and
insertion are taken over every sink of ``core_clk`` across the hierarchy,
the SRAM clock pins included, at SS, TT and FF, as the project's own clock
tree script measures them on flat timing, because the sign-off of the top
counts only the top's own registers.

==================================================  ==========  =======  ========
Item                                                Planned     Limit    Margin
==================================================  ==========  =======  ========
Tile insertion (routed view)                        229 ps      350 ps   121 ps
Tile skew (routed view)                             59 ps       80 ps    21 ps
Tile clock pins, spread                             10 ps
Top registers about the registers' target           20 ps
SRAM clock pins ahead of the earliest register      0 to 40 ps
Block insertion, latest sink                        550 ps      595 ps   45 ps
Block skew across the hierarchy                     90 ps       100 ps   10 ps
Clock pin slew at TT                                60 ps       60 ps
==================================================  ==========  =======  ========

Note that the tile's own spread of 59 ps at SS leaves 31 ps of the 90 ps
for the tile pins, the top's groups and the SRAM lead together. The SRAM
lead of 35 ps from the registers' target puts the macro pins about level
with the tiles' earliest registers (45 ps left them 10 to 20 ps ahead of
every register in run top-route-07), and it is all the hold that the skew
budget leaves the macro inputs. The spine of run top-clock-01 reached the
tile pins at 333 ps at the tree stage and at 350 ps on the global routes,
so the tiles' latest registers came at 563 and 581 ps. The insertion of
550 ps therefore needs a spine about 60 ps faster than that run's.

7. Port Timing Budgets
======================

Each budget below is the time that the outside world takes, counted from the
mean clock arrival at the port registers. It applies to the inputs and the
outputs of its interface alike. Every port is driven by ``BUFx4_ASAP7_75t_R``
and loaded with 5 fF in the constraints. The table also gives the time left
inside the block before the 5% derate. An input loses the setup (35 ps) and
the setup uncertainty (28 ps), and an output loses the clock to output
(95 ps) and the uncertainty.

=============================  =======  ===========  =============  ================
Ports                          Clock    Budget       Left, input    Left, output
=============================  =======  ===========  =============  ================
``request_*``                  core     380 ps       500 ps         440 ps
``ray_load_*``                 core     425 ps       455 ps         395 ps
``node_fill_*``                core     515 ps       365 ps         305 ps
``result_*``                   core     380 ps       500 ps         440 ps
``ring_in_*``, ``ring_out_*``  ring     2.0 ns       1,937 ps       1,877 ps
every port in ``shift``        both     2.0 ns       2,937 ps       2,877 ps
=============================  =======  ===========  =============  ================

The node fill has the least time inside because the cache sits across the SM.
Every input pin of the fill, ray-load and request ports therefore drives only
its capture register, which stands directly over the pin, and the enables
and selects start from that register (:doc:`interface`, section 2.4). The
readies are driven straight from their registers. The tile's own budgets are
given with its ports in
:doc:`interface`, section 5.

8. Sizes
========

8.1 Cell Counts
---------------

The first full pass of both levels counted far more cells than the
specification's estimates, and the plan was corrected to the figures below.
The tile's locked ceiling is twice the specification's estimate of 24,000,
and the top's locked ceiling of 100,000 is twice its corrected figure of
50,000.

=============================  ===============  =========================  ====================  =========
Level                          Specification    First pass                 Planned                Ceiling
=============================  ===============  =========================  ====================  =========
``box_tile``                   24,000           30,698 synthesized,        30,000                48,000
                                                29,851 placed
``bullhead_rtu``, own logic    20,000           59,921 synthesized,        60,000, and 50,000    100,000
                                                59,167 placed              once the delay lines
                                                                           store alternate
                                                                           polarities
Whole block                    212,000          297,975 placed             about 290,000
=============================  ===============  =========================  ====================  =========

``NODE_ENTRIES`` moves macros, not cells, so it stays at 512 (section 8.3).
The causes of the growth are listed below.

* The tile's six multiply-adds use a compound adder and a carry-save tree in
  every stage to meet 943 ps at SS with SLVT under the cap. The first
  ripple-style netlist had 23,687 cells and failed by 52 ps (run tile-01).
* ASAP7's scan flop has only a QN output, so synthesis adds an inverter
  behind every register whose true output is used. That comes to about 9,400
  inverters in the top, most of them in the child and slot delay lines. A
  delay line that stores the true and the inverted value in alternate stages
  needs none of them.
* The transform forms both directed differences and both outward products for
  every axis, which doubles its products.
* The sorter's compare-exchange of eight 28-bit lanes takes about 6,600 cells.

The top's registers as now planned are counted below. The capture registers
and the memory read-back were added after the first pass and are not in its
counts. A quick synthesis of the top, mapped to RVT cells only, puts them at
about 4,200 cells, 1,070 of them flops, most of the rest being the write data
multiplexers behind the port registers and the read-back slice multiplexer.
The planned figures above do not include them, and the locked ceiling leaves
room for them.

=====================================================  ===========
Top register group                                     Flops
=====================================================  ===========
Child delay line, 49 bits in 4 + k registers            2,940
Read registers at edges 2 and 3, 768 bits each          1,536
Transform stages, edges 4 to 7                          about 1,800
Sorter lists and the ray slot beside them               about 1,200
Result buffer, 3 x 233 bits                             699
Port registers and fill staging                         about 950
Capture registers of the three input ports              620
Read-back register and its ring registers               about 300
Ring stage, ring registers, counters, synchronizers     about 500
Total                                                   about 10,500
=====================================================  ===========

8.2 Tile Area
-------------

The tile area follows from its cell count at 60% utilization. A scan flop
(SDFHx1) takes 1.35 x 0.27 um, or 0.365 um2. The plan took the remaining cells
at about 0.089 um2, the size of a two-input cell of about 0.33 um width, which
gave a core of 65 x 65 um for 24,000 cells. The first pass placed 29,851
cells with 1,658 flops in a core of 78.624 x 78.840 um. With margins of
1.08 um on every side the die is 80.784 x 81.000 um, or 6,543.5 um2
(:doc:`floorplan`, section 2.1). The other cells therefore average about
0.11 um2, as derived below with the core at 60% utilization.

==============================================  ==========
Item                                            um2
==============================================  ==========
Core, 78.624 x 78.840 um                        6,198.7
Cell area at 60% utilization                    3,719.2
1,658 flops x 0.365                             605.2
Other cells, 28,193                             3,114.0
Average other cell                              0.110
==============================================  ==========

The tile's die is held to 6,600 um2 by a goal in the locked limits. The west
and east edges each carry 347 pins (the 343 ray bus pins and 4 scan pins).
Over the 81.0 um height that is one pin every 233 nm, close to every fifth M4
track. The north edge carries 79 pins.

8.3 Node Entries
----------------

``NODE_ENTRIES`` moves the macro count, the memory column and the width of
the node slot ports, as listed below. SRAM power is taken at 6 mW for each
256x256 and 3.5 mW for each 256x128, the ray store included.

=============  =====  ==============  ==========  ===========  ==========  ===============
Entries        Banks  Macros          Slot bits   SRAM power   Macro area  Macro rows
=============  =====  ==============  ==========  ===========  ==========  ===============
256            1      3 + 1 ray       8           21.5 mW      9,783 um2   2
512 (planned)  2      6 + 1 ray       9           37.0 mW      16,774 um2  3
768            3      9 + 1 ray       10          52.5 mW      23,764 um2  4
=============  =====  ==============  ==========  ===========  ==========  ===============

The peak rate is one request per cycle at every size. The sustained rate on
the reference workload follows node residency. With fewer entries more of a
traversal's nodes must be refilled, and each refill takes two fill beats and
delays requests to its bank. At 256 entries the column is shorter and the
outline keeps its size. At 768 the column needs four macro rows, about
362 um high with its strip and halos, so the outline grows to about
507 x 366 um and the floorplan is redone.

8.4 Counts at the First Synthesis
---------------------------------

The first syntheses and placements of both levels counted the cells below,
before the first full pass of section 8.1. The figures are placed logic cells
without fill, taps or decaps, from runs tile-06 and top-06 in ``runs/``. The
ceiling at synthesis is 1.5 times the locked ceiling.

==============================  ===========  ===========  =================
Level                           Estimate     Placed       Ceiling at synth
==============================  ===========  ===========  =================
``box_tile``                    24,000       29,820       72,000
``bullhead_rtu``, own logic     20,000       57,940       150,000
Whole block (8 tiles + top)     212,000      296,500
==============================  ===========  ===========  =================

Neither level was padded or cut. The causes of the growth are those of
section 8.1.

8.5 SLVT
--------

SLVT cells are at most 25% of each level, counted by the project's own
script on the synthesized and the placed netlist. The cap holds leakage down
across 96 copies. SLVT is spent first on the hop register's fan-out to the
east pins and the six multiply-adds, on the sorter's select and on the
transform's adders.

9. Floorplan
============

The positions, pin offsets and power grid are derived in :doc:`floorplan`.
This section gives the outline and the reasons for it.

The tile is 80.784 x 81.000 um (section 8.2). The hop register sits near the
west edge and feeds both the east edge and the six multiply-adds. The
multiply-adds fill the middle, and the interval test and hit register sit
under the north edge. Signals and supplies stay on M1 to M5, and the supply
pins are M5 straps across the tile.

The block is a rectangle of 480.33 x 278.10 um. Its layout is sketched
below.

::

   +-----------------------------------------------------------------------+
   | A1 B1        | T7 <- T6 <- T5 <- T4   (R180)                          |
   |              | sorter stages 7..4, child skew, clock spine         ---|<- bus turns
   | A0 B0        | sorter stages 0..3, child skew                      ---|   at east end
   |              | T0 -> T1 -> T2 -> T3   (R0)                            |
   | C0 C1 R      |--------------------------------------------------------|
   |              | transform, request, ring, hold root, result buffer     |
   | port strip   |                                                        |
   +-----------------------------------------------------------------------+
     node fill  ray load       result            request          (south pins)

The memory column stands at the west, three macros high. The bottom row
holds C0, C1 and the ray store, which every request reads, next to the band.
Bank 0's A and B macros form the middle row and bank 1's the top row. Every
macro is mirrored so that its pins face east to the transform, and each has a
pin channel of 10 um of its own on that edge, which also holds the read
registers and the read-back register. The column stands on a port strip that
holds the node fill and ray load capture and port registers over their pins.

The tiles form two rows of four with plain channels of 4.32 um. The south row
is placed R0 and carries the bus from west to east. The north row is placed
R180, so the bus turns north at the east end and returns west. Both rows face
their north edges into a logic channel of 40 um, which holds the sorter
stages, the child skew registers and the clock spine to the eight tile clock
pins. The band under the south row holds the transform, the request logic,
the register ring, the hold root and the result buffer, which stands under
the result pins. The ring enters at the west edge and leaves at the east edge
at the same offset, at the height of the band, crossing the bottom macro row
on M6.

The bus turn at the east end is the longest hop. Because the north row is
rotated, it runs 40 to 202 um north from tile 3's east pins to tile 4's input
pins. The tile budgets leave 135 ps between two hop registers
(:doc:`interface`, section 5.1), and the turn is the hop to read first at
placement.

The outline is derived as follows.

=========================================================  ===========
Item                                                       um
=========================================================  ===========
Widest macro row, C0 C1 R: 2 x 16.72 + 33.25 + 3 x 10      96.69
Bus strips on both sides of the tile rows, 2 x 21.60       43.20
Tile rows, 4 x 80.784 + 3 x 4.32                           336.10
Core width, rounded up to the 0.054 um site                476.01
Die width, with margins of 2.16 um                         480.33
Port strip and halo, 10.80 + 2.16                          12.96
Three macro rows, 3 x 84 + 2 x 4.32                        260.64
Core height, rounded up to the 0.27 um row                 273.78
Die height, with margins of 2.16 um                        278.10
Tile rows and logic channel, 2 x 81.0 + 40                 202.0
Band under the south row, the rest of the core height      about 71
=========================================================  ===========

The column sets the height and, with the tile rows, the width. The outline is
133,580 um2 at 1.73:1, within the specification's "about 2:1" read as 1.7:1
to 2.3:1 and under the 140,000 um2 goal in the locked limits. A column two
macros high would be 156.5 um wide and make the block about 540 x 211 um, or
2.6:1. The macros take 16,774 um2 and the tiles 52,348 um2. The top's own
cells come to about 9,300 um2 (10,500 flops and 49,500 other cells at the
sizes of section 8.2), about a seventh of the area left to the top. That room
carries the wide buses (about 850 south pins, the 768 read bits from the
column to the transform and the 342-bit ray bus) and the repeaters of the
hold tree.

Signals route up to M7. M8 and M9 carry only the supplies. The top joins the
tiles' M5 supply pins through M6 straps and the macros' M4 pins through M5
straps.

10. Power and IR Drop
=====================

The static IR-drop limit of 3% on each rail is shared between the levels,
because their drops add. The tile takes 0.75% and the top 2.25%. The tile is
small and is fed over all of its M5 straps, while the top carries the current
of the whole block from the bumps and feeds the memory column.

The SRAMs set the highest current density. The specification's power figures
and the macro sizes give the densities below.

============================================  ================  =========  ========  =========
Area                                          Size (um)         um2        mW        W/mm2
============================================  ================  =========  ========  =========
``fakeram7_256x256``                          33.25 x 84        2,793.0    6.0       2.15
``fakeram_256x128``                           16.72 x 84        1,404.5    3.5       2.49
Bank 0 row with the ray store, macros only    116.47 x 84       9,783.5    21.5      2.20
Bank 1 row, macros only                       83.22 x 84        6,990.5    15.5      2.22
Bank 0 row with its pin channels              156.47 x 84       13,143.5   21.5      1.64
Bank 1 row with its pin channels              113.22 x 84       9,510.5    15.5      1.63
============================================  ================  =========  ========  =========

The top's rails are fed at the bumps over the block, taken as 16 um pads at
a 50 um pitch for each rail. Each pad is modelled by the feed points on the
M9 straps under it rather than by one point. The outline holds about 36 pad
sites of each rail, about ten of them over the memory column.

The review's reference point is a drop of 2.7% at 1.6 W/mm2 with one feed
point per bump at this pitch. Scaled to the column, that is about 2.8% over
the rows with their channels and 3.7% over the macro bodies, against the
top's 2.25%. The column must therefore come in at about 60% of the scaled
figure over the macro bodies.
The pad model and a denser M8 and M9 over the column are planned for this,
and the result is read at the top's first static IR run. The power figures
rest on the specification's assumption for the SRAMs, so every figure in
this section is an estimate.


11. RTL Freeze
==============

The RTL is frozen at commit 5e79ba1. From there on, an RTL change needs a
reason from a report, a review or a failing test, and its commit names that
reason. The last changes before the freeze were the fill port's
first-beat-present bit and the order of the clock and reset ports, which
moves the ``core_clk`` pin to the west end of the tile rows.
