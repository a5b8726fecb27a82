..
   ============================================================================
   check-floorplan.rst : the floorplan check on a spoiled database
   ============================================================================

==============================================
Run check-floorplan: Spoiled Placement Fails
==============================================

``scripts/check_floorplan.tcl`` was run on the placed database of each
level (``make check-tile``, ``make check-top``), where it passed every
check, and on a copy of each database spoiled on purpose, where it must fail.

The tile copy (tile-06) had ``ray_out_data[5]`` moved one M4 track up and
``hit_distance[3]`` moved onto an M5 supply strap. The check exited with
status 1 and printed::

   FAIL 1 of 343 ray_out_* pins off the east edge or layer M4: {ray_out_data[5] (inside M4)}
   FAIL 1 of 343 ray_in_* pins without an east twin at their offset and layer: {ray_in_data[5]}
   FAIL 1 of 26 hit* pins off the north edge or layer : {hit_distance[3] (inside M5)}
   FAIL 1 pins within spacing of a supply strap: {hit_distance[3]}
   check_floorplan: 4 failures

The block copy (top-03) had the ray store turned to R0 and tile 2 moved
8 um east. The check exited with status 1 and printed::

   FAIL SRAMs not facing their pins east: {u_ray_store/u_macro/u_macro R0}
   FAIL tile rows: g_tile\[2\].u_tile stands 12.32 um from its neighbour, g_tile\[3\].u_tile stands -3.68 um from its neighbour
   FAIL 5824 cells over macros, 0 cells in kept-out channels
   check_floorplan: 3 failures

The spoiled copies were written under ``build/scratch/`` by short scripts
that are not kept. Not covered by the check: routing, the tap distance (the
sign-off's early run judges it) and the scan chain order, since the chains
are not stitched yet.
