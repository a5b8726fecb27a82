..
   ============================================================================
   tile-signoff-04.rst : sign-off of box_tile on the new bench vectors
   ============================================================================

==================================================
Run tile-signoff-04: Sign-off on New Bench Vectors
==================================================

The tile's bench is the block's testbench, so the directed cases of commit
bc90930 (rays 44 and 45 on node 26, for two surviving mutants of the block)
moved every vector that the tile's sign-off simulates. The tile itself did
not change: its database is that of run tile-route-09. The command was run
whole again on it with three jobs::

   signoff run signoff/box_tile.toml -j 3 --record --out build/signoff/box_tile-04

It took 32 min and ended::

   SIGNOFF PASS box_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Against run tile-signoff-03, only the figures that depend on the vectors
changed:

==================================  ===================  ===================
Figure                              tile-signoff-03      tile-signoff-04
==================================  ===================  ===================
Sustained rate (tests a kilocycle)  905                  903
Power on the workload run           13.821 mW            13.654 mW
Setup and hold slack                +6.6 ps, +6.5 ps     +6.6 ps, +6.5 ps
==================================  ===================  ===================

The same three mutants of the control draw survive (``rtl/box_tile.sv``
lines 65 and 246, reset and valid conditions of ``stage_valid`` and
``hit``), and the check passes with them; they stay listed as misses of
the tests.
