..
   ============================================================================
   top-route-10.rst : the block routed with delay cells for hold
   ============================================================================

===================================================
Run top-route-10: The Block Routed with Delay Cells
===================================================

The block of commit ef10074, whose hold repair may use the kit's delay
cells ``HB1xp67`` to ``HB4xp67`` (trial top-hold-01), was built from its
tile views to its detailed route by ``make -k -j2 TILE_THREADS=8
TOP_THREADS=12 signoff`` on the build folder of the last session. The tile
was not built again, and its sign-off run passed once more (382 s at 8
threads)::

   SIGNOFF PASS box_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

1. Block to Its Detailed Route
==============================

Every stage up to the route repair gave the figures of trial top-hold-01
again::

   [INFO RSZ-0032] Inserted 5312 hold buffers.
   [INFO FLW-0050] 11_cts setup_wns_ps 4.3 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   [INFO RSZ-0032] Inserted 233 hold buffers.
   [INFO FLW-0050] 12_global_route setup_wns_ps -3.2 setup_tns_ps -5.5 hold_wns_ps 11.6 hold_tns_ps 0.0
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO FLW-0050] 13_route_repair setup_wns_ps 5.5 setup_tns_ps 0.0 hold_wns_ps 15.0 hold_tns_ps 0.0

The detailed route at 12 threads took 5,027 s with a peak of 34.6 GB and
ended with no marker at its seventh pass. The table compares its passes
with those of run top-route-09.

==========  ============  ============
Pass        top-route-09  top-route-10
==========  ============  ============
0           27,229        14,853
1           4,288         1,937
2           2,724         1,032
3           845           43
4           594           1
5           under 594     1
6           under 594     0
last        1 (pass 24)   0 (pass 6)
Time        7,632 s       5,027 s
==========  ============  ============

On the extracted wires of the detailed route the block missed setup by
-29.4 ps and hold by -30.0 ps (``14_eco_before``), against -40.6 and
-20.7 ps in run top-route-09. The routed ECO that repairs them is
recorded in run top-eco-06.

2. Hold Cells
=============

The routed database holds 7,468 hold cells against 14,294, every one of
them an ``HB4xp67``. 3,378 stand below y = 40 um against 7,329, and 596 in
the window x = 60 to 90 um, y = 0 to 10 um where the markers of run
top-eco-05 lay. Counted by the first register or input buffer that each
chain drives:

===============================  ============  ============
Class (first load of the chain)  top-route-09  top-route-10
===============================  ============  ============
``u_child_line``                 2,831         1,865
``u_node_fill_port``             2,037         1,085
``u_ray_load_port``              1,661         873
``u_read_register``              1,280         678
``u_transform``                  1,059         678
port input buffers               2,143         599
other                            3,283         1,690
===============================  ============  ============

The largest class is still the scan and data hops of ``u_child_line``,
whose registers stand in one clock group. The port classes about halved, and the port
input buffers fell to less than a third, since each delay cell stands for
several of the buffers of the earlier chains. In the bottom 10 um of the strip the cell area fills 0.63 to 0.74
of each 10 x 10 um window between x = 60 and 100 um, with 193 to 222 hold
cells a window, against 0.73 to 0.79 and 350 to 510 in run top-route-09
(``14_detail_route.odb``, fill and tap cells left out).
