..
   ============================================================================
   top-grid-01.rst : memory column grid judged at the grid stage
   ============================================================================

=====================================================
Run top-grid-01: Memory Column Grid at the Grid Stage
=====================================================

The block's grid of commit aeb0b3c and the bump pattern of commits f4fac86
and 9ac3c68 were built at the grid stage (``5_pdn``), and their static drop
was estimated before any placement with them. The derivation stands in the
floorplan document, section 3.9, and the bump pattern in the integration
notes, section 6. Every drop below is an estimate, not sign-off.

Cause
=====

The first pass dropped 4.01% on VDD and 7.89% on VSS against the top's
2.25% (runs top-signoff-02 and make-signoff-01, read again in run
top-signoff-03), worst at the west SRAMs on VSS. Its SRAM grid drew M8 and
M9 straps of its own, and pdngen removes the core grid's straps of those
layers over each macro and its halo. The routed database of run
top-signoff-03 shows the result over ``g_bank[0].u_macro_a`` and
``u_macro_b`` (VSS, x and y in um)::

   VSS M8  y18.90 (9.5..34.8)   y18.90 (52.7..78.0)   ...
   VSS M9  10.26 (18.1..94.8)   21.06 (18.1..94.8)   31.86 (18.1..94.8)   53.51 (18.1..94.8)

Each macro's M8 and M9 was an island, and no M8 crossed the pin channel at
x = 35 to 45 um. The current of the west macros reached the first VSS bump
column at x = 50 um through the core's M6 (0.288 um at 10.8 um), so the
drop of about 1 mV per um that the earlier records put on M8 lay on M6. The
bumps of the two rails also stood half a pitch apart in x and y, so VSS had
no pad over the west macros at all.

Fix
===

Commit aeb0b3c gives each SRAM M5 straps (0.12 um at 5.4 um) and M7 straps
(0.544 um at 10.8 um) of its own, joined through the core's M6, which now
crosses the column whole, and leaves M8 and M9 to the core grid at half
their former pitch (1.6 um at 5.4 um) over the whole block. Commits f4fac86
and 9ac3c68 put both rails in common bump columns, alternating every 25 um
along a column, with columns and rows centred on the outline. The bump
script stops if either rail has no pad over the memory column.

Method
======

OpenROAD's ``analyze_power_grid`` was tried first and could not be used.
Its drop at the SRAMs did not follow their load::

   SRAMs at 6 and 3.5 mW               Total power : 3.70e-02 W   Worstcase IR drop: 9.89e-02 V
   SRAMs at a millionth of that power  Total power : 3.70e-08 W   Worstcase IR drop: 9.63e-02 V

The network that it builds was therefore written with ``write_pg_spice``
(which stops with ``map::at`` before its sinks) and solved with ngspice
(KLU, about 10 s for 1.2 to 1.8 million resistors). The loads and sources
were added to that network as listed below.

==================  =================================================================
Item                Model
==================  =================================================================
SRAMs               8.57 and 5.00 mA at each macro's terminal node (the specification's
                    6 and 3.5 mW at 0.70 V)
Tiles               19.5 mA each (13.65 mW, the tile's sign-off in run top-signoff-03)
Standard cells      vectorless power at SS (56.9 mW in all) on the nearest rail node, from
                    the routed first pass, and by instance name on the placement of the
                    three-row floorplan (scaled to the same total)
Sources             an ideal source at the M9 node nearest each feed point of the bump
                    model
Resistance          the database's for M1 to M7, and the platform's extraction rules for M8
                    (0.338 ohm/sq) and M9 (0.356 ohm/sq), which the database leaves at zero
==================  =================================================================

The estimate was calibrated on the first pass's grid stage with the first
pass's bump model, against the sign-off figures of run top-signoff-02. It
finds the same worst macros, and the sign-off reads 1.43 to 1.66 times the
estimate at every SRAM, on both rails. That matches the sign-off's larger
macro current (about 13 mA at the west macros against 8.57 mA here).

==============================  =================  =================  =================  =================
SRAM (first pass)               Sign-off VDD (mV)  Estimate VDD (mV)  Sign-off VSS (mV)  Estimate VSS (mV)
==============================  =================  =================  =================  =================
``g_bank[0].u_macro_a``         13.4               9.1                55.2               36.4
``g_bank[1].u_macro_a``         14.2               9.0                46.5               29.7
``g_bank[0].u_macro_b``         15.3               10.6               20.2               13.1
``g_bank[1].u_macro_b``         15.4               9.8                20.9               13.2
``g_bank[0].u_macro_c``         24.5               16.4               12.0               7.5
``g_bank[1].u_macro_c``         22.1               13.6               13.4               8.1
``u_ray_store``                 13.3               9.3                13.4               8.9
Worst point                     28.1 (rows)        28.7 (rows)        55.2 (SRAM)        36.4 (SRAM)
==============================  =================  =================  =================  =================

Results
=======

The new grid was built on the first floorplan's tapcell database and on a
trial tapcell database of the three-row floorplan (die 480.33 x 278.10 um),
which is not yet part of the flow. The bump script gave::

   first floorplan   VDD: 44 bumps, 12 over the memory column, 528 feed points
                     VSS: 44 bumps, 9 over the memory column, 528 feed points
   three macro rows  VDD: 60 bumps, 10 over the memory column, 696 feed points
                     VSS: 50 bumps, 10 over the memory column, 580 feed points

The drops at the SRAMs, with every load of the table above, are listed
below against the top's 15.75 mV.

==============================  ==============  ==============  ==============  ==============
Grid and floorplan              VDD at SRAMs    VSS at SRAMs    Worst VDD       Worst VSS
==============================  ==============  ==============  ==============  ==============
First pass, two macro rows      9.0 to 16.4 mV  7.5 to 36.4 mV  28.7 mV         36.4 mV
New grid, two macro rows        2.9 to 3.7 mV   2.9 to 3.3 mV   26.5 mV         25.7 mV
New grid, three macro rows      2.3 to 3.4 mV   2.1 to 3.3 mV   38.2 mV         37.1 mV
==============================  ==============  ==============  ==============  ==============

With the SRAMs as the only load, the new grid gives 2.0 to 3.3 mV on both
rails and both floorplans. Scaled by the calibration's 1.66, the SRAMs of
the new grid reach at most 6.1 mV (0.9%). The tiles' terminals read 9.9 to
14.8 mV. The worst points
are no longer at the SRAMs but in standard cell rows: the rows between the
tile rows at x = 165 um (two macro rows), and the band under the south tile
row at x = 240 to 251 um, y = 34 to 64 um (three macro rows). In the three
macro rows the rows in the SRAM pin channels reach 21.5 mV (x = 90 um,
y = 107 um). Near the worst point of the band the drop builds up as
follows::

   M9, M8   1.3 to 1.8 mV
   M6       9.9 mV
   M5       10.5 to 20.6 mV
   rails    11.5 to 38.2 mV

M8 and M9 take less than 2 mV there, and the rest lies on the core's M5 and
M6 straps at 10.8 um and on the rails, with standard cells at vectorless
activity.

Trial: Denser Core Straps
=========================

To see what the standard cell rows need, the three-row floorplan was also
built with the core's M5 and M6 at 5.4 um and its M7 at 10.8 um, the
column's pitches, over the whole block. With the same loads the worst drop
fell from 38.2 to 13.1 mV on VDD and from 37.1 to 11.9 mV on VSS, the rows
in the pin channels to 8.1 and 8.5 mV, and the SRAMs to 1.4 to 2.2 mV. It
doubles the supply's share of the M5, M6 and M7 tracks (to about 6%, 12% and
13%), which the block's signal routing uses, and it was not routed, so it is
not part of this change.

Grid Checks
===========

``check_power_grid`` passes on both nets of the new grid stage, and every
SRAM's VDD and VSS pin is on its net and joined to M5 at every crossing of
its M4 stripes::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The kit's rule deck, cut down to the rules of M4 to M9 and V4 to V9 and
run on the grid alone in a window over the west macros (x = 0 to 56 um,
y = 10 to 99.3 um), finds the same classes on the first pass's grid and on
the new one, none of them new:

===============  ==========  ========
Rule             First pass  New grid
===============  ==========  ========
V7.M8.AUX.2      220         140
V6.M7.AUX.2      24          21
V4.M5.AUX.2      4           4
V5.M6.AUX.2      2           2
V4.W.1, M4.W.1   3           3
V6.W.1, V7.W.1   23          0
===============  ==========  ========

The width markers come from vias that the window cuts in two (a first
window through the new grid's M7 at x = 60 um gave them on the new grid
instead). The cut-down deck on the whole block's grid was stopped after 5 minutes
in the enclosure rules of V8, so the grid away from the window was not
checked.

Not Run
=======

The standard cell rows away from the SRAMs still read 26 to 38 mV, above
the share, on the core grid as it stands. The sign-off command's ir check
was not run, because no routed database
has the new grid. The floorplan check, placement, routing and DRC of a
placed or routed block with the new grid were not run either, so the cost
of the SRAMs' own M7 straps to routing over the column is not known. The
bump model committed in ``signoff/bullhead_rtu.bumps.toml`` was written
from the first floorplan's grid stage, whose M9 straps the final stage
keeps, and it must be written again once the three-row floorplan is part of
the flow.
