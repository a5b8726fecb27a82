..
   ============================================================================
   top-07.rst : block placement with the clock pin moved west
   ============================================================================

=================================================
Run top-07: Block Placement, Clock Pin Moved West
=================================================

The block was synthesized and placed again from the RTL of commit 5e79ba1,
which adds the fill port's first-beat-present bit and declares
``core_clk`` and ``core_rst_n`` ahead of the result ports. The clock pin so
moves from the east corner of the south edge (x = 536 um) to the west end
of the tile rows (x = 183 um). A first clock tree on the old placement
reached its root through three repeaters on the clock port's net, about
190 ps at SS before the first branch. The run was made with ``make
place-top THREADS=8``, with the tile read through its placed views
(``build/box_tile/abstract``).

The report stage gave::

   setup_wns_ps      -77.0
   setup_tns_ps      -915.2
   hold_wns_ps       11.2
   logic_cells       57998
   slvt_share_pct    18.0
   utilization_pct   70.4
   congestion_marks  0

Setup fails inside the transform, on the partial-product selects of the x
product tree, where an INVx2 drives 28 loads (33.3 fF, 267 ps slew) and an
AND2x2 23 loads. Run top-06 met timing on the same logic, so the placement
of the new netlist decides it. Placement has no setup repair of its own.
The clock tree stage repairs it (run top-route-01).
