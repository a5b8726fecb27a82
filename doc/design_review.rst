..
   ============================================================================
   design_review.rst : findings of the plan review and their cover
   ============================================================================

==========================
BULLHEAD-RTU Design Review
==========================

1. Scope
========

The plan of the block was reviewed before any design work. The reviewers had
no part in the plan and were given only the requirements and the plan. Each
looked for one kind of fault (ordinary operation, limits with errors and mode
changes, and budgets), worked concrete cases through the plan step by step,
recomputed its budgets and reported only faults that a failing case shows.
The plan was then fixed, and the fixes are part of :doc:`specification`.
Later work that changes the architecture gets the same review.

Bench runs are named by their plusarg (``+test=...``). The model's property
test is ``model/test_model.py``, and the runs of the flow are recorded in
``runs/``.

2. Findings
===========

The ten findings are listed below with their failing case, severity, fix and
cover.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At peak rate, the macros capture request P's address at the last edge
       before the holds. At the first held edge they clock again and read the
       next address, so after the release P is tested against the wrong node
       and ray.
     - high
     - The macros are a held stage behind the hold clock gate, and all three
       input readies fall with the holds, so no write reaches a held macro.
     - ``test=backpressure`` at peak rate with ``result_ready`` low for 1 to
       6 cycles at every phase and writes across each stall, on RTL and the
       netlist
   * - R2
     - Ray origin (5, 5, 10), direction (0, 0, -1), node origin 0, exponents
       0, child 0 with x and y offsets 2 to 8 and z offsets 0 to 1. The exact
       result is a hit at entry 9, but a scale of +inf with an offset of -inf
       gives NaN planes and a miss.
     - high
     - An infinite reciprocal direction sets the axis flag. The transform then
       sends plane positions relative to the ray origin, and the tile maps
       each plane distance to the infinity of its sign (NaN for a plane
       through the origin).
     - ``model/test_model.py`` (this case, zero and -0 directions in about
       10% of draws), ``test=floating_point`` (one hit, child 0, entry 9.0)
   * - R3
     - Node x origin -1024, exponent 3, child lower offset 125 (box edge at
       -24), ray x origin -24 - 2^-6 + 2^-16, reciprocal direction 1, tmax
       0.01561. The exact entry is 2^-6 - 2^-16 and the box is hit, but a
       round-to-nearest difference moves the entry to 2^-6 and the box is
       missed. On random data about one test in 500 had a bound on the wrong
       side.
     - high
     - The FP32 difference is formed rounded down and rounded up, and each
       offset is rounded outward from a product that bounds the exact one.
     - ``model/test_model.py`` (this case and two more as fixed cases, draws
       biased toward large origin differences), ``test=floating_point``
   * - R4
     - A 256x256 at 6 mW draws 2.15 W/mm2 and the bank 0 row about 2.2 W/mm2.
       Scaled from 2.7% at 1.6 W/mm2 with one feed point per bump, the memory
       column reads about 3.7%, over the top's share and the 3% total.
     - high
     - The limit is split 0.75% tile and 2.25% top. Each bump is modelled as
       a 16 um pad with feed points on the M9 straps under it, and M8 and M9
       are denser over the memory column.
     - the top's first static IR run in ``runs/`` (``ir_drop_pct`` and the
       worst location)
   * - R5
     - A stage has about 740 ps of logic at SS after clock to output, setup,
       uncertainty and derate. An FP32 difference with rounding is 28 to 36
       gate levels, 1.0 to 1.3 ns in RVT, so it cannot fit one stage.
     - medium
     - Four transform stages (the difference over two, the product trees,
       the final add with outward rounding). Latency becomes 22 cycles
       against 29.
     - the first top synthesis in ``runs/`` (slack of each transform stage
       at SS with the SLVT cap) and ``signoff run --early`` on that netlist
   * - R6
     - The flops that the plan names come to about 9,000 and the logic to
       28,000 to 38,000 cells before repair, against the top's estimate of
       20,000.
     - medium
     - Only the 512 used node bits are registered, the SRAMs are clocked
       about 50 ps early instead of padding about 1,600 macro inputs for
       hold, and the top is carried at about 30,000 cells until the first
       synthesis counts it.
     - the first top synthesis and placement in ``runs/`` (cells and flops
       by module, hold buffers at macro inputs after repair)
   * - R7
     - An idle block with ``result_ready`` low and a receiver that raises
       ready only after valid. The hold rises, the first request freezes at
       stage 1, ``result_valid`` never rises and nothing moves.
     - medium
     - The first-level hold register takes ``result_valid`` AND NOT
       ``result_ready``.
     - ``test=backpressure`` with a receiver that raises ready one cycle
       after valid, which must not reach the watchdog
   * - R8
     - Request A and ray load L are accepted at edge 0 and a fill F's beat 1
       at edge 1. With writes first, L and F reach the macros before A reads,
       and A sees F's node although it was accepted before F. A burst of 256
       ray loads stops requests for 256 cycles, and a request that must wait
       has no register to wait in while ``request_ready`` stays high.
     - medium
     - Reads and writes reach each macro in acceptance order, writes first
       at the same edge. A displaced write waits in its port register with
       its ready low, and the request queue has two entries.
     - ``test=collisions`` (this sequence, a 256-ray load during peak
       requests measuring ``tests_per_kcycle``, no request lost on a
       collision)
   * - R9
     - ``core_rst_n`` falls just before edge n with ``request_valid`` high.
       Transfers are handshaken at n, n + 1 and n + 2, the last while the
       synchronized reset is already asserted, and all three are cleared
       without a result.
     - medium
     - Each ready register takes NOT the synchronized reset into its next
       state and is cleared by its region's reset copy, so the readies fall
       one edge after the synchronized reset, at the edge at which the logic
       enters reset. The specification states which transfers before the
       reset are discarded (up to and including that edge).
     - ``test=core_reset`` (each port with valid held high, no transfer in
       reset, every request answered or discarded as stated, an access in
       the first cycle after)
   * - R10
     - ``ring_rst_n`` of one block is asserted alone while the upstream SM
       forwards a packet every ring_clk edge. With no ready, every packet
       arriving in reset is dropped, those for other SMs included.
     - medium
     - ``ring_in_ready`` (west) and ``ring_out_ready`` (east) are matched
       twins, so a ring reset holds the upstream SM.
     - ``test=ring_reset`` (reset pulses during ring writes and reads),
       ``test=registers`` (an access in the first cycle after)

A second review of the plan raised the cases below, numbered as that review
numbered them. Each is answered in :doc:`specification` and :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The x reciprocal direction is 2^120, finite, and the node exponent
       10, so the scale 2^130 overflows FP24. If that flagged the axis, a
       child whose lower plane passes through the ray origin would give NaN
       and be missed, although its exact x distances are 0 and 2^130.
     - high
     - Only an infinite reciprocal flags an axis. A finite scale that
       overflows rounds down to the largest finite value and up to
       infinity, and a plane whose offset count is 0 takes the origin
       term exactly, so the entry is 0 and the exit infinite. The design
       was already built so and is unchanged.
     - directed cases in the model's property test and the bench's
       ``floating_point`` cases
   * - S2
     - Results A and B are in flight. The traversal unit takes A, misses on
       the next node and keeps ``result_ready`` low until the fill arrives.
       B reaches the port, the hold rises and ``node_fill_ready`` falls, so
       the fill and B wait for each other forever.
     - high
     - A port rule: ``result_ready`` never waits for progress on the fill,
       ray-load or request ports, and the traversal unit reserves result
       space before it issues each request. The RTL is unchanged.
     - ``test=traversal`` (a receiver that reserves space and waits for
       fills)
   * - S3
     - Ray loads W0, W1 and requests R0, R1 of one ray slot are accepted in
       pairs at edges 0 and 1. The plan's bound of one cycle for writes
       hides that R1 waits two, one behind R0 and one behind W1.
     - low
     - The order was already acceptance order with the write first at a
       tie, with no priority for a request that has waited, so R0 sees W0
       and R1 sees W1. The wait bound is now stated as two cycles with this
       case.
     - ``test=collisions`` (this sequence, the ray each request sees and
       its wait)
   * - S4
     - Beat 0 of node 5 is accepted and the core alone is reset. The cache
       keeps beat 1 valid and it is accepted after the reset, so node 5 is
       written with one correct half and one stale half and later requests
       return wrong hits.
     - high
     - A first-beat-present bit, set by beat 0 and cleared by beat 1 and by
       the core reset. A beat 1 that finds it clear is accepted and writes
       nothing, and the interface asks for the fill to be sent again from
       beat 0.
     - ``test=core_reset`` (reset between the beats of node 5, then the
       fill sent again)
   * - S5
     - The port budgets name no clock reference. Counted from the
       ``core_clk`` pin, with the block's registers about 500 ps behind
       it, an output such as ``node_fill_ready`` cannot close, and inputs
       with a minimum delay of 0 would need hold padding on every pin.
     - medium
     - Already counted from the mean arrival at the port registers in the
       constraints (``at_mean_arrival``) and the sign-off's port checks.
       The interface now states that the SM must clock its facing
       registers at that latency, which the Liberty views carry as the
       clock tree path of ``core_clk``.
     - sign-off port budgets, and the comparison of the views with the
       routed timing

3. Smaller Points
=================

The review also raised the smaller points below, which were folded into the
plan.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Point and fix
     - Covered by
   * - The tile's tree is planned at 280 ps with 50 ps of skew, so insertion
       and skew across the hierarchy keep margin under 595 ps and 100 ps.
     - the clock tree runs of both levels in ``runs/`` and the project's flat
       skew figure
   * - Clock gate enables include the synchronous reset, so a held register
       still resets.
     - ``test=core_reset`` with the reset asserted during a hold
   * - Directed rounding often gives zero entries. The design produces only
       +0 for a zero, so the sort never has to order -0 against +0.
     - ``model/test_model.py``, ``test=floating_point``
   * - A fill's two beats are consecutive transfers of the fill port.
     - ``test=collisions``
   * - The kit's SRAM simulation model ORs a write into the old word, so the
       project's simulations use corrected models.
     - ``test=collisions`` (two fills of one node, a ray loaded twice)
   * - The channel between the tile rows is a logic channel, and the plain
       channels between tiles in a row stay at most 10 um.
     - the floorplan check in CI and the first top placement in ``runs/``
   * - The result pins sit nearest the sorter's last stage.
     - the generated pin order and the first top placement in ``runs/``

Two details were settled in the specification after the review. A scale that
overflows with a finite direction is not flagged. It rounds outward to the
largest value or to infinity, and a child offset of 0 gives a product of
exactly 0, so 0 x inf never makes a NaN. Zeros are produced as +0 only.

4. Open Items
=============

Two faults were suspected and not shown. They are read at the first
placement.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Suspected fault
     - Read at
   * - The hold tree must reach the tiles and every region of the top across
       about 575 um in one cycle.
     - the first top placement, the path from the first-level hold register
       to the farthest second-level register
   * - Each 256x256 macro has 523 signal pins to escape through a pin
       channel of about 10 um.
     - the first congestion map of the top

5. Revision After the First Full Pass
=====================================

The first full pass signed off the tile and routed the block, whose sign-off
stayed open. The reading of that pass found the faults below, and the plan
was revised for them. The revision itself was reviewed twice in the same way
as the plan: once as a plan, and once as the specification text of the
read-back and the capture registers before their RTL.

5.1 Faults of the First Pass
----------------------------

The faults found in the routed block and its records are listed below with
their fix and the run or test that shows it. The block with every fix has
been taken to global routing only (run top-route-05), so the runs after
routing that the table names are still to come. What has been shown so far:
the read-back and capture cases pass in the testbench
(``runs/verification-readback.rst``), synthesis keeps all seven macros, the
fill port's path meets at the route repair, the floorplan check passes on
the new outline, the clock tree has no delay stage, the stages time the
ports as the sign-off command does (run top-eco-01), the routed ECO inserts
buffers without DRT-1231 (run top-eco-01, with misses left), the tile's
mutants score 30 of 30 and 19 of 20 on its own bench (run tile-signoff-05),
and the view arcs are compared with flat routed timing (run views-01). The
items still open are listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Macros C0 and C1 are written and never read. Synthesis removes them,
       and only a keep in the flow holds them in the netlist, so the
       netlist's function and the RTL's differ.
     - high
     - A memory read-back through the register ring reads any 128-bit
       slice of a node or ray word (Registers, section 8.2). The keep of
       the C macros is dropped.
     - ``test=readback``, the sign-off command's rtl check
   * - P2
     - ``node_fill_valid`` drives 84 enable gates over one 91 ps wire and
       misses setup by 11.1 ps at SS with a 515 ps input budget (run
       top-signoff-03).
     - high
     - Capture registers take the fill, ray-load and request inputs
       straight from their pins. Enables and selects are formed one edge
       later (Interface, section 2.4).
     - ``test=collisions``, the block's sign-off timing
   * - P3
     - The block outline is 540 x 211 um, 2.6:1, against a rectangle of
       about 2:1.
     - medium
     - Three macro rows in the memory column, and an outline set by number
       from the column, tile rows and channels (Floorplan, section 2).
     - the floorplan check, the die-area goal of the sign-off command
   * - P4
     - The tree reached 108.6 ps of skew across the hierarchy only with
       1,123 delay stages on the top's register groups, and 92 ps of clock
       slew at 21 pins.
     - high
     - One spine in the logic channel, the tile taps at equal length, and
       the sinks off the spine on branches matched to the taps
       (Specification, section 6).
     - the clock tree runs in ``runs/`` and the flat skew check
   * - P5
     - Repair stages with two corners loaded timed the ports from a mean
       clock arrival about 25 ps earlier than the sign-off command, so a
       failing port path was taken for met.
     - high
     - Every stage reads the constraints again once its own parasitics are
       loaded, so the port reference is chosen on the same wires as at
       sign-off.
     - one port path timed both ways in ``runs/top-eco-01.rst``
   * - P6
     - The routed ECO swapped thresholds only, so 9 pins stayed over the
       slew limit and hold misses remained. A buffer ECO routed every net
       again and stopped on DRT-1231.
     - high
     - The ECO inserts and sizes buffers and routes only the nets that it
       changed, with every other net held.
     - ``runs/top-eco-01.rst``
   * - P7
     - Static IR drop of the block was 4.01% on VDD and 7.89% on VSS
       against the top's share of 2.25%, worst at the west SRAMs.
     - high
     - Each macro gets straps of its own up to M7, the upper layers over
       the column are sized from the longest run that the share allows,
       and the pad pattern puts pads of both rails over the column
       (Floorplan, section 6; Integration, section on supplies).
     - the sign-off command's ir check on the routed block
   * - P8
     - ``result_data[2]`` and ``[24]`` were 10.2 to 11.9 ps longer routed
       than in the views, with their output buffers 125 to 137 um from the
       pins.
     - medium
     - The result buffer is fenced under its pins.
     - the floorplan check (driver distance), the view-arc comparison
   * - P9
     - The tile's mutants were scored with the block's testbench alone,
       where three control mutants of the tile cannot show.
     - medium
     - The tile has a self-checking testbench of its own at its ports,
       driven from the model's vectors.
     - the tile's sign-off command (bench, coverage, mutants)
   * - P10
     - The view-arc comparison read the clock tree paths from the same
       command that writes them into the views.
     - medium
     - Each arc is compared with the level's flat routed timing, made in a
       session of its own.
     - ``make compare-views-tile``, ``make compare-views-top``

5.2 Review of the Revision
--------------------------

The revision was reviewed as a plan before any of its design work. The five
cases below were shown and fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - A fill's last beat is accepted into the capture register at the edge
       at which the readies fall. At the next edge the stage behind it is
       held and the capture register loads again from the pins, so the node
       is never written. A ray load or a request is lost the same way.
     - high
     - The capture registers are a held stage whose gate enable comes from
       a hold register, so a beat taken at that edge is kept through the
       hold.
     - ``test=collisions`` (fill beat 1, ray load and request at the edge
       at which the readies fall)
   * - R12
     - With toggles for the read-back handshake, a core reset alone flips
       the done toggle back and the ring completes a read with stale data,
       and a ring reset alone makes the core start a read that nobody asked
       for.
     - high
     - A four-phase request and acknowledge. Each domain resets its own
       level, and a core reset during a request repeats the read.
     - ``test=readback`` (each reset alone in each phase of the handshake),
       the ring check in ``tests/ring``
   * - R13
     - About 1 mV per um was lost on M8 in the first pass. A pad up to 25 um
       away still costs 22 to 31 mV on M8 alone against the top's share of
       15.75 mV.
     - medium (estimate)
     - The longest run of each upper layer that the share allows is derived,
       M8 and M9 over the column are sized from it, and the regular pad
       pattern is aligned so that pads of both rails stand over the column.
     - the sign-off command's ir check on the routed block
   * - R14
     - The port capture, result and read registers and the SRAM clock pins
       lie along the south edge and the column, far from a spine in the
       logic channel. A direct branch reaches them hundreds of picoseconds
       early, so delay cells would again be needed.
     - medium
     - Each such group hangs on a branch from the spine's tap level,
       matched in length to the tile taps.
     - the clock tree runs (delay stages and hold buffers by path class),
       skew across the hierarchy at SS, TT and FF
   * - R15
     - The outline's stated area and ratio did not follow from its sizes,
       and the column's channels and the spare width were left open, so the
       ratio could fall to 1.70:1.
     - low
     - The column is given by its rows, the outline is set by number in the
       floorplan script, "about 2:1" is read as 1.7:1 to 2.3:1, and the die
       is held to 140,000 um2.
     - the floorplan check, the die-area goal of the sign-off command

5.3 Review of the Read-Back and Capture Specification
-----------------------------------------------------

The specification text of the read-back and the capture registers was
reviewed before their RTL, from the requirements and the changed sections
alone. The cases below were shown and the text was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A one-cycle core reset (D = A + 1) while the readies fall at A + 1.
       The capture registers are held at A + 2 and keep a request and a ray
       load marked accepted, and at A + 3 the logic behind them, out of
       reset, carries out both, though the reset discards them.
     - high
     - The capture gate also opens under the memory reset, so the capture
       registers reload with the accepted mark low at every edge in reset.
     - ``test=core_reset`` (a core reset pulse swept over eight phases
       and three lengths, D = A + 1 among them, with the hold starting at
       A and earlier)
   * - R17
     - A read-back held in the order across a ring reset loads its slice
       after the flush has ended, and its acknowledge completes the next
       read with the old slice.
     - high
     - A read-back in flight at a flush loads without an acknowledge, and
       the core stays blocked until it is loaded.
     - ``test=readback`` (ring reset under a hold), ``tests/ring``
   * - R18
     - A ring reset clears the select copy while the core can still join on
       a synchronized request that is high.
     - medium
     - The select copy has no reset and changes only at a start.
     - ``test=readback``, the bench's assertion that the copy never changes
       while the synchronized request is high
   * - R19
     - A read acknowledged just before a core reset can complete with data
       from before the reset, which one section allowed and another forbade.
     - medium
     - Such a read either completes with its slice or is repeated, and the
       text and the bench accept both and nothing else.
     - ``test=readback``, ``tests/ring``
   * - R20
     - The core joined the same request again while its acknowledge was
       still high, so a later fill could change the returned slice or tear
       the ring's sample.
     - medium
     - The core joins only a request that it has seen rise since its
       acknowledge fell, one join per request.
     - ``test=readback`` (fills of the selected slot at -3 to +12 edges
       from the join)
   * - R21
     - The floorplan section still planned 65 um tiles and a 470 x 230 um
       block.
     - medium
     - Rederived from the built tile and the new outline.
     - the floorplan check
   * - R22
     - A read-back of a node slot beyond the node entries had no stated
       outcome.
     - low
     - It takes no turn and loads zeros.
     - not yet covered: it needs ``NODE_ENTRIES`` = 768, which no bench run
       builds
   * - R23
     - Scan chain 8 was stated at about 300 flops, before the read-back's
       ring flops.
     - low
     - The chain table was updated.
     - the scan shift simulation

5.4 Faults of the Revised Block at Global Routing
-------------------------------------------------

The revised block was built to its route repair twice (runs top-route-05
and top-route-06). The faults that those runs showed are listed below with
their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P11
     - ``result_ready`` reaches the enables of the result buffer's clock
       gates, whose registers stretch along 348 um of result pins. A gate's
       clock arrives about 120 ps ahead of its registers', and the path
       missed setup by 46.7 ps at SS.
     - high
     - The gates open on the valid bits and the incoming result alone,
       and ``result_ready`` selects a data-hold multiplexer at each
       register (Specification, section 2).
     - the testbench (every run), the block's sign-off timing
   * - P12
     - Chains 0 to 3 leave tile 7 at the west end of the north row, about
       400 um from their ``scan_out`` pins, and missed the functional
       budget by 74.0 ps.
     - medium
     - One scan flop of the top at each of those pins ends the chain
       (Interface, section 1.1).
     - the scan shift simulation, the block's sign-off timing
   * - P13
     - A copy of a clock gate of tile 2's sorter stage had its clock input
       on a net that no part of the tree drives, so three registers had no
       clock. The copy (``clonenet_1_...``) is made inside the tree stage
       before any repair runs, not by the repair.
     - high
     - The repairs after the tree skip gate cloning. The tree builder's
       copy is a sink of the group tree like any gate, and every register
       has a clock arrival (run top-route-07).
     - the clock tree stage's insertion figures (no register without an
       arrival), the sign-off command's clock checks
   * - P14
     - The tree builder's leaf nets left 28 clock pins over the 60 ps slew
       limit at TT, and a weak gate in front of buffers made the fill
       port's staging registers the latest sinks (619.1 ps against 595 ps).
     - medium
     - Drivers of clock pins over 52 ps at SS are sized up or split in two,
       and gates over 35 ps at their output are sized up.
     - the clock tree stage, the sign-off command's clock slew check,
       ``make clock-tree-top``

5.5 Faults of the Revised Block after Detailed Routing
------------------------------------------------------

The revised block of run top-route-07 was routed in detail and taken
through its routed ECO in run top-eco-04, and the present block in runs
top-route-09 and top-route-10 and top-eco-05 to top-eco-07. The faults
that the routed timing and routing showed are listed below with their fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P15
     - The SRAM write data behind the select ``fill_waiting`` lost about
       54 ps from the global to the detailed routes: +4.0 ps at the route
       repair, -50.2 ps at SS on the extracted wires at
       ``u_node_buffer/g_bank[0].u_macro_b`` ``wd_in[170]``. The ECO
       repaired slew and hold only, and threshold swaps alone cannot win
       that back.
     - high
     - The block's routed ECO repairs setup on the extracted wires, by
       sizing up and buffering only, just before hold; the cells that it
       sizes are freed for legalizing, and their nets are routed again.
     - the ECO stage's figures (run top-eco-05: -40.6 ps before the
       repair, +8.2 ps after it, +9.7 ps after the second round); the
       sign-off command's slack check has not been run on the block
   * - P16
     - The timing of the routed block recorded at first (+48.2 ps setup)
       read the SPEF without the flat block's escaped names and left
       2,002 nets without parasitics.
     - medium
     - Every figure of the routed block is taken from the stages and the
       sign-off command, which escape the names
       (flow/backend/flat_names.tcl); the record was corrected.
     - the stages' annotation count (FLW-0085)
   * - P17
     - The routed ECO of run top-eco-05 left 34 router markers in one
       30 x 10 um window at the south edge, among the ray-load port's
       capture registers. The strip below y = 40 um holds 7,329 of the
       block's 14,294 hold buffers, and windows of 10 x 10 um there are
       73% to 79% filled. Every input has a minimum delay of 0 from the
       mean clock arrival (512.1 ps at SS), while the capture registers
       are clocked at about 560 ps, so each port bit takes three or four
       hold buffers at its pin.
     - high
     - Every hold repair of the block may use the kit's delay cells
       ``HB1xp67`` to ``HB4xp67``, which the don't-use list of the stages
       bars (flow/bullhead_rtu/backend_settings.tcl). A clock lead of 40 ps
       for the capture registers was tried and not taken, because it
       thinned the ray-load window little and spent the skew margin.
     - trials top-hold-01 and top-hold-02, runs top-route-10 (7,468 hold
       cells against 14,294, 3,378 below y = 40 um against 7,329, detailed
       route to no marker) and top-eco-06 (no marker after the routed ECO)
   * - P18
     - The block's flat timing with its tiles read hold at the ray-load
       capture registers 4.4 ps short at FF where the sign-off command read
       it met (runs top-eco-05 and top-signoff-04), and later a tile output
       to its sorter stage 1.1 ps short of setup at SS and three scan inputs
       up to 5.0 ps short of hold at FF (run top-eco-06). The flat session's
       mean clock arrival also counts the tiles' registers, which are
       clocked earlier, so its port budgets stand about 10 ps earlier at FF
       (342.1 against 352.4 ps). The tiles' output arcs read a few
       picoseconds faster than their flat routed timing.
     - medium
     - The routed ECO repairs hold with the -min budgets of the core_clk
       ports, scan ports included, 12 ps tighter, and setup with 8 ps more
       clock uncertainty at the registers that capture tile outputs
       (flow/bullhead_rtu/eco_repair.tcl).
     - ``make checks-top`` (flat timing at SS, TT and FF), runs
       top-signoff-04, top-eco-06 and top-eco-07
   * - P19
     - The routed block holds 75 corner-to-corner spacings under 20 nm on
       M2 to M5 (drc M2.S.6 and M3.S.6, run top-eco-07), although its
       detailed route and routed ECO ended with no marker. The router's
       checker finds none of them in its own 0.57 um global-route cells
       and 75 to 86 in windows of 2.28 to 3.42 um.
     - high
     - Open. Routing the marked nets again in 2.85 um cells clears every
       marked pair but leaves as many new ones against the held nets,
       round after round (trial top-drc-01). The stage 15_eco_drc
       (``flow/bullhead_rtu/eco_drc.tcl``) now searches the routed block
       in cells 4 to 6 times as wide and routes each marker's nets with
       every net within 1 um of it free, in 2.85 um cells. On the block
       two rounds each ended with no router marker and left 162 and 108
       corner spacings in the searches (run top-route-11), so wider cells
       alone do not converge.
     - the sign-off command's routing and drc checks; runs top-signoff-05,
       top-eco-07, trial top-drc-01
