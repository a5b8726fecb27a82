..
   ============================================================================
   tile-route-05.rst : partial sign-off of the routed box_tile
   ============================================================================

==================================================
Run tile-route-05: Partial Sign-off of Routed Tile
==================================================

The sign-off command was run on the routed tile of tile-route-03 with 4
cores, limited to the timing and layout groups that read the database::

   signoff run signoff/box_tile.toml -j 4 --out build/signoff-runs/tile-route-timing \
     --only timing,placement,routing,antenna

It took 7.5 min and ended ``SIGNOFF FAIL``. Placement, routing (0 router
violations), antenna, parasitics, corners and clocks passed every item of
their own and failed only because the pending list still holds rows for
them, which the command reports as ``nothing fails under the pending row``.
The constraint checks (sdc, constrained, exceptions) passed.

Two checks remain open, as listed below.

==========  ======================================================================
Check       Finding
==========  ======================================================================
slack       hold -6.6 ps at SS and -16.8 ps at FF (66 endpoints, 93 ps in all),
            worst into ``hold_q``, in both modes
electrical  42 to 45 pins over the 320 ps slew limit, worst
            ``plane[1].u_exit/_2748_/B`` at 347 ps (SS) and 363 ps (FF)
==========  ======================================================================

The command's figures are listed below.

===========================  ==========
Figure                       Value
===========================  ==========
Setup slack, func SS         21.7 ps
Hold slack, func SS          -6.6 ps
Hold slack, func FF          -16.8 ps
Clock arrival, SS            203 ps
Clock skew                   24 ps
Port skew                    13 ps
Clock slew                   20 ps
Router violations            0
Wire length                  139,840 um
===========================  ==========

The command's setup slack at SS (21.7 ps) is below the 57.9 ps of the
flow's own extraction, and its hold miss is smaller. The slew misses were
not seen by the flow, which ran no ``repair_design`` after routing.

Not run: the function and logic groups, power, IR drop, DRC and LVS of the
GDS, and the levels check.
