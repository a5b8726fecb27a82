..
   ============================================================================
   verification.rst : testbench, mutants and coverage on the RTL
   ============================================================================

======================================
Verification of the RTL: Bench Results
======================================

The block testbench was run by ``signoff run signoff/bullhead_rtu.toml
--only lock,design,bench`` on the RTL of commit 464d320. All ten runs passed
(14 of 14 items), in about 7 s of simulation together::

   figures: bench_latency_cycles=22 bench_tests_per_kcycle=1000
            bench_sustained_tests_per_kcycle=908 bench_cycles=4441
            bench_load_burst_tests_per_kcycle=501

Mutants were run on the same RTL (``--only mutants``, 614 s)::

   PASS  mutants      2 of 2 items passed
         note: survivor 3 (all): rtl/transform_input_register.sv:23:
               u_transform_input.out_valid stuck at 1

The survivor keeps the transform's valid chain and the tiles' ray valid
high in idle cycles. The tiles' multiply-add stages and hits are enabled by
the ray valid and the child valid together, and the child valid, the sorter
stages and the result come from the request's own valid through the child
and slot delay lines, so no output changes in any cycle. The mutant only
clocks the transform and the hop registers in idle cycles. No test can
catch it, and the command's proof did not finish within its time on a
design of this size, so it stays a survivor.

An earlier draw left a second survivor, a rounding bit of the z-axis entry
of tile 7, because every reported entry distance was positive. A quarter of
the random rays now start inside the boxes with a negative or -inf tmin,
and the mutant is caught by eight of the ten runs.

Coverage (``--only coverage`` in CI, commit d36934e) reached 99.7% of lines
and 99.6% of branches. One point is excluded in
``signoff/bullhead_rtu.toml``: the default arm of the snapshot requester's
state machine, which no state code reaches.

Not run yet: gate-level simulation of either netlist and the four-state
simulation after reset.
