..
   ============================================================================
   floorplan.rst : derivation of the tile and block floorplans
   ============================================================================

======================
BULLHEAD-RTU Floorplan
======================

The floorplans of ``box_tile`` and ``bullhead_rtu`` are computed by the flow
from the rules given here. The tile's core is sized from its synthesized
netlist (run tile-06). The block's outline is set by the sizes of its macros,
tiles and channels alone, so it does not move with a new synthesis, and its
figures are those of run top-floorplan-01 (``runs/``). The scripts are
``flow/box_tile/floorplan.tcl`` and ``flow/bullhead_rtu/floorplan.tcl``, with
their settings in each level's ``settings.tcl``.

1. Grids
========

Every position is placed on the grids of the ASAP7 platform listed below.

=================  ==========  ========================================
Grid               Pitch       Use
=================  ==========  ========================================
Placement site     0.054 um    core width
Row                0.270 um    core height, margins
M4 tracks          0.048 um    west and east pins, offset 0.012 um
M5 tracks          0.048 um    north and south pins, offset 0.012 um
Row and M4 common  2.160 um    block margin, macro rows, strap pitch
=================  ==========  ========================================

2. Tile
=======

2.1 Core Size
-------------

The tile core holds the swapped and tapped netlist at 60% utilization and is
as near square as the site and row grids allow. The scan swap replaces every
DFFHQNxN by SDFHxN, and its growth is counted before the core is sized. Taps
stand every 25 um in alternate rows, so a row holds one tap for every 50 um
and an endcap at each end.

The size follows from the figures below.

===========================================  ===============
Item                                         Value
===========================================  ===============
Synthesized cell area                        3,557.0 um2
Scan growth, 1,658 flops                     120.9 um2
Taps and endcaps, 1,043 of 0.029 um2         30.5 um2
Core area at 60%                             6,180 um2
Core, rounded up to sites and rows           78.624 x 78.840 um
Margin on every side (4 rows)                1.080 um
Die                                          80.784 x 81.000 um
===========================================  ===============

The margin keeps the endcaps and the first cells clear of the 0.24 um pin
shapes and of each pin's first via. Before global placement the buffers that
ABC inserted are removed, and port and repair buffers take their place, so
the placed utilization stays near the target (59.5% in run tile-06).

2.2 Pins
--------

The ray bus and the scan chain use the west and east edges on M4. The west
edge carries ``ray_in_valid``, ``ray_in_data[0]`` to ``[341]`` and
``scan_in[0]`` to ``[3]`` from south to north, 347 pins spread evenly over
the M4 tracks of the core's height (1,642 tracks, one pin every 4.7 tracks).
Each east pin (``ray_out_*``, ``scan_out*``) is placed at the offset and on
the layer of its west twin, so tiles chain across a plain channel with
straight wires.

The north edge carries 79 pins on M5 in three groups, listed below.

=================================  =============================  =====
Group                              Span of the north edge          Pins
=================================  =============================  =====
``child_valid``, ``child_box``     core west end to 45% of width   49
``core_rst_n``, ``hold``,          middle 10% of the width         4
``core_clk``, ``scan_en``
``hit_valid``, ``hit``,            55% of width to core east end   26
``hit_distance``
=================================  =============================  =====

The clock pin sits in the middle of the edge, where the tile's tree starts.
North pins keep one track clear of each M5 supply strap.

2.3 Power Grid
--------------

The rails are M1 and M2 followpins of 0.018 um. M5 straps of 0.12 um, a
VDD and VSS pair 0.072 um apart, run across the whole tile from the core's
west edge to its east edge: the first pair starts on the west edge of the
core, the last ends on or just short of its east edge, and the pitch is the
widest multiple of the 0.048 um M5 track pitch that splits the core width
into equal steps of at most 8.64 um (``edge_to_edge_strap_pitch`` in
``flow/common/procs.tcl``). On the present core of 78.624 um that is eleven
pairs at 7.824 um. The straps reach the die edge and are the tile's supply
pins, so the top can join them anywhere along their length.

The pitch follows from the tile's share of static IR drop, 0.75% of 0.70 V
or 5.25 mV. A placed tile draws about 25 mW at the typical corner with 20%
input activity (``report_power`` on run tile-03, before the clock tree), and
30 mW is taken here. Over 6,200 um2 that is 6.9 uA/um2 at 0.70 V. Each VDD
rail feeds 0.54 um of row height, so it carries 3.7 uA per um of length. With
M1 and M2 in parallel (70.4 and 46.2 ohm/um, together 27.9 ohm/um) and a
strap at each end of a 7.824 um span, the drop in the middle of the rail is

   3.7 uA/um x 27.9 ohm/um x (7.824 um)^2 / 8 = 0.79 mV

which is 15% of the budget and leaves the rest for the via stacks from M2 to
M5 and for a workload whose activity exceeds the 20% taken here.

The grid before this one had straps every 10.8 um from 5.4 um, so the rails
ran 4.1 um past the last pair to the east edge of the core with no strap
beyond. Such an open end drops I R L^2 / 2 rather than I R L^2 / 8. Sign-off run
tile-signoff-02 measured 0.90% on VDD and 0.99% on VSS there, 3.4 um east of
the last strap, against the 0.75% share. The static IR drop itself is
measured by the sign-off command.

3. Block
========

3.1 Arrangement
---------------

The memory column stands at the west edge, three macro rows high, on a port
strip that holds the node fill and ray load ports over their pins. East of it
the two tile rows stand with the logic channel between them and a bus strip
on each side. The north row closes the core at the top, and the band of top
logic under the south row takes the rest of the height. The macros and tiles
are found by query: the SRAMs by their fakeram masters and their hierarchy
(``g_bank[b].u_macro_a``, ``_b``, ``_c`` and ``u_ray_store``), the tiles by
the ``box_tile`` master, and the tiles' chain order by following the ray bus
from the tile whose ``ray_in_valid`` is driven by top logic.

The column's rows are listed below from south to north. Each width counts
the 10 um pin channel on the east side of every macro.

===  ====================  ==========================================
Row  Macros, west to east  Width
===  ====================  ==========================================
1    C0, C1, R             2 x (16.72 + 10) + (33.25 + 10) = 96.69 um
2    A0, B0                2 x (33.25 + 10) = 86.50 um
3    A1, B1                86.50 um
===  ====================  ==========================================

Every request reads the ray store and the A and B macros of one bank, while
the C macros are only written by node fills. The ray store therefore ends the
bottom row, where its pin channel opens onto the band and the transform, and
it stands next to the port strip that loads it. The two C macros share its
row, so that each bank's A and B macros fill a row of their own.

3.2 Sizes
---------

The sizes of the block's regions follow from the rules below.

===========================  =========  ==============================================================
Region                       Size       Rule
===========================  =========  ==============================================================
Macro halo                   2.16 um    the row and M4 common grid, above the platform's 2 um
Plain channel between tiles  4.32 um    two macro halos: it carries only straight ray bus wires
SRAM pin channel             10.0 um    the specification's channel on each macro's pin edge
Memory column width          96.69 um   the widest macro row, row 1
Port strip under the column  10.80 um   the port modules' 568 um2 at 60% over the column's width
                                        (9.79 um), rounded up to the halo grid
Macro row pitch              88.416 um  one macro (84 um) and two halos on the M4 grid, plus two M4
                                        pitches (section 3.4)
Memory column height         273.79 um  port strip, halo, two row pitches and one macro
Bus strip, west and east     21.60 um   347 bus wires at half of the M5 and M7 tracks, rounded up
                                        to the plain channel: 347 / (0.5 x (1/0.048 + 1/0.064))
Tile rows                    336.10 um  4 x 80.784 + 3 x 4.32
Logic channel                40.0 um    section 3.3
Band under the south row     72.00 um   the rest of the core height (section 3.3)
Margin on every side         2.16 um    the row and M4 common grid
===========================  =========  ==============================================================

The port strip and the logic channel are numbers of the settings and the row
pitch follows from the grids, so the outline does not move with the netlist.
The floorplan stage reports how full each region is (section 3.3) and warns
when one exceeds 60%.

The outline then follows as below.

============  ================================================================
Dimension     Value
============  ================================================================
Core width    column + 2 bus strips + tile rows = 96.69 + 43.20 + 336.10 =
              475.99 um, 476.01 um on the site grid
Core height   column height 273.79 um, 274.05 um on the row grid (1,015 rows)
Die           480.33 x 278.37 um, 133,709 um2, aspect ratio 1.726:1
============  ================================================================

The specification asks for a rectangle of about 2:1, read here as 1.7:1 to
2.3:1, and the block's locked limits hold its die area to at most
140,000 um2 (goal ``die_area_um2``). ``scripts/check_floorplan.tcl`` checks
both. With two macro rows the column was 156.47 um wide and the die
540.11 x 210.87 um, 2.56:1. A third row makes the column 60 um narrower and
93 um taller, and the column then sets the height of the block.

3.3 Spare Width and Height
--------------------------

East of the column the tile rows take 2 x 81.0 = 162.0 um of the core's
274.05 um. The remaining 112.05 um is shared between the logic channel and
the band. The logic channel is widened from the specification's 25 um to
40 um, because the clock spine runs along it and the clock plan clusters the
top's registers on the spine. It is not widened further, because the ray bus
turns north through the east bus strip beside it. At 40 um the longest turn,
from tile 3's lowest east pin to tile 4's, is 2 x 81.0 + 40 = 202 um, about
78 ps unbuffered on M4 by the estimate of BULLHEAD-RTU Constraints,
section 4.2, against 135 ps between two hop registers. The band takes the
other 72.00 um. The transform, the largest module of the top, can then form
a compact block beside the column and under tile 0, where the ray bus enters
the tile rows, instead of a strip 19 um high along the whole band.

The load of each region at the netlist of run top-floorplan-01 is listed
below, with the register ring counted in the band, where its pins are.

=============  ===============  ====================================================  =========  =====
Region         Size (um)        Modules                                               Cells      Fill
=============  ===============  ====================================================  =========  =====
Port strip     96.69 x 10.80    ``u_node_fill_port``, ``u_ray_load_port``             568 um2    54%
Band           379.32 x 72.00   ``u_transform``, ``u_transform_input``,               4,525 um2  17%
                                ``u_request_queue``, ``u_hold``,
                                ``u_result_buffer``, ``u_arbiter``,
                                ``u_core_reset``, ``u_register_ring``, ``u_events``
Logic channel  336.10 x 40.01   ``u_child_line``, ``u_slot_line``, the sorter stages  3,012 um2  23%
=============  ===============  ====================================================  =========  =====

The spare width is the 10.19 um by which rows 2 and 3 are narrower than
row 1. It stands east of the pin channels of B0 and B1 and widens them to
20.19 um, where the banks' read registers and bank selects are placed. The
site grid adds 0.02 um to the core width.

3.4 Macro Placement
-------------------

Every SRAM is placed MY, which mirrors its pins from the west to the east
edge, facing the transform. Row 1 stands 12.96 um above the core's south edge
(the port strip and a halo), flush with the core's west edge. Rows 2 and 3
stand 88.416 um and 176.832 um above it. The macros' south-west corners are
listed below.

=====  =========  ==========
Macro  x (um)     y (um)
=====  =========  ==========
C0     2.160      15.120
C1     28.880     15.120
R      55.600     15.120
A0     2.160      103.536
B0     45.410     103.536
A1     2.160      191.952
B1     45.410     191.952
=====  =========  ==========

Row 1 starts on the 2.16 um grid and the rows are a whole number of M4
pitches apart, which keeps every SRAM pin on a track. One macro and two halos
give a pitch of 88.32 um, but at that pitch row 2's lower halo edge falls
0.03 um above a rail. The M5 straps stop at that halo, so the grid dropped the
via stack of the rail where the pin channels of C0 and C1 end under A0 and
B0 (PDN-0195), and six cells there lost VDD (run top-floorplan-01). The pitch
is therefore raised by M4 pitches until every halo edge stands at least a
third of a row (0.09 um) above the rail below it, which gives 88.416 um.

The tiles are placed as listed below. Each position is moved to the nearest
point at which the tile's own M4 and M5 tracks fall on the block's tracks,
which shifts a tile by less than 0.048 um.

======  ===========  ============  =============  ===========================
Tiles   Orientation  x, west edge  y, south edge  Chain direction
======  ===========  ============  =============  ===========================
0 to 3  R0           120.48 um     74.16 um       west to east
7 to 4  R180         120.46 um     195.17 um      east to west
======  ===========  ============  =============  ===========================

Tiles in a row stand 85.10 um apart, and the north row ends 0.04 um below the
core's top. Both rows face their north edges into the logic channel. The bus
leaves tile 3 on the east edge, turns north in the east bus strip and enters
tile 4, whose west edge faces east.

3.5 Keep-outs
-------------

The keep-outs are listed below.

==========================  ================================================================
Keep-out                    Form
==========================  ================================================================
Macro halo, 2.16 um         rows cut around every macro and tile by the tap cell step
Plain channels              hard placement blockage over each channel
==========================  ================================================================

The SRAM pin channels carry no blockage. The read data of every macro must
be registered at the column, and a channel that keeps logic out sends 256
weak macro outputs across the neighbouring macros to registers east of the
column (run top-02: 80 fF on ``rd_out`` and 234 ps of negative slack).

3.6 Pins
--------

The south edge carries the request, ray load, node fill and result buses and
``core_clk`` and ``core_rst_n``, 853 pins on M5. They stand in the order of
the port declarations of ``rtl/bullhead_rtu.sv`` from west to east, bit 0
first within a bus. ``scripts/write_pin_order.py`` writes that order from the
RTL into the pin-order file, and the floorplan reads it. The 598 node fill and
ray load pins are spread evenly under the memory column, one every 3.4 M5
tracks, over the port strip. The 255 clock, reset, result and request pins
are spread evenly over the 379.32 um east of the column, one every 1.49 um.
``core_clk`` comes first among them, at x = 98.9 um, at the west end of the
band beside the SRAM clock gates and the west end of the tile rows.

The west edge carries ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
``scan_en`` and ``scan_in`` in declaration order, 62 pins on M6 between
15.12 um and 72.00 um, at the height of the band, where the register ring is
placed. The column now fills the whole west edge, and every SRAM row blocks
M1 to M4, so the pins cross the bottom macro row on M6. Each ``ring_out_*``
and ``scan_out`` pin on the east edge stands at the offset and on the layer
of its west twin.

3.7 Result Port
---------------

The port register of every result output stands at its pin, so that the
clock-to-output arcs hold no long wire. The floorplan places two cells of
each output FIRM under its pin, found from the port by query: the cell that
drives the port (the inverter behind the register's QN output, row 1 of the
core) and the select that feeds the register's D input (row 3). The register
between them is placed by the global placer, and the output buffer of the
port stands between the driver and the pin. The register itself cannot be
anchored by the floorplan, because the scan stage replaces every flop by a
new instance.

Every result output's driver and the register behind it must stand within
10 um of the pin, as the Manhattan distance between centres.
``scripts/check_floorplan.tcl`` holds the placed design to it. The distances
measured are given in run top-floorplan-01.

3.8 Power Grid
--------------

The block's grid runs from the rails to M9, as listed below.

=====  ==================  ===========  ==========  ====================================================
Layer  Direction           Width        Pitch       Role
=====  ==================  ===========  ==========  ====================================================
M1 M2  horizontal          0.018 um     rows        followpin rails
M5     vertical            0.12 um      5.4 um      joins the rails
M6     horizontal          0.288 um     5.4 um      crosses every tile and joins its M5 supply pins
M7     vertical            0.544 um     10.8 um     joins M6 to M8
M8     horizontal          1.6 um       5.4 um      upper mesh
M9     vertical            1.6 um       5.4 um      upper mesh and the block's supply pins
=====  ==================  ===========  ==========  ====================================================

The core's M5, M6 and M7 take the memory column's pitches over the whole
block. With M5 and M6 at 10.8 um and M7 at 21.6 um, the standard-cell rows
read 26 to 38 mV by the estimate of run top-grid-01, above the 15.75 mV
share, almost all of it on the rails and the M5 and M6 straps; at the
pitches above the same estimate gives 13.1 mV on VDD and 11.9 mV on VSS.
The straps then take about 6%, 12% and 13% of the M5, M6 and M7 tracks,
where global routing of the block used 12.9%, 8.7% and 5.2% of them (run
top-route-05).

Every SRAM carries M5 and M7 straps of its own, and the pitch of M8 and M9
follows from the memory column's load, as derived in section 3.9. The M9
pitch is below the 16 um width of a bump pad, so every pad lands on at
least one strap of its own rail. Vias from M6 to M8 use a cut
pitch of 0.08 um and vias from M8 to M9 one of 0.114 um, so the arrays keep
the spacing of the kit's rule deck. The block's share of static IR drop is
2.25% of the supply, and it is measured by the sign-off command with the
bumps as sources.

3.9 Memory Column Grid
----------------------

Every SRAM carries straps of its own from its M4 supply stripes up to M7,
and the block's M8 and M9 cross the memory column whole to bumps of both
rails that stand over it. The layers over a macro are listed below, each
pitch being that of the straps of one rail.

=====  ==========  ========  ========  ==============================================
Layer  Direction   Width     Pitch     Owner
=====  ==========  ========  ========  ==============================================
M5     vertical    0.12 um   5.4 um    the macro, across every M4 supply stripe
M6     horizontal  0.288 um  10.8 um   the block, whole over the column
M7     vertical    0.544 um  10.8 um   the macro, joined to M6 and M8 at every crossing
M8     horizontal  1.6 um    5.4 um    the block
M9     vertical    1.6 um    5.4 um    the block, fed at the bumps
=====  ==========  ========  ========  ==============================================

M6 stays the block's, so the rows in the pin channels and in the port strip
keep their path up, and the SRAM grid has no M8 or M9. In the first pass it
had, and its straps replaced the block's over each macro and its halo. Each
macro's M8 and M9 then formed an island that reached the rest of the block
only through M6 and M7, so the current of the west macros crossed to the
first VSS bumps at x = 50 um on M6 (55.2 mV at ``g_bank[0].u_macro_a`` in
runs top-signoff-02 and make-signoff-01). The drop of about 1 mV per um
that those runs put on M8 lay on M6.

The drop is derived as for the tile (section 2.3). The sign-off command
takes static drop at the typical corner, so the top's share of 2.25% is
15.75 mV of 0.70 V. The specification's power gives the loads below.

=======  =======  ========  =========  ===========  ==========
Macro    Power    Current   Area       Load         Density
=======  =======  ========  =========  ===========  ==========
256x256  6.0 mW   8.57 mA   2,793 um2  3.07 uA/um2  2.15 W/mm2
256x128  3.5 mW   5.00 mA   1,404 um2  3.56 uA/um2  2.49 W/mm2
=======  =======  ========  =========  ===========  ==========

The platform's technology LEF gives each layer's width and pitch but no
resistance. The sheet resistance is therefore taken from the platform's
layer RC settings for M5 to M7, and from its extraction rules for M8 and M9,
which the settings leave out. Straps of width W at a pitch p over a load J
collect J p per unit length. A run of length L fed at one end then drops
J p R L^2 / (2 W), and a span fed at both ends drops as a run of half its
length. The longest run that the whole share allows is

   L = sqrt(2 x 15.75 mV x W / (J p R))

The longest runs below take the heavier load, 3.56 uA/um2, for every layer,
which overstates the column's mean of 1.4 W/mm2.

=====  ========  =======  ==========  ===========
Layer  Width     Pitch    R (ohm/sq)  Longest run
=====  ========  =======  ==========  ===========
M5     0.12 um   5.4 um   0.463       20.6 um
M6     0.288 um  10.8 um  0.380       24.9 um
M7     0.544 um  21.6 um  0.401       23.6 um
M7     0.544 um  10.8 um  0.401       33.3 um
M8     1.6 um    10.8 um  0.338       62.3 um
M8     1.6 um    5.4 um   0.338       88.1 um
M9     1.6 um    10.8 um  0.356       60.7 um
M9     1.6 um    5.4 um   0.356       85.8 um
=====  ========  =======  ==========  ===========

A layer uses the square of its run over its longest run as its part of the
share. The grid asks for the runs below.

- M5 spans the 10.8 um between M6 straps of its rail, a run of 5.4 um.
- M6 spans the pitch of M7, a run of half that pitch.
- M7 spans the 5.4 um pitch of M8, a run of 2.7 um.
- M8 carries the current of a bump cell in x to the column of pads of its
  rail, 17 um from the midpoint between two columns 50 um apart to the edge
  of a 16 um pad. The columns are centred on the outline, and on 483 um they
  leave 8.5 um from the outer pads' edges to the block's edges.
- M9 under a pad column takes what M8 brings in from the 50 um width of the
  cell over the 16 um of the pad, 3.1 times the load of its own area, so its
  run counts sqrt(3.1) = 1.77 times. The bump pattern of the integration
  notes (section 6) leaves one rail 30 um from its end pads to the north and
  south edges of an outline 276 um high, which counts as 53 um.

The parts of the share add up as listed below, for the first pass's pitches
taken as an unbroken mesh and for this grid.

=====  ==============  =====  ===============  =====
Layer  First pass run  Share  This grid's run  Share
=====  ==============  =====  ===============  =====
M5     5.4 um          6.9%   5.4 um           6.9%
M6     10.8 um         18.8%  5.4 um           4.7%
M7     5.4 um          5.2%   2.7 um           0.7%
M8     17 um           7.4%   17 um            3.7%
M9     53 um           76.3%  53 um            38.2%
Total                  115%                    54%
=====  ==============  =====  ===============  =====

Even unbroken, the first pass's layers would use 115% of the share
(18.1 mV), three quarters of it on M9 at the ends of the pad columns. The
SRAMs' own M7 at half the block's pitch cuts the part of M6 by four. M9 has
to fall well below half of the share to leave room for the via stacks and
for the standard cells and tiles, which load M8 and M9 as well, so M8 and
M9 are doubled, a factor of 2. Widening cannot give that factor, because the
kit's rule deck holds M8 and M9 to 2.0 um, 1.25 times the present 1.6 um.
Pairs of 1.6 um straps 1.0 um apart at 5.4 um leave 1.2 um to the next
pair, above the 1.0 um spacing of wide M8 and M9. The layers of this grid
then use 54% of the share (8.5 mV) and leave 7.2 mV for the vias and the
other loads.

M8 and M9 take the pitch of 5.4 um over the whole block, not only over the
column. Both layers carry only supplies, and a tile draws about as much per
area as an SRAM (13.65 mW over 6,543 um2, 2.1 W/mm2, in the tile's sign-off
of run top-signoff-03).

Run top-grid-01 solved this grid at the grid stage with the SRAMs at the
specification's power, the tiles at their sign-off power and the standard
cells at their vectorless power, fed at the bump pattern. The figures below
are estimates, not sign-off.

==============================  ==============  ==============
Grid and floorplan              VDD at SRAMs    VSS at SRAMs
==============================  ==============  ==============
First pass, two macro rows      9.0 to 16.4 mV  7.5 to 36.4 mV
This grid, two macro rows       2.9 to 3.7 mV   2.9 to 3.3 mV
This grid, three macro rows     2.3 to 3.4 mV   2.1 to 3.3 mV
==============================  ==============  ==============

The same run read the sign-off figures of the first pass at 1.43 to 1.66
times its estimate at every SRAM, so the column is expected at no more than
about 6 mV (0.9%). The worst drop of the block then lies in standard cell
rows away from the SRAMs, on the core's M5 and M6 and on the rails, which
this grid leaves as they were.
