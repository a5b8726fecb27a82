..
   ============================================================================
   tile-route-04.rst : hold repair on the routed box_tile, stopped
   ============================================================================

=================================================
Run tile-route-04: Hold Repair on the Routed Tile
=================================================

The routed tile of tile-route-03 missed hold by 35.0 ps at SS and 33.9 ps at
FF. A repair on the routed database was tried in one OpenROAD session with
the slow corner loaded: extraction with the OpenRCX rules, removal of the
fill, ``global_route -start_incremental``, ``repair_timing -hold`` with a
margin of 20 ps (to cover FF, which the session did not load), detailed
placement, removal of the wires of every net on a new or moved cell,
``global_route -end_incremental`` and ``detailed_route``.

The repair inserted only four buffers and left ``hold_q`` short::

   [INFO RSZ-0046] Found 126 endpoints with hold violations.
       0 |       0 |       0 |  0 |    +0.0% | -35.010 | -70.799 | hold_q$_SDFF_PN0_/D
   final |       0 |       4 |  0 |    +0.1% |  -7.118 |  -7.118 | hold_q$_SDFF_PN0_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0060] 329 nets rerouted

Detailed placement after the fill removal moved cells by up to 4.5 um, so
329 nets lost their wires. The router's first iteration then reported
323,834 violations at 30% of the tile, against 1,424 at the same point in
tile-route-03. The cause was not found. The run was stopped after 13.6 min,
and the stage was not kept in the flow, so ``final.odb`` and the views are
those of tile-route-03.

The table below gives the figures of the routed tile as it stands.

======  =========  ==========  ==========
Corner  Setup WNS  Hold WNS    Hold TNS
======  =========  ==========  ==========
SS      57.9 ps    -35.0 ps    -70.8 ps
FF      91.9 ps    -33.9 ps    -299.3 ps
======  =========  ==========  ==========

A next attempt should leave the placement in place (no fill removal and no
legalization of unchanged cells, so that only new buffers move) and repair
with both corners loaded. The late branch of ``hold_q`` can also be taken
out at the clock tree stage, where it costs no routing.
