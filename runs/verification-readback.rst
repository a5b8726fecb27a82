..
   ============================================================================
   verification-readback.rst : bench cases of the read-back and capture
   ============================================================================

=====================================================
Verification of the Memory Read-Back and Capture Path
=====================================================

1. Testbench
============

The block's testbench ``tb/bullhead_rtu_tb.sv`` drives every port of
``bullhead_rtu``. It is written from Interface and Registers and does not
look inside the design. The read-back is reached only through ring packets
on ``ring_in`` and ``ring_out``, with the same ring tasks that the register
run uses. The runs are listed below, and each ends with ``BENCH PASS`` only
when no check failed.

==================  ============================================================
Run                 Cases added for the read-back and the capture registers
==================  ============================================================
``readback``        Every read-back case of Registers, section 11.1, the read-back
                    rows of Interface, section 7.2, and the read-back rows of
                    Interface, section 9
``collisions``      Access order model and readies over the whole directed part,
                    a fill beside a waiting request of the other bank, fill beat 1,
                    ray load and request at the edge at which the readies fall
``workload``        Uncontended latency of 22 against the bound of 29, one request
                    per cycle
``registers``       Read-back registers through the ring port
``random``          Read-backs of random selects from an agent beside the random
                    ring traffic
all runs            Read-back register model, so that random ring traffic may
                    read every register and write ``READBACK_SELECT``
==================  ============================================================

2. Models in the Testbench
==========================

2.1 Memory Contents
-------------------

Every ray load and every node write is recorded with the edge that accepted
it and the word that it carries. A node word is the staged beat 0 joined to
beat 1, so a fill whose two beats come from different nodes is modelled as
written. A beat 1 with no beat 0 staged writes nothing. The slice that a
read-back joined at edge J must return is the word of the last write of its
slot accepted at J or before, as Interface, section 7.1 states.

The bench's macro models keep their words through a core reset. Interface,
section 8.2 leaves the contents unspecified after a core reset, so the bench
relies on its own models here. A slot that was written within four edges of
the reset is marked unknown, and any slice is then accepted for it.

2.2 Read-Back Registers
-----------------------

Packets for addresses 0x20 to 0x27 are judged in acceptance order when they
leave the block. ``READBACK_SELECT`` keeps bits 24, 18 to 16 and 9 to 0. A
START with bit 0 set is taken only while the model is idle, and it opens a
read with the select copy. While a read is open, ``READBACK_STATUS`` may read
busy (0x1) or done (0x2). The first done, or a data word that only the new
slice can give, closes the read. The four data words must then be the slice
at one join edge J in the window given below, and they must agree with each
other.

===========================  ===============================================================
Bound                        Value
===========================  ===============================================================
Earliest join edge           The core edge after the first core edge at or after the ring
                             edge that accepted the START (the two-flop synchronizer, with
                             one edge of slack)
Latest join edge             Two core edges before the ring edge that accepted the packet
                             that showed done
Join around a core reset     Not allowed from the edge after the reset pin falls to two
                             edges after the synchronized reset ends, because a read
                             acknowledged after edge A is never taken
===========================  ===============================================================

A ring reset returns the model to its reset values and closes an open read
unfinished.

2.3 Access Order
----------------

The bench keeps a log of the accesses of a segment that begins and ends
with the core idle. Each access is carried out at the edge after its
acceptance, or one edge after the last access ahead of it that shares one of
its macros, where a request uses the ray store and its node bank. A
read-back joins behind the writes and ahead of the requests accepted at its
join edge. Every request's read edge is its result edge less 21, so the
model is compared with every request of the segment. A segment in which a
result was refused or a core reset acted is not judged, and this is
reported.

The join edge of a read-back is not visible at the ports. It is found from
the request latencies: every edge of the window is tried in turn, and the
edges at which the model gives every request's read edge are kept. Of those,
the edges at which the model also gives every ready (below) are preferred.
The returned slice must be the word at one of them. A read-back that meets no
request is judged by the window alone. The wait of every request is at most
2 cycles in a segment without a read-back and at most 3 with one.

The readies of every edge of a segment are checked against Interface,
section 2.2 with the carried-out edges that the model gives. A ready that
was high at edge L counts an assumed transfer at L in place of a real one.
``node_fill_ready`` must be high at L + 1 unless a node write accepted before
L is carried out after L + 1, or an assumed fill write at L, counted when a
beat 0 is staged after L, would wait for a node access of either bank ahead
of it. ``ray_load_ready`` follows the same rule for the ray store, without
the staging condition. ``request_ready`` must be low at L + 1 exactly when
two requests accepted before L are not read by L, or one is and the ready
was high at L. Edges up to three after a core reset are not judged.

Each START takes one join in a segment. A read joined before a core reset
and made again after it has its first join before the segment and is judged
as pre-segment. Two joins of one START after a core reset take two turns,
which no single join edge fits, so the bench fails on them, as Registers,
section 9.2 requires a request that reaches the core after the reset to be
joined once.

3. Cases
========

3.1 Read-Back
-------------

The read-back cases are listed below with their checks.

=================================  ======================================================================
Case                               Stimulus and check
=================================  ======================================================================
Every macro                        Nodes 100, 255, 300 and 511 and rays 0 and 255 written with distinct
                                   words, all five node slices and both ray slices read (A0, B0, C0, A1,
                                   B1, C1 and R), each against the written word. Slices 5 and 7 of a
                                   node and 2 and 7 of a ray read zero. Slot bits beyond the memory are
                                   ignored.
Meeting a fill                     Up to 36 trials, beat 1 of a fill of the selected slot aimed at an
                                   offset of -3 to +12 edges from the join edge, with requests to the
                                   same bank in 60% of cycles. The distance from the START's edge to
                                   the join edge, taken from the last pinned trial, aims the next trial
                                   at an offset not yet reached. The slice must be the word at the join
                                   edge found from the latencies, and every offset must be reached.
Meeting a ray load                 As above with a ray load and requests to every bank.
Meeting requests                   Covered by the two cases above and the saturating stream, where every
                                   request's read edge is checked against the order model.
Ray loads and requests in pairs    W0 with R0 and W1 with R1 at consecutive edges while a read-back of
                                   the ray store joins nearby. With the join pinned at the edge of W1,
                                   R1 must have a latency of 25.
Saturating request stream          Ten node slices of both banks and two ray slices read with a request
                                   offered in every cycle and random fills and ray loads. Every result,
                                   every read edge and every slice is checked.
Read-back during a hold            Eight read-backs with a result refused for 12 to 40 cycles around the
                                   join. The slice must be the written word.
Start while busy                   With the pipeline held, a START, ten more STARTs, a select write and
                                   a START with bit 0 clear. The read must complete with the first
                                   select, ten STARTs must be ignored, and the next START must use the
                                   new select. Two STARTs right after a START without a hold.
Core reset in mid-read             24 core resets of 1, 3 or 12 cycles placed from 3 to 45 core cycles
                                   after the START is queued, in steps of one or two, four of them
                                   while a hold keeps the read waiting. A fill beat, a ray load and a request are offered in the
                                   first cycle after each reset, the fill or load writing a new word to
                                   the selected slot, and a START follows on the ring. The repeated read
                                   must return the word at its join edge, so a slice from before the
                                   reset fails. At least 12 of the 24 joins must be pinned after the
                                   first write.
Ring reset in mid-read             24 ring resets of 1 or 3 ring cycles placed 1 to 12 ring cycles after
                                   the START is queued, with requests in every cycle and six of them
                                   during a hold. The first packet after each reset is a START, which
                                   must read node 0 slice 0 because the select returns to zero.
Ring reset under a hold            12 trials, the pipeline held from 1 to 6 edges after the START's edge,
                                   a ring reset 8 edges later, and the hold released 0 to 3 core edges
                                   after the first ring edge in reset, or 40 to 400 edges later. The
                                   START after the reset must return node 0 slice 0.
Read-back registers                ``READBACK_SELECT`` written with all ones reads 0x010703FF, writes to
                                   the read-only registers are ignored, and a node and a ray slice are
                                   read through the ring.
=================================  ======================================================================

3.2 Capture Registers
---------------------

The ``collisions`` run refuses a result at edge n for 1 to 6 cycles and
offers a fill beat 1, a ray load, a request, or all three, for edge n + 1.
The transfers must be accepted there. The three readies must be low at
edges n + 2 to m + 1 and high at m + 2, where m takes the result. After the
release, requests to the slot of the fill and for the ray of the load are
checked against the model, so a lost beat fails. With all three at one edge
the request must see both new words.

3.3 Targets
-----------

The ``workload`` run fails when the uncontended latency is not 22 or exceeds
the bound of 29, or when an offered request is not accepted in the
uncontended phase. The ray-load and fill bursts of the ``collisions`` run
fail below 500 requests per 1000 cycles.

4. Standalone Ring Check
========================

``tests/ring/ring_check.sv`` models the core side of the read-back at the
ports of ``register_ring``. Every join is numbered, and the slice loaded for
join k holds k, the select seen at the join and 64 random bits, loaded 1 to
40 core cycles after the join. A core reset discards a read that waits for
its load. Every data word that the ring returns must come from a join made
after the start with the start's select and not discarded, and no join may
come while another waits for its load or while the core domain is in reset.

=================================  ======================================================================
Scenario                           Stimulus
=================================  ======================================================================
Read-back                          16 read-backs of random selects
Read-back start while busy         Ten STARTs and a select write while the load is held
Core reset in mid-read             25 core resets of 1 or 2 cycles, five each with the request rising,
                                   the read waiting for its load, 0 to 2 edges after the acknowledge
                                   rises, the request falling, and 0 to 2 edges after the acknowledge
                                   falls, with 10% of cycles held
Ring reset in mid-read             24 ring resets, six in each phase, a START first after each
Ring reset under a held load       12 ring resets while a joined read waits for its load, released 0 to
                                   3 core edges after the core sees the flush, a START first after each
=================================  ======================================================================

Besides the data, the ring check asserts that no join comes at an edge with
``readback_advance`` low, and, when ring_clk is slower than three core
cycles, that the select copy does not change while the synchronized request
is high and that a start without a core reset gives exactly one join.
Random traffic writes no START, so that the model always knows which read
is open; the main testbench's random runs send read-backs from an agent that
starts the next one only after the model has seen the last one complete.

5. Results
==========

The block's testbench was run by the sign-off command on the RTL of commit
ed2f3e1 with the bench of this change (``--only design,bench``). All 12 runs
end with ``BENCH PASS``, and together they take about 13 s. The figures that bear on these cases are listed
below.

================================================  ==================
Figure                                            Value
================================================  ==================
Uncontended latency (``latency_cycles``)          22 cycles
Uncontended rate (``tests_per_kcycle``)           1000
Ray-load burst rate                               501
Worst request wait, read-back run                 3 cycles
Worst request wait, ``collisions`` run            2 cycles
Read-backs completed in the ``readback`` run      168
Segments of the access order judged               72 (4,796 requests)
Requests judged by the order model, collisions    844
Edges whose readies were judged, collisions       1,668
Repeated reads pinned after the first write       16 of 24
================================================  ==================

The case of Interface, section 9 with a core reset of one cycle at the hold
was added to the ``core_reset`` run afterwards. A stream of one request per
cycle keeps a result offered at every edge, and ``result_ready`` is lowered
so that the first refusal, and with it the first-level hold, falls at edge A,
A - 1 or A - 3. A request, a ray load and beat 1 of a fill are accepted at the
edge after that refusal, which is A + 1 when the hold starts at A. The
``core_rst_n`` pulse is 0.6, 1.0 or 1.4 periods of core_clk long and starts at
eight phases, an odd number of sixteenths of the period after a rising edge.
The synchronizer samples cleanly in simulation, so a pulse that spans k rising
edges gives D = A + k, and one that spans none leaves the core running. The
72 trials are divided as shown below.

==============================  ======  =====================================
Synchronized reset              Trials  Of them with the hold starting at A
==============================  ======  =====================================
None (pulse between two edges)  9       3
One cycle (D = A + 1)           54      18
Two cycles (D = A + 2)          9       3
==============================  ======  =====================================

In every trial the result must be offered at the edge of the first refusal,
and the three transfers must be accepted at the next edge. After a reset the
readies must be low at edges A + 2 to D + 2 and high at D + 3, and the number
of results taken after edge A must equal the number of requests accepted
after edge D. Two requests then read the node of the fill with a ray whose
result depends on it, and the ray of the load with a node whose result
depends on it. After a reset both must see the old words, because the
transfers kept in the capture registers are discarded (Interface, sections
2.4 and 8.2). When the pulse was not sampled they must see the new words.
No pair of the vector files gives four different results for the four mixes
of old and new words, so the node and the ray are probed separately.

The block's testbench was run again by the sign-off command on the RTL of
commit ed2f3e1, which is unchanged at 35e4a37 (``--only design,bench``).
All 12 runs end with ``BENCH PASS`` and together take 12.6 s of simulation.
The ``core_reset`` run now takes 7,111 cycles and 1.0 s, and every trial of
the new case passes, so the RTL meets Interface, sections 2.4 and 8.2 in all
of them. Coverage, mutants and the gate-level runs were not repeated with the
new case, so the scores below are those of the earlier bench.

The standalone ring check passes 168 of 168 scenario runs over its 12 seeds.

Coverage and mutants were scored by the same command (``--only
design,bench,coverage,mutants``). The results are listed below.

================================  ==========================================
Item                              Result
================================  ==========================================
Lines                             99.8% (814 of 816)
Branches                          99.4% (341 of 343)
Mutants over all modules          29 of 30 caught (bar 26)
Mutants in control logic          19 of 20 caught (bar 14)
================================  ==========================================

The uncovered points are the default arm of the read-back requester's state
decoder, which no input reaches, as in the snapshot requester, and the
then-arm of ``second_node_next`` in the arbiter (line 279). Of the mutants
that the first scoring left, the inverted read-back bank test in the
arbiter's captured fill turn is caught since the saturating stream carries
more fills and ray read-backs. Two survive. The transform input register's
valid stuck at 1 lets bubbles through the transform, but the sorter takes
validity from the slot delay line, so no result changes. The bank test
stuck at 1 in the first term of ``waiting_fill_turn_next`` changes only the
fill ready, and only for a waiting fill whose next request is of the other
bank. Because the fill ready counts an assumed write at every edge, a fill is
accepted only when every node access ahead at the edge before has been
carried out, so at most the request accepted at that edge stands ahead of
it, and no such state was reached.

Each new check was seen to fail once on a bad input. With one bit of the
expected slice inverted, the ``registers`` and ``readback`` runs fail at the
first read-back (``READBACK_DATA0 reads 76f42dba, which no join edge from
1412 to 1434 gives for node 260 slice 4``). With one bit of the join value
inverted in the ring check, its read-back scenario fails
(``READBACK_DATA0 cdf7229b comes from no join after the start``). With one
result more expected after the one-cycle core reset at the hold, the
``core_reset`` run fails at the first trial whose pulse is sampled, where 10
results were expected (``9 results after edge A, for 9 requests accepted
after edge D``). On an
earlier state of the RTL, before the responder change of commit ed2f3e1, the
order model failed two core-reset trials, in which one START was joined
twice after a core reset.

6. Limits
=========

The join edge is found, not observed. A read-back that no request meets is
judged only within its window, and the phase of the handshake hit by a
reset in the block's testbench is placed by a sweep of delays, not observed.
Offsets -3, -2 and +2 between a write and the join edge are reached only
with the join edge predicted from the pinned trials, because the port
readies and the request queue leave two join edges that fit there. The
contents after a core reset are taken from the bench's macro models.

The one-cycle core reset is swept over the phases of core_clk only in
simulation, where the synchronizer is never metastable, so a pulse that a
real synchronizer stretches by one cycle or misses is not run. The words
read after that reset are those of the bench's macro models (section 2.1).
Node slots of 768 or more
need ``NODE_ENTRIES`` = 768 and are not run.
