..
   ============================================================================
   tile-01.rst : first placement of box_tile
   ============================================================================

=====================================
Run tile-01: First Placement of Tile
=====================================

The first tile RTL (23,687 placed cells) was taken through synthesis and the
flow's own stages to detailed placement with 8 threads. Timing at the slow
corner, with 5% OCV, ideal clocks and parasitics estimated from placement,
failed in stage 1 of every multiply-add.

The timer's summary and worst path were as follows::

   setup_wns_ps      -52.5
   setup_tns_ps      -1597.7
   hold_wns_ps       9.4

   box[0]$_DFF_P_/QN (SDFHx1)                        57.1
   _0814_/Y (AOI21x1_SL, fan-out 4, slew 130 ps)    186.1
   plane[0].u_entry/place5048/Y (BUFx2, fan-out 11) 258.8
   ... carry-save tree, final add, clamp select ...
   plane[0].u_entry/stage1_product[22]/D            938.6  required 886.1

Every failing endpoint was a ``stage1_product`` bit. Stage 2 had 25 ps and
the hit register 38 ps of slack. The path was reported to the RTL owners with
its stage and delay. Stage 1 holds the select of the child offset by the
direction's sign, the 8 x 16 bit partial products, the carry-save tree and the
24-bit final add. A suggestion was added to move the select ahead of the
child register, where the ``child_box`` input has 465 ps inside the tile.

The next tile RTL splits the final add into a compound adder, and its first
placement (tile-02) met setup with 26 ps, as listed below.

=========  ==========  ==========  ========  ========
Run        WNS         TNS         Hold      Cells
=========  ==========  ==========  ========  ========
tile-01    -52.5 ps    -1,598 ps   9.4 ps    23,687
tile-02    26.2 ps     0 ps        9.5 ps    29,184
=========  ==========  ==========  ========  ========

Not checked in this run: routing, clock tree, any corner but the slow one.
