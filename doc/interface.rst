..
   ============================================================================
   interface.rst : ports, words and ordering seen from outside
   ============================================================================

======================
BULLHEAD-RTU Interface
======================

1. Block Ports
==============

The block takes requests, node fills and ray loads on core_clk and returns
one sorted result word for every accepted request. The register ring runs on
ring_clk and passes from SM to SM. The ports are listed below in the order in
which ``rtl/bullhead_rtu.sv`` declares them, and the south pins follow that
order from west to east. Widths are for ``NODE_ENTRIES`` = 512.
``node_fill_slot`` and ``request_node`` are log2(``NODE_ENTRIES``) bits wide,
rounded up (8, 9 or 10).

===================  ====  =====  =====  ==========  ===========================
Port                 Dir   Width  Edge   Clock       Budget
===================  ====  =====  =====  ==========  ===========================
``node_fill_valid``  in    1      south  core_clk    515 ps
``node_fill_ready``  out   1      south  core_clk    515 ps
``node_fill_slot``   in    9      south  core_clk    515 ps
``node_fill_last``   in    1      south  core_clk    515 ps
``node_fill_data``   in    320    south  core_clk    515 ps
``ray_load_valid``   in    1      south  core_clk    425 ps
``ray_load_ready``   out   1      south  core_clk    425 ps
``ray_load_slot``    in    8      south  core_clk    425 ps
``ray_load_data``    in    256    south  core_clk    425 ps
``result_valid``     out   1      south  core_clk    380 ps
``result_ready``     in    1      south  core_clk    380 ps
``result_data``      out   232    south  core_clk    380 ps
``request_valid``    in    1      south  core_clk    380 ps
``request_ready``    out   1      south  core_clk    380 ps
``request_ray``      in    8      south  core_clk    380 ps
``request_node``     in    9      south  core_clk    380 ps
``core_clk``         in    1      south              943 ps period
``core_rst_n``       in    1      south              asynchronous, active low
``ring_clk``         in    1      west               4 ns period
``ring_rst_n``       in    1      west               asynchronous, active low
``ring_in_valid``    in    1      west   ring_clk    2.0 ns
``ring_in_ready``    out   1      west   ring_clk    2.0 ns
``ring_in_data``     in    48     west   ring_clk    2.0 ns
``ring_out_valid``   out   1      east   ring_clk    2.0 ns
``ring_out_ready``   in    1      east   ring_clk    2.0 ns
``ring_out_data``    out   48     east   ring_clk    2.0 ns
``scan_en``          in    1      west               0 in ``func``, 1 in ``shift``
``scan_in``          in    9      west   see 1.1     2.0 ns in ``shift``
``scan_out``         out   9      east   see 1.1     2.0 ns in ``shift``
===================  ====  =====  =====  ==========  ===========================

A budget is the time that the outside world takes, counted from the mean
clock arrival at the port registers. It applies to inputs and outputs alike.
The budgets therefore hold only if the SM clocks its own registers that face
the block at that same mean arrival, measured from the ``core_clk`` pin. The
block's Liberty views give that latency in each corner as the clock tree
path of ``core_clk``, and the SM closes its side with propagated clocks
against those views. Every picosecond by which the SM's registers are
clocked earlier or later moves every budget by the same amount, toward
setup on one side and toward hold on the other.
In ``shift`` mode both clocks run at 5 ns and every port has 2.0 ns. Every
port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in the
constraints. Every data input and output is registered at the boundary, and
the inputs of the node fill, ray load and request ports go straight from their
pins into capture registers (section 2.4).
Each east pin of the ring and scan ports sits at the offset and layer of its
west twin (``ring_out_valid`` of ``ring_in_valid``, ``ring_out_ready`` of
``ring_in_ready``, ``ring_out_data`` of ``ring_in_data`` and ``scan_out`` of
``scan_in``).

1.1 Scan Chains
---------------

The block has nine scan chains, one for each bit of ``scan_in`` and
``scan_out``. Chains 0 to 3 run through the eight tiles and end on one scan
flop of the top at their ``scan_out`` pin, which keeps the wire from tile 7
at the west end of the north row between two flops of the chain; chains 4
to 7 hold the top's own core flops and chain 8 holds the ring flops. Chains 0 to 7 are
clocked by core_clk and chain 8 by ring_clk. In ``func`` mode ``scan_in`` is
ignored and ``scan_out`` is not specified.

2. Transfers
============

2.1 Handshake
-------------

A transfer takes place at a rising edge of the port's clock at which valid
and ready are both high. Every output is driven by a register, or by a
register ANDed with NOT the reset of its domain, so no output
depends on an input within the same cycle. A ready never waits for valid, and
``result_valid`` never waits for ``result_ready``. A receiver that raises
``result_ready`` only after it sees ``result_valid`` therefore works.

The block looks at its inputs only at edges with a transfer. A sender may
raise or drop valid, and change its data, in any cycle without a transfer.

Once ``result_valid`` is high, it stays high and ``result_data`` stays
unchanged until the result is taken. ``ring_out_valid`` and ``ring_out_data``
follow the same rule. A reset of the domain is the only exception, and it
withdraws the offer (section 8). ``result_data`` and ``ring_out_data`` are
not specified while their valid is low.

2.2 Readies
-----------

Each core ready is a register whose next value is formed from registers only,
never from the pins of its port. The readies count every transfer from the
edge at which it is accepted until it has been carried out, including one that
is kept in its capture register across a hold (section 2.4). A ready cannot
see a transfer accepted at the very edge that loads it, so at an edge at which
a ready was high its port counts a transfer there whether or not one took
place. Such an assumed transfer is used only to form the readies at that edge.
It takes no turn at the macros and changes no state, and from the next edge
on only the transfers that took place are counted.

Each ready output is low only while one of the conditions below holds at the
edge that loads it (the last edge), and high in every other cycle.

=====================  ========================================================================
Ready                  Low while
=====================  ========================================================================
``request_ready``      the core domain is in reset, the pipeline is held, ``request_enable``
                       (``CONTROL`` bit 0) is 0, or after the last edge the request queue
                       holds two requests, or holds one while a request is counted in the
                       request capture register
``node_fill_ready``    the core domain is in reset, the pipeline is held, or a node write
                       counted at or before the last edge will not have been carried out by
                       the next edge
``ray_load_ready``     the core domain is in reset, the pipeline is held, or a ray write
                       counted at or before the last edge will not have been carried out by
                       the next edge
``ring_in_ready``      the ring domain is in reset, or the ring stage is full (it stays full
                       while a ``SNAPSHOT`` write waits for its copy)
=====================  ========================================================================

The request queue holds the accepted requests that were not read at the edge
after their acceptance (section 2.4). An assumed fill beat counts as a node
write only when a beat 0 is staged after the last edge, and it is taken to
wait for every request, node read-back and fill write ahead of it, whatever
their bank. An assumed ray write waits for every access of the ray
store that is ahead of it. Whether a counted write is carried out by the next
edge follows from the order rule of section 7.1.

The pipeline is held when a result has been refused. The first-level hold
register rises at the edge at which ``result_valid`` is high and
``result_ready`` is low, and the three core readies are low from the next
edge until one edge after the result is taken. The sequence is given in
:doc:`specification`, section 3.

A receiver must never make ``result_ready`` wait for progress on the node
fill, ray load or request ports. While a result waits, the readies of those
ports are low, so a receiver that holds back a result until a fill or a
request is accepted deadlocks with the block. A traversal unit meets this
rule by reserving space for a result before it issues each request.

2.3 Node Fills
--------------

A node is filled by two consecutive transfers of the fill port. Beat 0 has
``node_fill_last`` = 0 and carries node word bits 319 to 0. Beat 1 has
``node_fill_last`` = 1, carries bits 639 to 320 and writes the whole node at
its own ``node_fill_slot``. The slot of beat 0 is ignored. Any number of idle
cycles may separate the two beats, and requests and ray loads may be accepted
between them. Beat 0 is kept in a staging register until the next beat 0
replaces it, and a first-beat-present bit records that it is there. The bit
is set by beat 0 and cleared by beat 1. A beat 1 accepted while the bit is
clear is taken with the usual ready and writes nothing. The core reset clears
the staging register and the bit, so a fill interrupted by a core reset must
be sent again from its beat 0.

2.4 Capture Registers
---------------------

Every input of the node fill, ray load and request ports (valid, slot, last,
data, ray and node) is taken from its pin into a capture register with no
logic between the pin and the register. At the same edge a flop beside it
takes the port's ready, so the capture register holds a transfer accepted at
that edge, marked accepted, and a word marked not accepted otherwise. Every
enable, bank and write select, staging enable and queue entry is formed from
the capture register and other registers at the next edge, never from a pin.
The registers are placed over their pins.

A transfer accepted at edge e is carried out at edge e + 1 at the earliest,
straight from its capture register, so the capture registers add no cycle. If
it must wait (section 7.1), it moves at edge e + 1 into its port's
waiting place, listed below, where it keeps its place in the order.

=============  ==================================================================
Port           Waiting place
=============  ==================================================================
Node fill      A beat 0 moves into the staging register (section 2.3). A beat 1
               that writes waits in the fill port register, one write.
Ray load       The ray-load port register, one write.
Request        The request queue, two requests, read in acceptance order.
=============  ==================================================================

The capture registers are a held stage. Their clock gate is enabled by NOT
the second-level hold register of their region OR the region's reset copy
(:doc:`specification`, section 5.2), both of them registers, so no pin reaches
an enable. The fill and ray-load capture registers take the memory column's
copies, and the request capture register, which stands at the east end of the
band, takes the transform band's. All copies switch at the same edges. A transfer accepted at edge n + 1 of the hold sequence in
:doc:`specification`, section 3 (the edge at which the readies fall) is
therefore kept in its capture register through every held edge, and at edge
m + 2 it is carried out or moves to its waiting place, with its place in the
order unchanged. The stage behind a capture register never has to take a
transfer at a held edge.

The capture registers have no reset of their own. The reset term of the gate
makes them load at every edge at which the logic behind them is in reset, and
the accepted mark then copies a ready that is low, so the first edge after the
reset (D + 2) always finds them marked not accepted. This holds for a
synchronized reset of a single cycle (D = A + 1) and for a reset that arrives
during a hold, and a transfer accepted at edge A + 1 or kept from edge n + 1
is discarded (section 8.2).

3. Data Words
=============

3.1 Ray Word
------------

A ray is loaded as one 256-bit word on ``ray_load_data`` and kept at
``ray_load_slot``. Its fields are IEEE binary32 values, listed below.

=========  ==================================
Bits       Field
=========  ==================================
31:0       origin x
63:32      origin y
95:64      origin z
127:96     reciprocal direction x
159:128    reciprocal direction y
191:160    reciprocal direction z
223:192    tmin
255:224    tmax
=========  ==================================

For the memory read-back (section 7.3) the ray word is read as two 128-bit
slices. Slice 0 holds bits 127 to 0 and slice 1 bits 255 to 128.

3.2 Node Word
-------------

A node is a 640-bit word, filled in two beats (section 2.3). Its fields are
listed below, with i = 0 to 7 for the children.

=============================  ==============================================
Bits                           Field
=============================  ==============================================
31:0                           origin x (binary32)
63:32                          origin y (binary32)
95:64                          origin z (binary32)
103:96                         exponent x (signed 8-bit, scale 2^e)
111:104                        exponent y
119:112                        exponent z
127:120                        child valid, bit 120 + i for child i
128 + 48i + 47 : 128 + 48i     box of child i, laid out as below
639:512                        stored, read only by the memory read-back
=============================  ==============================================

A child box holds six unsigned 8-bit offsets, as listed below. The box of a
child spans n + L x 2^e to n + U x 2^e on each axis, where n is the node
origin, e the node exponent, L the lower offset and U the upper offset of
that axis.

=========  ==================================
Bits       Field
=========  ==================================
7:0        lower x
15:8       lower y
23:16      lower z
31:24      upper x
39:32      upper y
47:40      upper z
=========  ==================================

Bits 639 to 512 hold the rest of the node, whose fields the box test does not
use. They are written by every fill and read only through the register ring
(section 7.3). For that read the node word is divided into five 128-bit
slices, slice k holding bits 128k + 127 to 128k. Slices 0 and 1 are stored in
macro A of the node's bank, slices 2 and 3 in macro B and slice 4 in macro C
(:doc:`specification`, section 4).

3.3 Result Word
---------------

Each accepted request produces one 232-bit word on ``result_data``. Its
fields are listed below, with j = 0 to 7 for the lanes.

=============================  ==============================================
Bits                           Field
=============================  ==============================================
7:0                            ray slot of the request (``request_ray``)
8 + 28j + 27                   lane j, hit
8 + 28j + 26 : 8 + 28j + 24    lane j, child index
8 + 28j + 23 : 8 + 28j         lane j, entry distance (FP24)
=============================  ==============================================

The lanes hold the hits first, in ascending order of distance, and equal
distances in ascending child index. The misses follow in ascending child
index, with hit 0 and distance 0. Lane 0 therefore holds the nearest hit.
Distances are ordered by an unsigned key, which is the FP24 bits inverted
for a negative distance and the bits with bit 23 set otherwise. The design
produces only +0 for a zero distance, so no -0 is ever ordered.

The hit and its entry distance are those of the model for the ray and the
node that the request sees (section 7). The arithmetic, FP24 and the
handling of infinities and NaN are specified in :doc:`arithmetic`.

4. Latency and Throughput
=========================

Latency is counted from the edge at which a request is accepted to the edge
at which its result is taken, with ``result_ready`` held high, no fill, ray
load or read-back in flight and every enable on. It is 22 cycles, against the
specification's bound of 29. The capture registers add no cycle, because a
request is read from its capture register at the edge after its acceptance.
The testbench reports the worst latency of its uncontended phase as
``FIGURE latency_cycles``.

Writes take effect as listed below, counted from the edge at which the
transfer is accepted (edge 0). A request accepted at edge 0 or later sees the
write, whatever its wait.

===========================  ======================================================
Transfer                     Macros written
===========================  ======================================================
Fill beat 1 with beat 0      edge 1, or later by its wait (section 7.1)
staged
Fill beat 0                  none, the beat is staged at edge 1
Ray load                     edge 1, or later by its wait
===========================  ======================================================

A request that meets other accesses is read later by its wait. It waits at
most two cycles while no read-back is in flight and at most three cycles with
one (section 7.1), so its latency is at most 25 cycles, not counting held
cycles, and the bound of 29 holds in every case.

The peak rate is one request per cycle, and it is sustained. In the
uncontended phase ``request_ready`` stays high in every cycle, so
``FIGURE tests_per_kcycle`` (accepted requests per 1000 cycles of offered
``request_valid``) is 1000.

Results leave in acceptance order, exactly one for each accepted request.
Any pattern of ``result_ready`` is allowed. Nothing is then lost, duplicated
or reordered, and the request rate follows the rate at which results are
taken. Ray loads, fills and read-backs share the macros with requests. A
burst of ray loads during peak requests halves the request rate and never
stops it. A burst of fills costs at most one request cycle in two, and only
while the waiting request reads the bank being filled. A read-back takes one
cycle of its node bank or of the ray store.

5. Tile
=======

5.1 Tile Ports
--------------

Every ``box_tile`` tests one child per cycle. Its ports are listed below, for
tile k with E = 8 + k. The budgets count from the mean clock arrival, in
``func`` mode, with the same driver and load as the block's ports.

===========================================  ====  ==========  =====  =============================  ========
Port                                         Dir   Width       Edge   Registered                     Budget
===========================================  ====  ==========  =====  =============================  ========
``ray_in_valid``, ``ray_in_data``            in    1, 342      west   hop register, edge E           550 ps
``ray_out_valid``, ``ray_out_data``          out   1, 342      east   hop register outputs           500 ps
``child_valid``, ``child_box``               in    1, 48       north  child register, edge E         450 ps
``hit_valid``, ``hit``, ``hit_distance``     out   1, 1, 24    north  edge E + 4                     650 ps
``core_clk``                                 in    1           north
``core_rst_n``                               in    1           north  synchronous, active low        300 ps
``hold``                                     in    1           north  hold register at the pin       800 ps
``scan_en``                                  in    1           north  constant in each mode
``scan_in``                                  in    4           west                                  2.0 ns
``scan_out``                                 out   4           east                                  2.0 ns
===========================================  ====  ==========  =====  =============================  ========

The hop register captures ``ray_in`` and drives ``ray_out`` directly. The
child register captures ``child_valid`` and ``child_box`` at the same edge.
Three multiply-add stages and the interval test follow, and ``hit_valid``,
``hit`` and ``hit_distance`` are registered at edge E + 4. ``hit_valid`` is
``ray_in_valid`` four edges later, not counting held edges. ``hit`` is 1 only for a valid child whose
box is hit, and ``hit_distance`` is then the entry distance and otherwise 0.
``hit`` and ``hit_distance`` are not specified while ``hit_valid`` is low.

The tile registers ``hold`` once. The registered hold stops every tile
register through its clock gate enable, and a held register still takes the
synchronous reset. ``scan_out`` is tied low in the RTL, because the chains are
stitched after synthesis. The ray bus and scan pins on the west and east
edges line up at identical offsets and layers.

Between two tiles the budgets leave 135 ps for the wire from one tile's east
pins to the next tile's west pins. That is the 943 ps period less 28 ps of
uncertainty, 415 ps inside the sending tile (943 - 500 - 28) and 365 ps
inside the receiving one (943 - 550 - 28). The ``hold`` budget leaves most of the cycle to the top, which
carries the hold across the block.

5.2 Ray Bus
-----------

The ray bus carries the transform's output from the top through the eight
tiles. Its 342 bits are listed below, with a = 0 (x), 1 (y) or 2 (z). The
values are FP24, and their meaning is specified in :doc:`arithmetic`.

=========================  ==============================================================
Bits                       Field
=========================  ==============================================================
98a + 23 : 98a             S_lo, entry scale rounded down
98a + 47 : 98a + 24        O_lo, entry offset rounded down
98a + 71 : 98a + 48        S_hi, exit scale rounded up
98a + 95 : 98a + 72        O_hi, exit offset rounded up
98a + 96                   flag, the reciprocal direction is infinite
98a + 97                   sigma, sign of the reciprocal direction
317:294                    tmin rounded down
341:318                    tmax rounded up
=========================  ==============================================================

6. Register Ring
================

The ring carries 48-bit packets on ring_clk with valid and ready. Each packet
holds 32 data bits, a 7-bit register address, a write bit, a done bit and a
7-bit hop count. A block takes a packet whose done bit is 0 and whose hop
count is 0. It makes the access, sets the done bit and, for a read, replaces
the data with the register's value. It forwards every other packet, and
decrements the hop count of those whose done bit is 0. Packets keep their
order, and each block adds at least one ring_clk cycle.

The registers hold the request and count enables, the tile enables, a
snapshot command, six 32-bit event counters and the memory read-back
(section 7.3). The packet layout and the register map are given in
:doc:`registers`.

7. Requests That Meet
=====================

7.1 Order Rule
--------------

Every macro carries out its reads and writes in the order in which they were
accepted at the ports, and a write and a read accepted at the same edge are
carried out write first. Acceptance is the edge at which valid and ready are
both high, not the later edge at which a transfer leaves its capture
register, so the capture registers change no order. A memory read-back joins
the order at its join edge (section 7.3), behind every access accepted before
that edge and every write accepted at it, and ahead of a request accepted at
it. Requests are read one per cycle in acceptance order.

A ray-load write and a read-back of the ray store meet every request, because
every request reads the ray store. A fill write and a read-back of a node meet
only the requests for a node in the same bank (node slot / 256), and each
other only in that bank. A fill write and a ray-load write never meet. An
access waits only for the accesses ahead of it that it meets. While a write
waits in its port register, its ready is low (section 2.2). No access is ever
given priority for having waited.

An access is carried out at the edge after its acceptance or join unless it
waits, and a macro carries out one access at each edge. Waits are counted in
edges that advance the pipeline, so held cycles are not counted.

Without a read-back in flight a request waits at most two cycles, one behind
an earlier request and one behind a write. The bound is reached when ray
loads W0 and W1 and requests R0 and R1 are accepted in pairs at edges 0 and 1.
W0 is written at edge 1, R0 is read at edge 2, W1 is written at edge 3 and R1
is read at edge 4, so R0 sees W0 and R1 sees W1 whatever their slots. R0 waits
one cycle and R1 two, and the latency of R1 becomes 24 cycles. Fills alone
delay a request by at most one cycle, because the two beats of a fill keep
its writes apart.

A read-back adds at most one cycle to the wait of any access, because it takes
one turn at its macros and only one read-back is in flight at a time. A
request therefore waits at most three cycles. The bound is reached when a
read-back of the ray store joins at edge 1 in the sequence above. It follows
W1 and is carried out at edge 4, and R1 is read at edge 5 with a latency of
25 cycles.

As a result, a request sees every fill and ray load accepted before it or at
the same edge, and none accepted after it. A read-back sees every fill and
ray load accepted before its join edge or at it, and none accepted after it.

7.2 Cases
---------

The cases in which transfers meet on one address or one resource are listed
below with their outcome.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
Request and beat 1 of a fill of its node    The request sees the new node.
at the same edge
Request accepted before beat 1 of a fill    The request sees the old node, even when beat 0 came before it.
of its node
Request accepted after beat 1 of a fill     The request sees the new node.
of its node
Request and ray load of its ray at the      The request sees the new ray.
same edge
Request accepted before or after a ray      Before, the old ray. After, the new ray.
load of its ray
Fill and ray load at the same edge          They write different macros, and no order between them is
                                            visible.
Ray loads at full rate during peak          The ray store alternates between a write and a read. The
requests                                    request rate halves and never stops. A request waits up to
                                            two cycles (section 7.1).
Fills at full rate during peak requests     At most one request cycle in two is lost, and only while the
                                            waiting request reads the bank being filled. A request waits
                                            at most one cycle.
Two fills of one node back to back          The second wins. A request accepted at or after the first
                                            fill's beat 1 and before the second fill's beat 1 sees the
                                            first node.
Two ray loads of one slot back to back      The second wins. A request accepted at or after the first and
                                            before the second sees the first ray.
Beat 1 without a beat 0 before it           Beat 1 is accepted and nothing is written. It takes no turn at
                                            the macros, so no request waits for it. This includes a beat 1
                                            after a core reset that followed its beat 0, and a second
                                            beat 1 after a complete fill.
Two beats 0 in a row                        The second replaces the first in the staging register.
Beats 0 and 1 with different slots          The node is written at beat 1's slot.
Hold during a fill                          The readies fall with the holds. A beat 0 already accepted
                                            stays staged, and beat 1 waits at the port until
                                            ``node_fill_ready`` rises. A write already in its capture or
                                            port register is carried out after the release in its turn.
Fill beat 1, ray load or request accepted   It stays in its capture register through the held edges and
at the edge at which the readies fall       is carried out or moves to its waiting place at edge m + 2
(edge n + 1 of the hold)                    (section 2.4). Nothing is lost, and a request accepted after
                                            the release sees the write.
Hold while a request or a write waits       Both keep their place, and the order rule holds across the
                                            hold.
``TILE_ENABLE`` written while requests are  A request accepted 4 or more core cycles after the ring_clk
in flight                                   edge that writes the register sees the new value in every
                                            tile. A request in flight at the change may see the old or the
                                            new value in each tile. A disabled tile reports a miss.
``request_enable`` cleared                  ``request_ready`` falls within 4 core cycles. Requests accepted
                                            before it falls are answered.
``count_enable`` changed                    The counters start or stop within 4 core cycles. An event in
                                            those cycles may or may not be counted.
``SNAPSHOT`` written while events occur     Every snapshot register takes its counter at the same core
                                            edge, between the arrival and the departure of the packet.
                                            Which edge is free.
Read-back and beat 1 of a fill of its       The read-back returns the new node when beat 1 is accepted
slot                                        before its join edge or at it, and the old node when beat 1
                                            is accepted after it. A beat 0 alone changes nothing.
Read-back and a ray load of its slot        The read-back returns the new ray when the ray load is
                                            accepted before its join edge or at it, and the old ray
                                            otherwise.
Read-back and a request to the same bank,   Both are reads, so neither changes what the other sees. A
or any request for a read-back of the ray   request accepted before the join edge is read first. One
store                                       accepted at the join edge or later that meets the read-back
                                            is read after it, at most one cycle later than without it.
Read-back under a saturating request        The read-back is carried out after the requests accepted
stream                                      before its join edge, and never waits for a later one. It
                                            takes one turn at its macros, so ``request_ready`` may fall
                                            for one cycle. Every accepted request is answered in order
                                            with the result that it has without the read-back.
Read-back during a hold                     The read waits and keeps its place. Its slice is loaded at
                                            the first edge after the read that advances the pipeline.
Read-back of a slot not written since the   The slice is unspecified.
core reset
Request for a slot not written since the    A result is returned in order, computed from unspecified
core reset                                  contents.
Node slot of 768 or more with               A fill is discarded, and a request is answered with an
``NODE_ENTRIES`` = 768                      unspecified result. A read-back takes no turn at any macro
                                            and loads zeros as its slice.
Ring reset while a read-back waits in the   The read is carried out after the release and its slice is
order, for example under a hold             loaded without an acknowledge. A read started after the ring
                                            reset joins only after that, and returns the slice of its own
                                            select.
==========================================  ================================================================

7.3 Memory Read-Back
--------------------

The register ring can read one 128-bit slice of any node or ray word. The
ring's registers and its side of the handshake are specified in
:doc:`registers`, section 8.2. This section gives the read in the core
domain.

The ring's request enters the core domain through a two-flop synchronizer.
The read joins the access order at the join edge, which is the first core_clk
edge that advances the pipeline and at which the logic behind the ports is
out of reset, the synchronized request is high and the core side is idle. The
core side is idle when it is not in reset, not blocked (:doc:`registers`,
section 8.1), its acknowledge is low and no earlier read-back is in flight.
With the handshake idle, the read joins at the third core_clk edge after the
ring raises its request (two synchronizer edges, then the edge that ends the
cycle in which the join is formed), or at the fourth when the first
synchronizer flop resolves late. While the pipeline is held or the core side
is in reset or blocked, it joins at the first later edge at which the
conditions above hold.
Because the acknowledge falls and the core side is unblocked only at an edge
at which the request is seen low, the core joins only a request that it has
seen rise since then, and exactly once for each request. A held edge is never
a join edge, so a read-back obeys the hold from its join on, like every other
access.

The core samples the memory, slot and slice from the ring's select copy at the
join edge. The ring changes that copy only at a start. A start is taken only
while busy is 0, when the request is low, and the request rises for the new
select at a later ring edge. After a ring reset the first start comes at least
one ring cycle after the request fell, which at every core_clk period that
the integration notes allow (:doc:`integration`, section 5.1) is longer than
the three core edges in which the core can still see the request
high. The copy is therefore stable at every core edge at which the
synchronized request is high, and it has no reset. The slot is taken at the
width of its memory (9 bits for a node with ``NODE_ENTRIES`` = 512, 8 bits
for a ray), and higher bits are ignored.

A read-back of a node enables only the macro of the slot's bank that holds the
selected slice (A for slices 0 and 1, B for slices 2 and 3, C for slice 4),
and it takes the turn of the whole bank. No request to that bank is read and
no fill of that bank is written at the same edge. A read-back of a ray reads
macro R and takes the turn of the ray store. A write to other macros can be
carried out at the same edge as a read-back. A slice number beyond the word
(5 to 7 for a node, 2 to 7 for a ray), and a node slot of ``NODE_ENTRIES``
or more, take no turn at any macro, and zeros are loaded as the slice at the
first advancing edge after the join edge.

The selected slice is loaded into the 128-bit read-back register at the first
edge after the read that advances the pipeline, and the acknowledge rises at
that edge. The read-back register changes at no other edge, and it has no
reset, so a value that the ring is sampling stays stable through a core reset.
Without waits or holds, a read-back that joins at edge J is carried out at
J + 1 and its slice is loaded, with the acknowledge, at J + 2.

The read-back changes no result and the order of no request. It writes
nothing, and every access that it meets is a read, except that a write
accepted after its join edge is carried out after it. A request that meets
it is read at most one cycle later than without it.

A read-back in flight when the core side sees the flush of a ring reset is
carried out in its turn and its slice is loaded, but the acknowledge does not
rise for it. The core side stays blocked until that slice is loaded, so the
ring cannot raise its next request before then (:doc:`registers`, section
9.1). A core reset discards a read-back in flight, and the read is repeated
after the reset ends (section 8.2). A read-back waits for as long as the
pipeline is held, so it completes only once results are taken.

8. Resets
=========

8.1 Reset Timing
----------------

Each reset pin is sampled by a two-flop synchronizer at every edge of its
domain's clock, and the clock must run during reset. The pin may change at
any time relative to the clock. The synchronized reset asserts at the second
or third edge after the pin falls (edge A) and deasserts at the second or
third edge after it rises (edge D). A pulse of at least two cycles of the
domain's clock is always captured. A shorter pulse may be missed, and the
domain then resets fully or not at all.

In the ring domain, ``ring_in_ready`` and ``ring_out_valid`` are low from
just after edge A, and the ready rises again just after edge D.

In the core domain, the logic behind the ports takes its reset from a
registered copy of the synchronized reset, so it is reset at edges A + 2 to
D + 1, one edge later than the synchronized reset at both ends.
``result_valid`` is low from just after edge A. The three core readies are
registers that load the synchronized reset, so they fall just after edge
A + 1 and rise again just after edge D + 2 at the earliest, once the logic
has left reset. A fill beat, ray load or request can therefore still be
accepted at edge A + 1. It stands in its capture register after that edge and
is discarded at edge A + 2, when the logic behind it is in reset.

For section 2.2, a domain counts as in reset from the edge at which its
readies fall until they rise. No transfer takes place at edges A + 1 to D in
the ring domain, at edges A + 1 to D + 2 at the result port, or at edges
A + 2 to D + 2 at the core input ports. The first cycle after a reset ends is
the first cycle after D in which the port's ready is high again.

8.2 Core Reset Alone
--------------------

A reset of the core domain clears the pipeline, the request queue, the port
registers, the fill staging register, the result buffer, the hold registers
and the event counters. Every request whose result has not been taken by
edge A is discarded without a result. These include the requests accepted at
the edges after the fall of ``core_rst_n`` up to and including edge A + 1,
and such a request is not counted in ``REQUESTS``. A result offered and not
taken at edge A is withdrawn.

A fill or ray load accepted up to and including edge A may or may not reach
its macro, and one accepted at edge A + 1 never does.
The macros are not cleared, but their contents after a core reset are not
specified, so every node and ray is written again before a request uses it.

The ring keeps working during a core reset. The ring registers keep their
values and the core keeps the synchronized enables. A ``SNAPSHOT`` write
completes while the core domain is in reset, and every snapshot register
then reads zero.

A memory read-back whose acknowledge has not risen by edge A is never
acknowledged. Its access may or may not be carried out, and a slice that it
loads is not taken by the ring. A core side that sees the ring's request
high during the reset then answers no request until it has seen the request
low, and the ring side lowers its request when it sees the core side blocked,
and raises it again once the core side is idle (:doc:`registers`, section
9.2). The read is therefore made again after the reset ends, with the same
select, and ``READBACK_STATUS`` stays busy until it completes. A request that
reaches the core side only after the reset is joined once, like any other.

A read-back whose acknowledge rose by edge A either completes with the slice
that it loaded, when the ring sees the acknowledge before it sees the core
side blocked, or is made again after the reset ends as above. Both outcomes
are correct. The read-back register is not reset, so a slice that the ring is
sampling stays stable through the reset.

8.3 Ring Reset Alone
--------------------

A reset of the ring domain clears the ring stage, returns ``CONTROL`` to 0x3
and ``TILE_ENABLE`` to 0xFF, and clears the snapshot registers. A packet that
was accepted at ``ring_in`` by edge A and has not left at ``ring_out`` is
discarded. The ring stage holds at most two. From edge A the upstream block
is held by ``ring_in_ready``, so no later packet is lost. A snapshot handshake
in progress returns to idle on both sides.

Core traffic continues during a ring reset. The restored enables reach the
core domain within 4 core cycles, with the outcome for requests in flight
given in section 7.2. A ``request_ready`` held low by ``request_enable`` = 0
therefore rises again.

A memory read-back that has joined the order in the core domain is carried
out in its turn, and its slice is loaded into the read-back register, but the
ring does not take that slice. When the core side sees the flush of the ring
reset before the slice is loaded, the acknowledge does not rise for it, and
the core side stays blocked until the slice is loaded. An acknowledge that
had already risen falls when the core side sees the flush. The ring's
read-back registers other than the select copy return to 0, so
``READBACK_STATUS`` reads idle. A read started after the reset raises its
request only once the core side is unblocked, so it always returns the slice
of its own select (:doc:`registers`, section 9.1).

8.4 At Every Port
-----------------

The effect of a reset of one domain alone is listed below for every port.

==========================================  ===================================  ===================================
Ports                                       Core reset alone                     Ring reset alone
==========================================  ===================================  ===================================
``node_fill_ready``, ``ray_load_ready``     low from A + 1 until after D + 2     no effect
``request_ready``                           low from A + 1 until after D + 2     rises if only ``request_enable``
                                                                                 held it low
``node_fill_*``, ``ray_load_*``,            discarded if accepted at A + 1,      no effect
``request_*`` inputs                        ignored from A + 2 to D + 2
``result_valid``                            low from A until a request accepted  no effect
                                            after D is answered, an offer not
                                            taken is withdrawn
``result_data``                             not specified while valid is low     no effect
``result_ready``                            ignored from A + 1 to D + 2          no effect
``ring_in_ready``                           no effect                            low from A until after D
``ring_in_valid``, ``ring_in_data``         no effect                            ignored from A + 1 to D
``ring_out_valid``                          no effect                            low from A until after D
``ring_out_data``                           no effect                            not specified while valid is low
``ring_out_ready``                          no effect                            ignored from A + 1 to D
``scan_en``, ``scan_in``, ``scan_out``      no effect                            no effect
==========================================  ===================================  ===================================

8.5 First Access After a Reset
------------------------------

A transfer in the first cycle after a reset ends is handled as in normal
operation. After a core reset, a fill beat, a ray load or a request accepted
in that cycle takes effect, and the order rule of section 7.1 applies from
that cycle on. A request accepted at the same edge as a ray load of its ray
sees the new ray. After a ring reset, a packet accepted in that cycle is
handled normally, and a read of ``CONTROL`` returns 0x3. A ``READBACK_START``
accepted in that cycle is taken, and its request waits until the handshake
has returned to idle (:doc:`registers`, section 9.3).

9. Verification Cases
=====================

The block's testbench holds a model of the access order of section 7.1,
including the assumed transfers of section 2.2, and checks every ready in
every cycle against it. It checks every result against the model for the node
and ray that the order gives. The cases below cover the capture registers and
the order. The cases of the memory read-back are listed in :doc:`registers`,
section 11.1, and run on the same testbench.

=============================================  ================================================================
Case                                           Checked
=============================================  ================================================================
Fill beat 1 accepted at the edge at which the  ``result_ready`` held low for 1 to 6 cycles so that the readies
readies fall                                   fall at the edge of the beat. The node is written after the
                                               release, and requests accepted after the release, to its slot
                                               and to other slots of the bank, see it.
Ray load accepted at the edge at which the     As above for a ray, with requests for that ray after the
readies fall                                   release.
Request accepted at the edge at which the      The request is answered once, in order, with its correct result.
readies fall
All three at that edge together                As the three cases above, with the request reading the slot of
                                               the fill and the ray of the ray load. The request sees both.
Each row of section 7.2 for fills, ray loads   The outcome stated in the row, with the transfers placed at
and requests                                   every offset of -2 to +2 edges from each other.
Ray loads W0, W1 and requests R0, R1 in pairs  R0 and R1 see W0 and W1, R1 is answered with a latency of 24
at edges 0 and 1                               cycles, and 25 with a read-back of the ray store joining at
                                               edge 1.
Ray-load burst of 256 during peak requests     ``tests_per_kcycle`` of at least 500, no request lost, every
                                               request sees the rays accepted before it.
Fill burst during peak requests                At most one request cycle in two lost, only while the waiting
                                               request reads the bank being filled.
Core reset alone with every valid held high    No transfer at edges A + 2 to D + 2. A transfer accepted at edge
                                               A + 1 has no effect. A transfer in the first cycle after the
                                               reset ends takes effect.
Core reset of one cycle (D = A + 1) with the   ``result_ready`` low from edge A - 1, the pulse of
readies falling at edge A + 1                  ``core_rst_n`` swept over the phases of core_clk, and a request,
                                               a ray load and a fill beat 1 accepted at edge A + 1. The number
                                               of results after the reset equals the number of requests
                                               accepted after edge D. The same with the hold already running
                                               at edge A.
=============================================  ================================================================
