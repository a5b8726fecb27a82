..
   ============================================================================
   tile-signoff-03.rst : whole sign-off run of box_tile with the new grid
   ============================================================================

==================================================
Run tile-signoff-03: Whole Sign-off Run, New Grid
==================================================

The sign-off command was run whole on the tile of run tile-route-09, whose
M5 straps run from the west to the east edge of the core, and the figures
recorded::

   signoff run signoff/box_tile.toml -j 4 --record --out build/signoff/box_tile

A first run with the same command ended ``SIGNOFF FAIL`` on ``ir`` alone,
because the pending row of the old miss was still listed (``nothing fails
under the pending row box_tile:ir: remove the row``); its drop was 0.32% on
VDD. The row was removed and the run repeated. It took 25 min and ended::

   SIGNOFF PASS box_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=============================================================  ======  ===============================================
Checks                                                         Result  Note
=============================================================  ======  ===============================================
lock, design, size, structure, equiv, rtl, crossings           PASS
bench, gatesim, coverage, mutants                              PASS    mutants: 30 of 30 and 17 of 20 caught
placement, routing, grid, parasitics, corners, lvs, drc        PASS    drc on 36 windows
clocks, electrical, sdc, constrained, exceptions, power        PASS    13.8 mW on the workload run
slack                                                          PASS    setup +6.6 ps, hold +6.5 ps
ir                                                             PASS    0.32% on VDD and 0.28% on VSS against 0.75%
frozen, macros, antenna, rebuilt, levels, goals, faults        N/A     nothing to judge on this level
record                                                         N/A     20 figures written to ``runs/signoff.csv``
=============================================================  ======  ===============================================

The drop figures come from the command's ``ir/VDD.log`` and ``ir/VSS.log``
(worst 2.24 mV and 1.99 mV at 0.70 V). Three mutants of the control draw
survive, and the check passes with them; they stay listed here as misses
of the tests::

   survivor 99 (control): rtl/box_tile.sv:65: core_rst_n stuck at 1 as the condition of 'if (reset) begin', in the logic of stage_valid
   survivor 106 (control): rtl/box_tile.sv:246: core_rst_n stuck at 1 in 'if (reset) begin', in the logic of hit
   survivor 109 (control): rtl/box_tile.sv:65: stage_valid[3] stuck at 1 in 'if (reset) begin', in the logic of hit_valid
