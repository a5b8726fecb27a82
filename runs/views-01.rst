..
   ============================================================================
   views-01.rst : hand-off views against flat routed timing
   ============================================================================

=========================================================
Run views-01: Hand-off Views Against Flat Routed Timing
=========================================================

The Liberty views of both levels were written again at SS, TT and FF, and
every port arc was compared with the level's flat routed timing at the same
corner. The pin reports and the manifest of ``make views`` were run on the
same databases: the final block of run top-signoff-03 (commit 3780205) and
the tile rebuilt from commit 5ea910d in that run, which gives the figures
of run tile-route-09. Every job ran at one thread.

1. Views
========

``flow/backend/views.tcl`` already wrote each view in a session of its own
with one corner, from a views SDC without a driver on the clock ports. The
tile's SDC leaves that driver out when ``tile_views`` is set, and the views
rule of ``flow/backend.mk`` rewrites the block's ``[all_inputs]`` to
``[all_inputs -no_clocks]``. Nothing held either rule, however. The session
loads the fast corner as well whenever ``FAST_LIB_FILES`` is set, and make
hands a variable of the caller's environment to every recipe. A driver left
on a clock port (a changed SDC line that the ``sed`` no longer matches) went
unnoticed. The block's TT view also read the tile's TT view without
depending on it, so a new tile could leave it written on the old one.

The views script now stops when ``FAST_LIB_FILES`` is set (FLW-0073), when
more than one corner is loaded (FLW-0074), and when a clock port has a slew
once the parasitics are read (FLW-0075). The views rules pass
``FAST_LIB_FILES`` empty, and each stamp holds the corner's libraries, the
tile's view of that corner included, and the SPEF. The views written again
are byte for byte those of run top-signoff-03, all six of them, and so are
both abstracts. Their times at one thread are listed
below.

================  ===========  ===========  ===========
Level             SS           TT           FF
================  ===========  ===========  ===========
``box_tile``      84 s         83 s         79 s
``bullhead_rtu``  219 s        167 s        187 s
================  ===========  ===========  ===========

Each guard was seen to stop a tile session: with ``FAST_LIB_FILES`` set,
and with a copy of the views SDC that drives ``core_clk`` from a BUFx4::

   [ERROR FLW-0073] views are written with one corner loaded, FAST_LIB_FILES is set
   [ERROR FLW-0075] clock port core_clk has slew_max_rise 30.064011, the SDC drives it

2. View Arcs Against Flat Timing
================================

``scripts/compare_views`` used to time the reference in OpenROAD from the
level's own database, in which the tiles are their Liberty views, and to
take the clock tree paths from ``report_clock_latency``, the command that
``views.tcl`` writes into the block's views. An error of the tile's views,
or of that command, therefore appeared on both sides.

The reference is now the flat routed timing of the level in OpenSTA, read
as ``scripts/flat_timing.tcl`` reads it: the level's ``final.v`` and
``final.spef``, and for the block the tile's netlist with its SPEF read
under the path of each of the eight copies. No Liberty view of either
level is read, and the check fails when one is given among the libraries.
The clock tree paths are the earliest and latest clock arrival over every
sink of the flat design (23,204 at the block: the registers of both levels
and the SRAM clock pins), taken from the paths at each sink with the port
edge that each started from. Setup, hold and clock-to-output are formed as
before: each port from a zero delay, no derate or uncertainty, no driver on
a clock port, and the SDC's 5 fF plus the pin's own capacitance on every
output. The limit is the specification's 10 ps for every port arc.

The inputs are searched in groups in which no two inputs reach a common
endpoint, because one search per input takes about half a second on the
flat block. The block's 677 data inputs form 18 groups (the fill port's
valid, last and data bits meet at its staging register). On the tile the
new reference gives the same 2,346 values as the old one to the hundredth
of a picosecond. A corner took 40 to 58 s on the tile and 397 to 423 s on
the block (3.4 GB).

The results are listed below, as the view less the flat figure.

================  ======  ======  ===============  =========================================
Level             Corner  Arcs    Outside 10 ps    Worst arc
================  ======  ======  ===============  =========================================
``box_tile``      SS      2,346   0                -6.23 ps, ``ray_out_valid`` clock-to-output
``box_tile``      TT      2,346   0                -7.24 ps, the same arc
``box_tile``      FF      2,346   0                -8.14 ps, the same arc
``bullhead_rtu``  SS      3,306   26               -77.44 ps, ``scan_in[0]`` setup (rise)
``bullhead_rtu``  TT      3,306   28               -65.65 ps, ``scan_in[0]`` setup (fall)
``bullhead_rtu``  FF      3,306   28               -50.94 ps, ``scan_in[0]`` setup (fall)
================  ======  ======  ===============  =========================================

The count of arcs outside the limit is compared below with that of the old
reference. The old one was run on the block of run top-signoff-02 only, and
on the tile of this run at SS only.

================  ==============================  ==============  ========  ========  ========
Level             Reference                       Database        SS        TT        FF
================  ==============================  ==============  ========  ========  ========
``box_tile``      the level's OpenROAD session    top-signoff-03  0         not run   not run
``box_tile``      flat, OpenSTA                   top-signoff-03  0         0         0
``bullhead_rtu``  the level's OpenROAD session    top-signoff-02  0         4         4
``bullhead_rtu``  flat, OpenSTA                   top-signoff-03  26        28        28
================  ==============================  ==============  ========  ========  ========

The tile's reference is its own netlist, so its setup, hold and clock tree
arcs agree exactly, and only the load tables of the outputs differ. The
arc nearest the limit is the clock-to-output of ``ray_out_valid``, which
the view gives 6 to 8 ps short at 5 fF.

The block's arcs outside the limit fall into four groups. The table gives
the largest difference of each group at each corner and the number of arcs
outside the limit.

=====================================  ===========  ===========  ===========
Arcs                                   SS (ps)      TT (ps)      FF (ps)
=====================================  ===========  ===========  ===========
``scan_in[0:3]`` setup and hold        -77.4 (16)   -65.7 (16)   -50.9 (16)
``scan_out[0:3]`` clock-to-output      -21.9 (8)    -19.4 (8)    -17.4 (8)
``result_data[2]`` and ``[24]``        -9.6         -11.0 (4)    -11.9 (4)
clock-to-output
``core_clk`` latest clock tree path    -14.9 (2)    -1.8         0.0
``core_clk`` earliest clock tree path  0.0          -4.9         -9.4
=====================================  ===========  ===========  ===========

All but the result bits are paths that enter or leave a tile, which the
block's view takes from the tile's view. The tile's views are written with
a BUFx4 on each input and an ideal clock port, and ``write_timing_model``
gives them scalar constraint arcs and clock tree paths. In the block the
tile's pins see far other conditions. The port buffer of ``scan_in[0]``
drives 43 fF of wire to tile 0, and the flat path reaches the tile's first
buffer with a slew of 601 ps (SS)::

        1   43.0  212.0   58.4   60.4 ^ input3062/Y (BUFx3_ASAP7_75t_R)
                  601.0  184.0  244.5 ^ g_tile[0].u_tile/hold4618/A (BUFx2_ASAP7_75t_R)
        1    2.3   41.7  117.3  361.8 ^ g_tile[0].u_tile/hold4618/Y (BUFx2_ASAP7_75t_R)

The tile's view counts its internal buffers at the slew of a BUFx4, so the
block's view puts the data about 77 ps earlier at SS than it arrives. Tile
7's ``scan_out_buffer_1`` (BUFx4) drives 28.6 fF of the top's wire to the
east edge, which the tile's load table, anchored at the pin, does not carry
through the wire inside the tile. The block's view puts its latest clock
sink at tile 7's clock pin plus the tile's clock tree path, which was found
with an ideal edge at the tile's port. In the block, tile 0's first clock
buffer sees a slew of 44 ps at SS, and the latest sink of the flat design
comes 14.9 ps later than the view says. The result bits missed by the same
amounts in run top-signoff-02, in which their BUFx2 output buffers were
found 125 to 137 um from the ports. On that database the old reference
found these four arcs alone outside the limit, at TT and FF.

The scan ports are static in functional operation and shift at 200 MHz, so
the 77 ps do not bind a path of the SM. The rule of the specification
covers them, however, and the block's views fail it at every corner. Two
fixes are open, and neither was made in this run: buffering the four scan
routes next to tiles 0 and 7 in the block's flow, so that the tiles' pins
see the conditions that their views assume, or writing the block's views
from the flat design instead of the tiles' views.

The second was tried outside the flow. A view written by
``write_timing_model`` in OpenSTA from the flat block at SS agreed exactly
on every setup, hold and clock tree arc (its latest ``core_clk`` path is
the flat 524.92 ps), but its clock-to-output tables came out 10 to 16 ps
long at 496 arcs, which was not traced. In OpenROAD the flat block links
only with ``link_design -hier``, which the tool marks as in development,
and 758 drivers were then only partly annotated from the SPEF files. The
views script was therefore left on the tiles' views.

To show the check failing, a copy of the tile's SS view with the setup arc
of ``child_valid`` (rise) raised by 15 ps, from 72.63 ps to 87.63 ps, was
compared::

   child_valid              setup            rise  core_clk/rise     87.63     72.63    15.00  FAIL
   FAIL ss: 2346 arcs, 1 outside 10 ps

The script exits with 1 then, and with 2 when a file, a library corner, the
parasitics of a loaded net, a clock sink's clock or the measurement's end
record is missing, when the SDC drives a clock port, or when a level's own
view is among the libraries (tried with the tile's SS view among the
block's libraries: ``FAIL: build/box_tile/box_tile_ss.lib is a timing view
of a level, not a cell library``).

3. Pin Reports
==============

``scripts/pin_report.tcl`` now writes, beside the list of every pin, a
table of each west pin with its east twin's offset and layer. It fails on a
pin with more than one shape, because only one is compared, and on a twin
rule that matches no pin. The block's pins are held to a list of every pin
(``build/bullhead_rtu/pin_list.txt``), which ``scripts/write_pin_order.py
--pins`` writes from the port list of ``rtl/bullhead_rtu.sv`` with each bus
width evaluated from the module's parameters. Every listed pin must stand
on its edge, every placed pin must be listed, and the south edge must hold
the listed south pins in the listed order. The port-level pin-order file
(``pin_order.txt``, the hand-off's ``bullhead_rtu.pinorder``) comes out of
the same script byte for byte as before, and the pin list stops when its
port sequence differs from it.

The results on the final databases are listed below.

================  ========  =================  ====================  ==========
Level             Pins      West-east twins    South pins in order   Mismatches
================  ========  =================  ====================  ==========
``box_tile``      773       347                none                  0
``bullhead_rtu``  974       59                 853                   0
================  ========  =================  ====================  ==========

Every twin stands at its west pin's offset on M4. The block's twins are the
ring (50) and its nine scan chains, the tile's the ray bus and its four
scan chains.

Each check was run once on a bad input, as listed below.

=======================================  ================================================================
Bad input                                Result
=======================================  ================================================================
Tile, ``ray_out_data[5]`` moved          FAIL: ``ray_in_data[5]`` at 2.460 um on M4, ``ray_out_data[5]``
up 0.048 um                              at 2.508 um on M4
Block, ``ring_out_data[3]`` moved        FAIL: ``ring_in_data[3]`` at 187.980 um on M4,
up 0.048 um                              ``ring_out_data[3]`` at 188.028 um on M4
Block, pin list with ``result_valid``    FAIL: 3 mismatches, ``request_node[8]`` is not in the pin
and ``result_ready`` swapped and         order, and south positions 600 and 601 hold the swapped pins
``request_node[8]`` left out
Tile's twin rules on the block           FAIL: no pin of box_tile matches the twin rule
                                         ``^ray_in_ ray_out_``
=======================================  ================================================================

4. Manifest
===========

``make views`` now empties ``views/`` and has ``scripts/write_manifest.py``
write ``views/MANIFEST``, a table of the 19 hand-off files with level,
contents, corner or mode, run, commit and the first 16 digits of each
file's SHA-256. The script fails on a missing file, on a file that is not
part of the hand-off, and on a Liberty view that holds another level or
corner, and it reads each view's nominal conditions (seen to fail on each
in a scratch copy). The databases may be older than the views, so their run
and commit are given to make. The hand-off of this run was written with::

   make views VIEWS_RUN=views-01 TILE_RUN=top-signoff-03 TILE_COMMIT=5ea910d \
              TOP_RUN=top-signoff-03 TOP_COMMIT=3780205

5. Failed and Not Checked
=========================

The block's views fail the specification's 10 ps at every corner (26, 28
and 28 arcs), as section 2 explains. The tile's views pass.

The flat path of ``scan_in[0]`` reaches a buffer inside tile 0 with a slew
of 601 ps at SS, above the 320 ps limit. The block's sign-off times the
tiles by their views and so cannot see it. Whether the flat block has more
such pins was not checked.

The first run of the block at SS, which still searched every input that
shares an endpoint on its own, stopped after 38 minutes with a Tcl error
(``Error: compare_views.tcl, 397 invalid command name "nt"``).
It did not recur in the runs since, and its cause was not found.

Not checked:

- The views at other points of their tables than the SDC's input slew and
  5 fF load, their output transition tables and pin capacitances, and the
  minimum clock-to-output, which the views do not carry.
- Faults common to the writer and the reference. Both are OpenSTA on the
  same SPEF, libraries and SDC, and both form the arcs in the same way
  (arrival less capture latency plus the check), so an error of the delay
  calculator, of the extraction or of that definition would not show. For
  the tile the two time the same netlist and differ only in the tables.
- The databases' run and commit in the manifest, which rest on the values
  given to make.
- ``make signoff``, CI and the sign-off command, which were not run.
