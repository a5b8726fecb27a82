================================
Register Ring and Event Counters
================================

1. Design
=========

The register ring links the BULLHEAD-RTU blocks of a die in a chain. Each block
holds one ring node (``register_ring``), which forwards 48-bit packets from its
west port to its east port through one ring_clk register stage and answers the
packets addressed to it. The node holds the enables of the block, a snapshot
of six event counters and the registers of the memory read-back, which reads
one 128-bit slice of any node or ray word.

ring_clk runs at 250 MHz and is asynchronous to core_clk. The enables cross to
core_clk through two-flop synchronizers. The counters run in the core domain
and cross to the ring domain as a held copy, taken under a four-phase
request and acknowledge handshake. The memory read-back crosses the same way,
with a handshake of its own.

2. Ports
========

The node has the ports listed below. Ring ports are in the ring_clk domain and
core ports in the core_clk domain.

=====================  =====  =====  ========  ==============================================
Port                   Dir    Width  Domain    Function
=====================  =====  =====  ========  ==============================================
``ring_clk``           in     1                Ring clock
``ring_rst_n``         in     1      async     Ring reset, active low, synchronized inside
``core_clk``           in     1                Core clock
``core_reset``         in     1      core      Synchronized core reset, active high
``scan_en``            in     1                Opens every clock gate in shift mode
``ring_in_valid``      in     1      ring      Packet offered from the west
``ring_in_ready``      out    1      ring      Node takes the offered packet
``ring_in_data``       in     48     ring      Packet from the west
``ring_out_valid``     out    1      ring      Packet offered to the east
``ring_out_ready``     in     1      ring      East neighbour takes the packet
``ring_out_data``      out    48     ring      Packet to the east
``request_enable``     out    1      core      CONTROL bit 0 after synchronization
``count_enable``       out    1      core      CONTROL bit 1 after synchronization
``tile_enable``        out    8      core      TILE_ENABLE after synchronization
``event_request``      in     1      core      One request accepted this cycle
``event_result``       in     1      core      One result delivered this cycle
``event_hits``         in     4      core      Hit lanes delivered this cycle (0 to 8)
``event_hold``         in     1      core      Pipeline held this cycle
``event_node_fill``    in     1      core      One node written this cycle
``event_ray_load``     in     1      core      One ray written this cycle
``readback_advance``   in     1      core      The access order advances at the edge that
                                               ends this cycle (no hold, memory column out
                                               of reset)
``readback_join``      out    1      core      The read-back joins the access order at the
                                               edge that ends this cycle
``readback_memory``    out    1      ring      Memory of the read, 0 node, 1 ray
``readback_slot``      out    10     ring      Slot of the read
``readback_slice``     out    3      ring      Slice of the read
``readback_load``      in     1      core      The slice is loaded into the read-back
                                               register at the edge that ends this cycle
``readback_data``      in     128    core      Read-back register
=====================  =====  =====  ========  ==============================================

The event inputs come from registers of the caller and are counted at the
core_clk edge that ends the cycle in which they are high.

``readback_join`` is high only in a cycle with ``readback_advance`` high, so
no held edge and no edge at which the memory column is in reset is a join
edge. ``readback_memory``, ``readback_slot`` and ``readback_slice`` come from
the ring side's select copy, which changes only at a start, so the core
samples them at the join edge without a synchronizer (:doc:`interface`,
section 7.3). The read-back register is outside the node, beside the memory
column, and ``readback_data`` is sampled in the ring domain only after the
synchronized acknowledge has risen.

3. Ring Packet
==============

A packet has the fields given in the following table.

=======  ============  ===============================================
Bits     Field         Meaning
=======  ============  ===============================================
47:41    hop           Blocks still to pass before the target
40       done          The access has been made
39       write         1 for a write, 0 for a read
38:32    address       Register address in the target block
31:0     data          Write data, or read data once done is set
=======  ============  ===============================================

4. Forwarding
=============

Every packet is taken from the west port and offered to the east port, in the
order of arrival. The node rewrites it according to the rules below.

==========  ==========  ===========================================================
done        hop         Packet offered to the east
==========  ==========  ===========================================================
1           any         Unchanged
0           not 0       hop decremented by one, all other fields unchanged
0           0           done set. A read replaces data with the register value, a
                        write leaves data unchanged and makes the write.
==========  ==========  ===========================================================

The access is made at the ring_clk edge that accepts the packet, so a packet
sees the writes of every packet accepted before it. The stage holds two
packets. A packet accepted at one edge is offered from the next cycle, so the
latency through a block is one ring cycle, and one packet per cycle passes
while the east neighbour keeps ``ring_out_ready`` high.

``ring_in_ready`` is a register ANDed with the inverse of the synchronized ring
reset. It is low while both entries are full, while a SNAPSHOT write waits for
its copy and while the ring domain is in reset. ``ring_out_valid`` is also a
register gated by the synchronized ring reset. Once offered, a packet stays on
``ring_out_data`` unchanged until ``ring_out_ready`` takes it, except across a
ring reset.

5. Register Map
===============

The registers of one block are listed below. Addresses are in hexadecimal.

=======  ===============  ======  ========  ===================================================
Address  Name             Access  Reset     Function
=======  ===============  ======  ========  ===================================================
0x00     CONTROL          RW      0x3       Bit 0 drives ``request_enable``, bit 1 drives
                                            ``count_enable``. Bits 31:2 read 0.
0x01     TILE_ENABLE      RW      0xFF      Bit k drives ``tile_enable[k]``. Bits 31:8 read 0.
0x02     SNAPSHOT         W       none      A write copies every counter into its snapshot
                                            register. Reads return 0.
0x10     REQUESTS         RO      0         Snapshot of the requests counter
0x11     RESULTS          RO      0         Snapshot of the results counter
0x12     HITS             RO      0         Snapshot of the hits counter
0x13     HOLD_CYCLES      RO      0         Snapshot of the hold cycles counter
0x14     NODE_FILLS       RO      0         Snapshot of the node fills counter
0x15     RAY_LOADS        RO      0         Snapshot of the ray loads counter
0x20     READBACK_SELECT  RW      0         Bits 9:0 slot, bits 18:16 slice, bit 24 memory
                                            (0 node, 1 ray). Other bits read 0.
0x21     READBACK_START   W       none      A write with bit 0 set starts a read-back while
                                            busy is 0, and is ignored while busy is 1. Reads
                                            return 0.
0x22     READBACK_STATUS  RO      0         Bit 0 busy, bit 1 done. Bits 31:2 read 0.
0x24     READBACK_DATA0   RO      0         Slice bits 31:0 of the last completed read-back
0x25     READBACK_DATA1   RO      0         Slice bits 63:32
0x26     READBACK_DATA2   RO      0         Slice bits 95:64
0x27     READBACK_DATA3   RO      0         Slice bits 127:96
=======  ===============  ======  ========  ===================================================

Addresses not listed read 0. Writes to them and to the read-only registers are
ignored, and the packet is still returned with done set.

6. Enables
==========

Each enable output is the CONTROL or TILE_ENABLE bit passed through a
two-flop synchronizer clocked by core_clk, with no further register. A write
reaches the outputs at the second core_clk edge after the ring_clk edge that
accepted it, which is at most two core cycles later. The bits of one write cross
independently, and a request in flight at that moment can see either value.

7. Event Counters
=================

The six counters are 32 bits wide, run in the core domain and wrap. In every
core cycle with ``count_enable`` high they add the increments below. A cycle
with ``count_enable`` low adds nothing.

=============  =====================
Counter        Increment per cycle
=============  =====================
REQUESTS       ``event_request``
RESULTS        ``event_result``
HITS           ``event_hits``
HOLD_CYCLES    ``event_hold``
NODE_FILLS     ``event_node_fill``
RAY_LOADS      ``event_ray_load``
=============  =====================

A counter adds an accepted request, ray load or last fill beat at the second
core_clk edge after the transfer, a taken result and its hits at the edge
after the result is taken, and each edge at which a result is refused three
edges after that edge. ``count_enable`` acts at the edge at which the counter
adds, so a snapshot taken while transfers are in flight can lag them by those
edges, and at rest every counter is exact.

NODE_FILLS counts every last beat accepted at the node fill port, including
a last beat that writes nothing because no beat 0 was staged after a core
reset. The counters are read only through the snapshot registers.

8. Clock-Domain Handshakes
==========================

Two four-phase handshakes cross between the domains, the counter snapshot and
the memory read-back. Each has its own request, flush, acknowledge and
blocked signals, and both use ``core_reset`` as seen in the ring domain.

8.1 Counter Snapshot
--------------------

Software writes SNAPSHOT and then reads the six snapshot registers. The
SNAPSHOT packet leaves the block only after the copy has been taken, and no
packet is accepted behind it until then, so every read that follows it on the
ring sees the new copy. The six values always come from one core cycle, which
lies after the cycle in which the SNAPSHOT write was accepted.

The copy crosses the clock domains as follows.

1. The ring side raises its request.
2. The core side sees the synchronized request, copies the counters into a
   held register and raises its acknowledge in the same cycle.
3. The ring side sees the synchronized acknowledge, loads the snapshot
   registers from the held copy, releases the SNAPSHOT packet and drops its
   request.
4. The core side sees the request low and drops its acknowledge. The ring
   side starts no new request until it sees the acknowledge low.

The held copy changes only at step 2, so it is stable whenever the ring side
samples it. At the functional frequencies the copy is taken at the fourth
ring_clk edge after the edge that accepted the SNAPSHOT write, and the packet
can leave one cycle later. A second SNAPSHOT that follows at once waits for
step 4 of the first.

Two more signals keep the handshake consistent across a reset of either
domain. They are listed in the following table with the request and the
acknowledge.

==============  ===========  ================================================================
Signal          Direction    Meaning
==============  ===========  ================================================================
request         ring > core  A copy is wanted
flush           ring > core  The ring side has been reset. The core side must forget any
                             request it has seen.
acknowledge     core > ring  The held copy answers the current request
blocked         core > ring  The core side has been reset or flushed and answers no request
                             until it has seen the request low
core_reset      core > ring  The core domain is in reset
==============  ===========  ================================================================

Every one of these signals is a register output in its own domain and enters
the other domain through a two-flop synchronizer.

8.2 Memory Read-Back
--------------------

Software writes READBACK_SELECT, writes READBACK_START with bit 0 set, polls
READBACK_STATUS until done is 1 and then reads READBACK_DATA0 to
READBACK_DATA3. The START packet is returned at once, unlike a SNAPSHOT
packet. The slices of the node and ray words are given in :doc:`interface`,
sections 3.1 and 3.2.

A start is taken at the ring_clk edge that accepts the START packet, if busy
is 0 before that edge. At that edge READBACK_SELECT is copied into the select
copy, busy is set and done is cleared. A start while busy is 1 is ignored,
and so is a write of START with bit 0 clear. A write of READBACK_SELECT while
busy is 1 changes only the register, and the read in progress keeps its
copy.

The read then crosses the domains as follows.

1. The ring side raises its request at the first ring_clk edge after the
   start at which the synchronized acknowledge and blocked are low and no
   flush is in progress.
2. The core side sees the synchronized request while it is idle, and the
   read joins the access order at the join edge. It is carried out in its
   turn, the selected slice is loaded into the read-back register, and the
   acknowledge rises at that edge. The timing and the order in the core
   domain are given in :doc:`interface`, section 7.3.
3. The ring side sees the synchronized acknowledge while its request is high,
   loads READBACK_DATA0 to READBACK_DATA3 from the read-back register, clears
   busy, sets done and drops its request, all at one edge.
4. The core side sees the request low and drops its acknowledge. The ring
   side starts no new request until it sees the acknowledge low.

The read-back register changes only at step 2, so it is stable whenever the
ring side samples it. The core side is idle while it is not in reset, not
blocked, its acknowledge is low and no read-back is in flight, which is from
the join edge until the slice is loaded. It therefore takes one read-back into
the order at a time, and joins each request exactly once, because it leaves
the acknowledge and blocked states only at an edge at which it sees the
request low.

The flush and blocked signals of the read-back follow the rules of the
snapshot in section 8.1, with three differences. First, while the core
domain is in reset a read-back does not complete. Second, a core reset raises
blocked only while the core side sees the request high, and blocked then
stays high until it sees the request low. The ring side withdraws its request
when it sees blocked and raises it again, with the same select copy, once
blocked is low, so the read is made after the reset ends and busy stays 1
until then. A request that reaches the core side only after the reset is
simply joined, because a blocked pulse over a low request could reach the
ring after it had raised that request and make it withdraw a read already in
the order. Third, a read-back in flight when the core side sees the flush is
still carried out and its slice is loaded, but the acknowledge does not rise
for it, and blocked stays high until that slice is loaded. The ring side
therefore raises no new request while the old read can still load the
read-back register.

The ring side loads the data registers only while busy, with its request
high and after it has seen the acknowledge low since raising that request,
and the core side joins a read only for a request that it sees rise after it
has been unblocked or has dropped its acknowledge. Neither side therefore
takes an acknowledge left from a read before a ring reset. A read whose
acknowledge rose just before a core reset can still be taken by the ring, and
it then completes with the slice that it loaded (:doc:`interface`, section
8.2).

9. Resets
=========

Both resets act synchronously, and both clocks must run while a reset is
asserted. ``ring_rst_n`` passes through a two-flop synchronizer on ring_clk,
so the ring domain enters reset at the second or third ring_clk edge after the
pin falls and leaves it likewise after the pin rises. ``core_reset`` is
already synchronous to core_clk. Inside the node it is also synchronized to
ring_clk, two edges late.

9.1 Ring Reset Alone
--------------------

A ring reset affects the node as given in the table below, while the core
domain goes on working.

=========================  ===================================================================
Item                       Effect
=========================  ===================================================================
``ring_in_ready``          Low while the synchronized reset is asserted, so the west neighbour
                           is held and loses nothing.
``ring_out_valid``         Low while the synchronized reset is asserted. A packet that was
                           offered and not taken is withdrawn.
Packets in the stage       Discarded, at most two. They include any packet accepted in the
                           two cycles between the pin falling and the synchronized reset.
CONTROL, TILE_ENABLE       Return to 0x3 and 0xFF.
Snapshot registers         Return to 0.
Waiting SNAPSHOT           Discarded with its packet.
Enable outputs             Become 1 at the second core_clk edge after the first ring_clk edge
                           in reset, and stay 1 until a new write.
Counters                   Keep counting. They are not cleared.
Snapshot handshake         The ring side asserts flush and drops request. The core side drops
                           acknowledge and reports blocked. The ring side then clears flush,
                           and both sides are idle once the core side has seen request and
                           flush low.
Read-back registers        READBACK_SELECT, READBACK_STATUS and READBACK_DATA0 to
                           READBACK_DATA3 return to 0. The select copy has no reset and
                           keeps its value, because the core can still join on it in the
                           core edges before it sees the request low.
Read-back handshake        As the snapshot handshake. A read-back that has joined the access
                           order is carried out and its slice loaded, but the ring does not
                           take it. An acknowledge that had risen for it falls when the core
                           side sees the flush, and one that had not does not rise. Blocked
                           stays high until that slice is loaded, so the core side joins no
                           new read-back before then.
=========================  ===================================================================

9.2 Core Reset Alone
--------------------

A core reset affects the node as given in the table below, while the ring goes
on forwarding and answering packets.

=========================  ===================================================================
Item                       Effect
=========================  ===================================================================
Counters                   Cleared at every core_clk edge with ``core_reset`` high.
Enable outputs             Unchanged. They keep following CONTROL and TILE_ENABLE, because the
                           synchronizers are not reset.
Held copy                  Unchanged, so a copy being sampled by the ring side stays stable.
Snapshot handshake         The core side drops acknowledge and reports blocked until it sees
                           request low. The ring side withdraws a pending request when it sees
                           blocked and repeats it once blocked is low.
SNAPSHOT while in reset    Completes with zeros in all six snapshot registers, without a
                           handshake. This applies when ``core_reset`` is high at the ring_clk
                           edge before the one that accepts the SNAPSHOT write, or at any later
                           edge up to two edges before the copy. Such a packet can leave two
                           ring cycles after it is accepted.
SNAPSHOT across the reset  Reads either the copy taken before the reset, zeros, or a copy
                           taken after the reset ends. The six values always belong together.
Read-back handshake        The core side drops acknowledge, discards a read that has joined
                           the access order and, if it sees the request high during the
                           reset, reports blocked until it sees request low. The ring side
                           withdraws its request when it sees blocked and raises it again
                           once blocked is low, with the same select copy. A request that
                           reaches the core side after the reset is joined once. Busy stays
                           1 until the read completes. A read whose
                           acknowledge rose by the core edge at which ``core_reset``
                           asserts either completes with its slice or is made again, and
                           every other read that completes was joined after the reset.
Read-back register         Unchanged. It is not reset.
Read-back registers        Unchanged in the ring domain.
=========================  ===================================================================

9.3 First Access After a Reset
------------------------------

In the first ring cycle after the synchronized ring reset is released,
``ring_in_ready`` is high and an offered packet is accepted at that cycle's
closing edge. A read returns 0x3 from CONTROL, 0xFF from TILE_ENABLE and 0
from the snapshot registers. A write to CONTROL or TILE_ENABLE takes effect at
once. A SNAPSHOT write is accepted, and its copy waits until the flush has
completed and then runs the normal handshake. It reads the counters, which the
ring reset did not clear. A READBACK_START in that cycle is taken and sets
busy, and its request is raised once the flush has completed and the core
side is no longer blocked.

The event inputs in the first core cycle after ``core_reset`` falls are
counted. A SNAPSHOT write accepted within two ring cycles after
``core_reset`` falls can still complete with zeros. A later one waits until
the core side is no longer blocked, which takes at most one core cycle and
three ring cycles when no request is outstanding, and then reads the
counters. A read-back that was busy across the core reset is raised again
once blocked is low and joins the access order at the first core edge at
which the core side sees it, which may be the first core cycle after the
reset ends.

9.4 Power-Up
------------

Both resets are asserted together. ``ring_rst_n`` must be held low for at
least four ring cycles, and ``core_reset`` must stay high until two core_clk
edges after that. The enable
outputs are then 1 and both handshakes are idle when ``core_reset`` falls. The
synchronizers have no reset, so the enable outputs are unknown until the ring
domain has been reset.

10. Clock Gating
================

Every register group is clocked through an ICGx1 cell behind the
``clock_gate`` wrapper. The enable of a group includes its synchronous reset,
so a gated group still takes the reset, and ``scan_en`` opens every gate. The
synchronizers are clocked directly. The table below lists the groups.

========================  ===========  =====  ===========================================
Group                     Domain       Flops  Enable
========================  ===========  =====  ===========================================
Stage occupancy           ring         5      Reset, accept, deliver or copy done
Main entry                ring         48     Reset or load
Skid entry                ring         48     Accept while the main entry stays full
CONTROL                   ring         2      Reset or write
TILE_ENABLE               ring         8      Reset or write
Snapshot registers        ring         192    Reset or copy
Handshake state           ring         3      Reset or state change
Counters (one gate each)  core         6x32   Reset, or count enabled with a nonzero
                                              increment
Handshake                 core         2      Reset or change
Held copy                 core         192    Copy
READBACK_SELECT           ring         14     Reset or write
Read-back select copy     ring         14     Start (no reset)
Read-back status          ring         2      Reset, start or data loaded
Read-back data            ring         128    Reset or data loaded
Read-back requester       ring         3      Reset or state change
Read-back responder       core         3      Reset or change
========================  ===========  =====  ===========================================

The 128-bit read-back register stands outside the node, beside the memory
column, and is gated by ``readback_load``.

11. Testbench
=============

``tests/ring/run.sh`` compiles ``tests/ring/ring_check.sv`` with the RTL and
the kit's ICGx1 cell model under Icarus Verilog and runs twelve seeds, two at
a time. Seed 1 uses the functional clocks (4.0 ns and 0.943 ns). The others
draw a ring_clk period from 3 to 6 ns and a core_clk period from four ratio
classes, which range from a core clock several times faster than ring_clk to
one four times slower. The
script prints ``N passed, N failed`` over all scenarios and seeds.

Each seed runs the scenarios below. A scenario passes when none of its checks
failed.

========================================  ===================================================
Scenario                                  Stimulus
========================================  ===================================================
Power-up reset and first access           Both resets, a packet offered through the ring
                                          reset, enables checked after the core reset
Register sweep                            Read, write and read again of all 128 addresses
Random traffic                            1200 packets for this and other blocks, random
                                          ``ring_out_ready``, counters running
Ring reset in traffic                     Four ring resets, one just after a SNAPSHOT, each
                                          with an access in the first cycle after it
Ring reset during snapshot request        24 ring resets while the request is crossing,
                                          with a SNAPSHOT in the first cycle after each
Core reset in traffic                     Four core resets of 1 to 40 cycles, two just after
                                          a SNAPSHOT, every event high in the first cycle
Core reset during snapshot handshake      24 core resets of one or two cycles as the core
                                          acknowledges or as the request falls
Snapshot during core reset                SNAPSHOT with the core held in reset, then after
                                          its release
Idle after traffic                        Both handshake sides idle, nothing outstanding
========================================  ===================================================

The bench holds a model of the registers and the counters. It compares every
packet that leaves with the model, checks that no handshake happens on either
ring port during a ring reset, that the stage never holds more than two packets
at a reset, that an offered packet stays until taken, that the enables follow
the registers within two core_clk edges, and that each copy matches the model
counters of one core cycle after the SNAPSHOT write, was made after the current
request rose and was held for a ring cycle before the ring side sampled it.
Counter wrap-around and scan shift are not exercised.

11.1 Read-Back Cases
--------------------

The read-back is checked on two benches. The ring bench above models the core
side at the node's read-back ports, with a join-to-load delay drawn from 1 to
40 core cycles, and runs the handshake and reset cases. The block's testbench
(:doc:`interface`, section 9) runs every case with the macros and the access
order, and checks each slice against its model of the memories and each
request result against the model. Both benches check that every read-back
completes with the slice of the select of its own start, read after the last
ring reset. It is read after the last core reset as well, unless its
acknowledge rose by the edge at which that reset asserted, in which case
either the slice read before the reset or one read after it is accepted. Both
benches also assert that the select copy never changes at a core edge at
which the synchronized request is high, and that each start gives exactly one
join. The ring bench applies that assertion only with a ring_clk period
longer than three core_clk periods (:doc:`interface`, section 7.3).

========================================  ===================================================
Case                                      Stimulus and check
========================================  ===================================================
Every macro                               Reads of all five slices of nodes in both banks
                                          and both slices of rays, so that A0, B0, C0, A1,
                                          B1, C1 and R are each read, after fills and ray
                                          loads with distinct data
Read-back meeting a fill                  Beat 1 of a fill of the selected slot at every
                                          offset of -3 to +12 core edges from the join edge,
                                          old or new node as in :doc:`interface`,
                                          section 7.2
Read-back meeting a ray load              The same with a ray load of the selected slot
Read-back meeting requests                Requests to the same bank and to the other bank at
                                          the join edge and around it, each request's result
                                          and latency against the model
Saturating request stream                 Read-backs of every memory while ``request_valid``
                                          is high in every cycle, fills and ray loads mixed
                                          in, results and order unchanged
Read-back during a hold                   ``result_ready`` low across the join and the read
Slots beyond the memory                   Slices 5 to 7 of a node, 2 to 7 of a ray and, with
                                          ``NODE_ENTRIES`` = 768, node slots of 768 or more
                                          complete with zeros
Start while busy                          A second START in every ring cycle of a read-back,
                                          then a write of READBACK_SELECT while busy. The
                                          read completes with the first select, and the
                                          second START has no effect.
Core reset in mid-read                    24 core resets alone, placed in each of the four
                                          phases of the handshake (request rising, read
                                          waiting in the order, acknowledge high, request
                                          falling) and at 0 to 2 core edges after the
                                          acknowledge rises and after it falls, with an
                                          access on every core port and a START in the
                                          first cycle after each reset
Ring reset in mid-read                    24 ring resets alone, placed in each of the four
                                          phases, with a ring access and a START in the first
                                          cycle after each reset
Ring reset under a hold                   A ring reset after the join while ``result_ready``
                                          is low for 30 to 400 core cycles, the release swept
                                          over the three core edges after the ring reset,
                                          then a START with a different select in the first
                                          ring cycle after the reset. The data is that of the
                                          second select. The ring bench does the same with a
                                          join-to-load delay longer than the flush round trip.
========================================  ===================================================
