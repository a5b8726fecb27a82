..
   ============================================================================
   tile-signoff-05.rst : sign-off of box_tile with its own testbench
   ============================================================================

=====================================================
Run tile-signoff-05: Sign-off with the Tile's Own Bench
=====================================================

The tile's sign-off now simulates the tile's own testbench
(``tb/box_tile_tb.sv``, run tile-bench-01) instead of the block's. Its RTL
and layout did not change: the database is that of run tile-route-09, as
rebuilt on this machine in run top-signoff-03. The command was run whole
three times on it, at three and four jobs::

   signoff run signoff/box_tile.toml -j 3 --out build/signoff/box_tile

The first run passed 27 checks and failed record, because the bench moved
two recorded figures: the latency of the tile's own bench is 4 cycles
(the block bench gave the block's 22) and the workload's power is 17.185 mW
(13.654 mW with the block's workload, which keeps a tile busy less often).
The box_tile rows of ``runs/signoff.csv`` were renewed from that run's
report, and the two figures of the bench's stream window, which the second
run found missing, were written by the command itself::

   signoff run signoff/box_tile.toml --only bench --record -j 4 --out ...

The third run ended::

   SIGNOFF PASS box_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The figures that changed are listed below. The others equal run
tile-signoff-04.

==================================  ===================  ===================
Figure                              tile-signoff-04      tile-signoff-05
==================================  ===================  ===================
Bench                               block testbench      tile testbench
Mutants, all modules                30 of 30             30 of 30
Mutants, control logic              17 of 20             19 of 20
Power on the workload run           13.654 mW            17.185 mW
Static IR drop                      0.32% / 0.28%        0.38% / 0.37%
Die area (goal at most 6,600 um2)   not judged           6,543.5 um2, passes
Setup and hold slack                +6.6 ps, +6.5 ps     +6.6 ps, +6.5 ps
==================================  ===================  ===================

The die-area goal of the locked limits is new in this run and passes. The
remaining control survivor (``hit`` not reset) changes ``hit`` only while
``hit_valid`` is low, which Interface, section 5.1 leaves unspecified. The
block's power and IR inputs rise with the tile's own workload power,
because the block counts each tile copy with its own run's power, and the
block has not been signed off with it.
