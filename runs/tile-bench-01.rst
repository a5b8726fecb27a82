..
   ============================================================================
   tile-bench-01.rst : the tile's own testbench and its mutant score
   ============================================================================

===================================================
Run tile-bench-01: A Testbench of the Tile's Own
===================================================

Until this run the tile's sign-off scored its mutants with the block
testbench, at ``dut.g_tile[0].u_tile``. Three mutants of the control draw
survived there (``stage_valid`` not reset, ``hit`` not reset, ``hit_valid``
loading 1 out of reset), and the Verification record, section
"Control-draw survivors of run tile-signoff-04", shows that none of them can
reach a port of the block. ``box_tile`` now has a testbench at its own ports,
``tb/box_tile_tb.sv``, named in the "bench" part of
``designs/box_tile.json``. The block testbench is unchanged and still tests
all eight tiles where they stand.

Testbench
=========

The testbench drives the ray bus and the child ports from the model's tile
vectors and keeps an expected copy of the tile's five register stages: the
hop and child register at edge E, three multiply-add stages and the hit
register at E + 4. It checks every output after every edge. The rules it
holds the tile to are listed below, with their source.

=======================================================  ================================
Rule                                                     Source
=======================================================  ================================
``ray_out`` is ``ray_in`` captured at the last edge      Interface, section 5.1
that advanced, compared whenever ``ray_out_valid`` is 1
``hit_valid`` is ``ray_in_valid`` four edges later,      Interface, section 5.1
held edges not counted
``hit`` and ``hit_distance`` equal the model's line      Interface, section 5.1;
whenever ``hit_valid`` is 1, a miss with distance 0      Arithmetic, section 5
``hold`` is registered once, so the edge after a         Interface, section 5.1;
sampled hold is held and every output keeps its value    Specification, section 3
A reset edge clears both valids and the hold register,   Specification, sections 3
also while held                                          and 5.2; Interface, section 8.2
A disabled tile gets ``child_valid`` at 0 and reports    Specification, section 2.1;
a miss                                                   Arithmetic, section 5
=======================================================  ================================

Every edge that takes no line (a gap, a held edge or a reset edge) gets
random bus and child inputs, and at held and reset edges ``ray_in_valid`` is
random too, so that only the hold and the reset keep those inputs out.
``scan_in`` is random at every edge and ``scan_en`` stays at 0.

The vectors come from two files. ``tests/cases/tile_vectors.hex`` holds 1,167
crafted multiply-add and limit cases and 881 lines from ray-node pairs
(Arithmetic, section 10). ``tests/cases/tile_pairs.hex`` is a new output of
``model/gen_cases.py`` in the same layout: 8,192 random pairs of set a, each
with a valid child where the node has one, then every valid child of the
1,242 edge pairs (6,072 lines, 1.5 MB in all). It draws from a random
generator of its own (seed + 1), so every other file comes out unchanged,
which regenerating all of ``tests/cases`` and comparing with git confirmed.
The file was added because the tile vectors alone left nine mutants alive
(see below), and the block bench reaches these pairs only through tile 0.

The nine runs are listed below, with the figures of the final run. Together
they take 3.6 s of simulation.

=====================  ================================================  ======  =======  ======  =====
Run                    Traffic                                           Edges   Results  Held    Reset
=====================  ================================================  ======  =======  ======  =====
``workload``           every line once, one a cycle                      16,324  16,312   0       3
``hold``, seed 1       holds of 1 to 6 edges against a hit in each       9,233   4,327    4,881   3
                       stage, toggling and long holds, then 4,096
                       lines with holds
``gaps``, seed 2       4,096 lines, 40% idle edges                       8,254   4,096    1,316   3
``enable``, seed 3     4,096 lines, disabled stretches of 1 to 40 lines  6,513   4,096    1,655   3
``reset``, seed 4, 5   directed resets, then 4,096 lines with resets     6,222,  3,911,   1,619,  314,
                       of 1 to 6 edges                                   6,290   3,849    1,603   406
``random``, seed 6-8   4,096 random lines, all of the above              8,629,  3,977,   3,404,  102,
                                                                         8,347,  3,991,   3,115,  88,
                                                                         8,351   3,996    3,139   95
=====================  ================================================  ======  =======  ======  =====

The directed resets cover one reset edge in a full stream with a line taken
at the first edge after it, resets of two and five edges, a reset with a hit
in the last multiply-add stage and in the hit register, a reset edge while
held with ``hold`` high before and after it, a long reset that begins held,
``hold`` high at the last reset edge only, and resets of 1 to 6 edges at
random phases of held traffic. Every run begins with a reset of three edges,
with ``hold`` high in the runs of odd seed.

The workload streams every line once at one test a cycle. The power window
is its stream of the 8,192 random pairs, from 1,937 ns to 9,670 ns, which the
run prints as ``FIGURE stream_start_ns`` and ``FIGURE stream_end_ns`` and
``[power]`` in ``signoff/box_tile.toml`` names. The run also prints the
latency (4 cycles) and the rate (1,000 tests a kilocycle).

Results
=======

The command below was run four times while the bench grew, with the output
folders ``tile-bench``, ``tile-bench-02``, ``-03`` and ``-04``, and once more
into ``tile-bench`` on the final bench::

   signoff run signoff/box_tile.toml --only design,bench,coverage,mutants -j 3 \
      --out /var/cache/bullhead/signoff/tile-bench

The first pass, with the tile vectors alone, passed the bench and coverage
but caught only 21 of 30 in the main draw::

   FAIL  mutants      1 of 2 items passed, 360 s
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Its survivors were rounding, leading-zero, carry-save, adder and alignment
bits of the multiply-adds, which the block bench had caught on edge pairs and
on random pairs of set a. With 4,096 random pairs of both sets and the edge
pairs, the second pass caught 28 of 30. The two left, a leading-zero count bit
of the y entry (mutant 3) and an aligned offset bit of the z exit (mutant 25),
were caught by the workload in the third pass, once the random part was 8,192
pairs of set a (``line 6202: hit 1 distance 000000, expected 1 3cbe00`` and
``line 5343: hit 0 distance 000000, expected 1 422f97``). The fourth pass cut
every run but the workload to 4,096 lines and gave the same score, and so did
the final run, which ended::

   PASS  design       14 of 14 items passed, 28 s
   PASS  bench        12 of 12 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 265 s
         note: survivor 106 (control): rtl/box_tile.sv:246: core_rst_n stuck at 1
               in 'if (reset) begin', in the logic of hit
   figures: bench_stream_start_ns=1937 bench_stream_end_ns=9670 bench_latency_cycles=4
            bench_tests_per_kcycle=1000 bench_cycles=16324

The scores before and after are compared below.

============================  ============================  ============================
Item                          Block bench, tile-signoff-04  Tile bench, this run
============================  ============================  ============================
Mutants, main draw            30 of 30                      30 of 30
Mutants, control draw         17 of 20                      19 of 20
Control survivors             99, 106, 109                  106
Line coverage                 100%, 182 of 182              100%, 182 of 182
Branch coverage               100%, 58 of 58                100%, 58 of 58
Power on the workload         13.65 mW                      17.18 mW
============================  ============================  ============================

Mutants 99 and 109 fail within the first four edges of every run, from a
zero start as from a random one, because the bench raises ``ray_in_valid``
at reset edges and judges both valids from the first reset edge on
(``BENCH FAIL  workload  edge 1  ray_out_valid 1, expected 0`` and
``edge 4  hit_valid 1, expected 0``). Mutant 106 passes the ``hold``,
``reset`` and ``random`` runs when its bench is run by hand.

Mutant 106 stays. It leaves ``hit`` at its last value across a reset, and
``hit`` then changes only while ``hit_valid`` is 0. Interface, section 5.1,
leaves ``hit`` and ``hit_distance`` unspecified while ``hit_valid`` is low,
so no test at the ports may judge it. The block never reads ``hit`` in such a
cycle either (Verification record, same section). It can be caught only if
the specification states ``hit`` after a reset.

Power and gates
===============

The gate-level runs and the power of the new workload were run as well::

   signoff run signoff/box_tile.toml --only gatesim,power -j 3 \
      --out /var/cache/bullhead/signoff/tile-bench-gates

   PASS  gatesim      18 of 18 items passed, 390 s
   PASS  power        3 of 3 items passed, 464 s
         note: activity is counted from 1937 to 9670 ns of the run's 15410.8
   figures: power_mw=17.185

All nine runs pass on the synthesized and the final netlist from three random
starts and from all ones. Power rises from 13.65 mW to 17.18 mW. The earlier
figure came from the block's workload over its whole run, which begins by
loading rays and nodes with no request in flight, while this window tests a
child at every edge. Static IR drop was read again at the new power, since
it scales with it::

   signoff run signoff/box_tile.toml --only power,ir -j 3 \
      --out /var/cache/bullhead/signoff/tile-bench-ir

   PASS  ir           2 of 2 items passed, 450 s

The drop is 0.382% on VDD and 0.366% on VSS against 0.75%, where run
tile-signoff-04 and its repeat read 0.318% and 0.279%, at the same two clock
buffers.

Bad input
=========

The bench that the final run built (``bench/obj/bench`` in its folder) was
run from a scratch folder holding a copy of ``tile_vectors.hex`` in which
the first random-pair line (line 1,167, a miss) was turned into a hit with
distance 0. It failed where that line is used::

   BENCH FAIL  workload  edge 1175  line 1167: hit 0 distance 000000, expected 1 000000
   BENCH FAIL  workload  1 errors

The ``hold`` and both ``reset`` runs failed on the same line, and the runs
that skip it passed. A line that breaks the miss rule itself (a miss with a
distance, tried on line 1,176) is refused before any traffic. The 49 caught
mutants of the final run are further failures of the bench.

Not checked
===========

* ``scan_out`` is not read. It is tied low in the RTL but carries the chain
  in the final netlist, so one check could not hold for both.
* ``scan_en`` is never raised. Shift mode is the scan check's, and
  ``[[inserted]]`` holds ``scan_en`` at 0 for the mutants.
* ``ray_out_data`` while ``ray_out_valid`` is 0, and ``hit`` and
  ``hit_distance`` while ``hit_valid`` is 0, are compared only at held edges,
  since the specification leaves them open otherwise.
* The reset pin is synchronous at the tile. Its synchronizer and the edges A
  and D of Interface, section 8.1, belong to the block bench.
* The block's sign-off was not run again. Where the block counts each tile
  copy with the tile's own power, its figure rises by about 3.5 mW a tile.
* Timing, layout and the other checks of the tile's sign-off were not run,
  since neither the RTL nor the layout changed.
