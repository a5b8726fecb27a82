..
   ============================================================================
   tile-route-08.rst : box_tile threshold swaps on the routed database
   ============================================================================

=================================================
Run tile-route-08: Threshold Swaps After Routing
=================================================

The whole sign-off run of the tile (run tile-signoff-01) found setup
short by 2.8 ps at SS on one path, from the ``hold`` port through the ECO's
hold buffer to ``hold_q``, where the flow's own extraction read +1.4 ps.
That path has a window of about 15 ps between setup and hold, and the
routed ECO's buffer took most of it.

``flow/backend/vt_eco.tcl`` is a stage of its own between the routed ECO
and the final database. It reads the routed database with its SPEF at both
corners and walks each path within 8 ps of setup from its end. Each cell
takes the next faster flavour of its footprint, RVT to LVT to SLVT, which
keeps every pin and wire in place, and a swap is kept only if it gains
setup and leaves the endpoint's hold above 5 ps. The margin of 8 ps covers
the difference between the flow's extraction and sign-off's. On the tile it
made one swap::

   [INFO FLW-0064] _1405_: AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L, setup 8.7 ps at hold_q$_SDFF_PN0_/D
   [INFO FLW-0050] 15_vt_eco setup_wns_ps 8.7 setup_tns_ps 0.0 hold_wns_ps 6.0 hold_tns_ps 0.0

The SLVT flavour of the same gate would have given 12.2 ps of setup and
left 2.5 ps of hold, and was refused. The final database reads +8.4 ps of
setup and +6.2 ps of hold at SS in ``flow/backend/final.tcl``. GDS and the
views were written again from it.
