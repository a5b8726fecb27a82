..
   ============================================================================
   tile-signoff-01.rst : first whole sign-off run of box_tile
   ============================================================================

====================================================
Run tile-signoff-01: Whole Sign-off Run of the Tile
====================================================

The sign-off command was run whole on the tile of run tile-route-07 with
4 cores and the figures recorded::

   signoff run signoff/box_tile.toml -j 4 --record --out build/signoff/box_tile

It took 28 min and ended ``SIGNOFF FAIL``, with 23 checks passed, two
failed and one open. A first run the same morning could not build the bench
for the tile's checks, because the tile's design file named no SRAM models
for the block bench that it borrows. ``designs/box_tile.json`` now lists the
models in ``tb/models``. The verdicts are listed below.

=============================================================  ======  ===============================================
Checks                                                         Result  Note
=============================================================  ======  ===============================================
lock, design, size, structure, equiv, rtl, crossings           PASS    equivalence with ``scan_en`` at 0
bench, gatesim, coverage                                       PASS    gate runs on the synthesized and final netlists
placement, routing, grid, parasitics, corners, lvs, drc        PASS    drc on 36 of the die's 81 windows
clocks, electrical, sdc, constrained, exceptions, power        PASS    14.1 mW on the workload run
slack                                                          OPEN    setup -2.8 ps at SS, ``hold`` to ``hold_q``
ir                                                             FAIL    0.93% on VDD and 1.02% on VSS against 0.75%
mutants                                                        FAIL    23 of 30 caught against 26 (20 of 20 in control)
frozen, macros, antenna, rebuilt, levels, goals, faults        N/A     nothing to judge on this level
record                                                         N/A     20 figures written to ``runs/signoff.csv``
=============================================================  ======  ===============================================

The command's lines for the three misses were::

   OPEN  slack   fail setup/func/SS: -0.0028 ns (at least 0), hold to hold_q$_SDFF_PN0_/D;
                 1 of 5030 endpoints miss
   FAIL  ir      fail drop/VDD: 0.92614 % (at most 0.75), 6.48 mV at
                 plane[0].u_entry/stage2_magnitude[43]$_DFF_P_ (78.921, 28.35)
                 fail drop/VSS: 1.0184 % (at most 0.75), 7.13 mV at plane[0].u_entry/_2243_ (79.326, 28.08)
   FAIL  mutants fail all: 76.667 % (at least 85), 23 of 30 caught

The setup miss comes from the routed ECO's hold buffer on the same path
(run tile-route-07): the path from the ``hold`` port to ``hold_q`` has a
window of about 15 ps between its setup and its hold. Both IR figures have
their worst point at the east edge, 3.4 um beyond the last M5 strap. Seven
mutant survivors lie in the rounding of tiny results and its sticky bits,
one carry-save bit and the NaN test of the tmin key, which the bench's
cases do not reach. Each miss stands in ``signoff/pending``.
