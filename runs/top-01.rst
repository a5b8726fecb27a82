..
   ============================================================================
   top-01.rst : first placement of bullhead_rtu
   ============================================================================

=====================================
Run top-01: First Placement of Block
=====================================

The block was synthesized with the tile as a black box from the views of the
placed tile (tile-05), and taken through the flow's own stages with 8
threads. The floorplan came out at 540.11 x 213.03 um. Two problems stopped
the run.

Global placement ended with a worst slack of -385 ps and a total of about
-1,236 ns. Sorting the failing endpoints by their startpoint showed that
every one of them started at ``scan_en``::

    2826 u_child_line          -385.4  from scan_en
    1503 u_transform           -383.7  from scan_en
    1092 g_tile[*].u_sorter_stage  -318.5  from scan_en
    ...
       1 node_fill_ready        -66.4  from u_core_reset/u_sync/q

The functional SDC gave ``scan_en`` the request budget of 380 ps and one
core cycle to reach about 11,600 scan enables across the outline, which the
tree cannot do. Scan enable is static in functional operation and changes
only at the shift period around capture, so both levels now give its paths
two core cycles (``set_multicycle_path 2 -setup``, hold at the launch edge),
with the reason written in the SDC.

Detailed placement then ran for over 20 minutes without progress::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

A scratch copy of the input database legalized in 5 s once the seven partial
blockages over the SRAM pin channels (50% density) were removed, and in 6 s
with them made soft, so the detailed placer stalls on cells under a partial
blockage. The pin channels were made soft blockages for the next run.

The figures before and after the fixes are listed below.

=========  =========================  ==========================  ================
Run        WNS after global place     Cause of the worst paths    Legalization
=========  =========================  ==========================  ================
top-01     -385 ps                    ``scan_en``, one cycle      stalled (> 20 min)
top-02     -299 ps                    ``scan_en`` to ring flops   21 s
=========  =========================  ==========================  ================

Not checked in this run: the timing report (the run stopped before it),
routing and the clock tree.
