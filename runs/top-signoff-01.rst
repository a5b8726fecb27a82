..
   ============================================================================
   top-signoff-01.rst : routed ECO, final database and first whole sign-off
   run of bullhead_rtu
   ============================================================================

=====================================================
Run top-signoff-01: Final Block and Whole Sign-off
=====================================================

The block of run top-route-02 (routed on M2 to M7, one M2 spacing marker)
was taken through its routed ECO, threshold ECO, final stage and GDS with
``make final-top THREADS=11`` at commit afe0cdc, and then through the
sign-off command, whole, with its figures recorded::

   signoff run signoff/bullhead_rtu.toml -j 11 --record --out build/signoff/bullhead_rtu

Routed ECO
==========

The routed SPEF is read with the dividers of the flat top's names escaped
(``flow/backend/flat_names.tcl``; runs/top-route-02.rst). The block's ECO
repairs hold by threshold swaps only (``flow/bullhead_rtu/eco_repair.tcl``),
since the buffer ECO's routing had stopped on DRT-1231 after 1 h 45 min::

   [INFO FLW-0050] 14_eco_before setup_wns_ps -7.8 setup_tns_ps -30.2 hold_wns_ps -8.6 hold_tns_ps -83.7
   [INFO FLW-0090] 121 endpoints below the hold margin of 5 ps
   [INFO FLW-0093] ECO: 136 threshold swaps for hold, 1 endpoints still below 0 ps
   [INFO FLW-0050] 14_eco setup_wns_ps -8.9 setup_tns_ps -59.4 hold_wns_ps -5.1 hold_tns_ps -5.1

Of the 136 swaps, 129 took a cell from LVT to RVT and 7 from SLVT to LVT.
107 were scan flops (SDFHx1), each on a path to an SRAM data input or a
fill-port register. The stage took 314 s. The threshold ECO for setup then
made 7 swaps (129 s), and the final stage took 131 s before the GDS merge.

The threshold ECO's own closing report read setup -1549.1 ps, which no
later session repeats (the final stage, reading the SPEF again, reported
setup +4.4 ps and hold -11.1 ps at SS with the tiles' Liberty views). Its
swaps are judged in a session that has replaced cells under a SPEF read
before them, and this figure shows that timing there is not to be trusted;
it is listed as a weakness of ``vt_eco.tcl``. Two of its swaps undid hold
swaps of the ECO (``u_node_fill_port/_4295_``, ``write_slot[0]``).

Sign-off Run
============

The run took 50 min, of which drc took most (2,980 s on 242 windows), and
ended::

   SIGNOFF FAIL bullhead_rtu (not signed off): 24 passed; failed: rtl, ir, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

=====================================================  ======  ======================================================
Checks                                                 Result  Note
=====================================================  ======  ======================================================
lock, design, size, structure, equiv, crossings        PASS
bench, gatesim, coverage, mutants                      PASS    mutants: 2 of 2 items; 3 survivors listed below
placement, grid, macros, parasitics, corners, lvs      PASS    lvs traces metal and vias to the cells' pins
routing, exceptions, constrained, sdc, power           PASS    221.7 mW with each tile at 13.82 mW
levels, goals                                          PASS    latency 22 cycles, 1000 tests a kilocycle
rtl                                                    FAIL    6 of 7: the two write-only ``u_macro_c`` are
                                                               found only in the final netlist
slack                                                  OPEN    setup -14.8 ps at SS (15 of 35,312 endpoints),
                                                               hold -1.7 ps at FF (1 endpoint)
clocks                                                 OPEN    port skew 51.0 ps (47.15 ps), clock slew 97.6 ps
                                                               at TT (60 ps)
electrical                                             FAIL    slew over 320 ps at 8 pins (SS) to 18 (FF)
ir                                                     FAIL    4.20% on VDD, 69.56% on VSS against 2.25%
drc                                                    PASS    242 of the die's 1,210 windows; 88,859 markers
                                                               in 17 rules that stock blocks break too, not judged
frozen, rebuilt, antenna, faults                       N/A     nothing to judge on this level
record                                                 N/A     22 figures written to ``runs/signoff.csv``
=====================================================  ======  ======================================================

The worst setup paths run from the port ``node_fill_valid`` to the fill
port's ``upper_beat`` registers, whose budget the SDC sets at the mean clock
arrival; the one hold miss runs from ``scan_in[5]`` to the SI pin of
``u_node_fill_port/staging[128]``, which the swaps took from -8.6 ps to
-5.1 ps in the flow's view.

Static drop
-----------

The command's ``ir/VSS.voltage.csv`` gives the drop of every cell's VSS
pin. The worst rows are two long rows under the tiles' span::

   y = 104.76 um: 36 mV at x < 80 um, 185 at 160, 446 at 240, 487 at 280, 375 at 400, 168 at 480, 26 at 520
   y =  19.44 um: 41 mV at x < 80 um, 142 at 160, 306 at 240, 320 at 280, 226 at 400,  86 at 480, 17 at 520

The drop rises from both ends to mid-span, so these rails are fed only
near their ends. The grid database ``5_pdn.odb`` shows why: each is a
430 um M1/M2 rail along an edge of the tile rows, and carries only 10
(y = 104.76 um) and 7 (y = 19.44 um) via stacks up to M5, against 42 on the
rail at y = 114.48 um one row away. The core grid's M5 straps stop at the
tile grid's halo (2.16 um, ``flow/bullhead_rtu/pdn.tcl``), and these rails
lie inside it. Every other row stays under 56 mV. The halo was then kept
off the tiles' north and south edges in ``pdn.tcl``, which gives the two
rails 42 and 39 via stacks at the grid stage; the block was not routed or
run again with it. The VDD figure (29.4 mV at
``clkload548``, x = 219.3 um, y = 122.85 um) was not examined.

Slew
----

The buffer ECO had found 34 slew violations with its 10% margin. The
threshold ECO inserts no buffer, so 8 pins stay over the 320 ps limit at
SS and 18 at FF; the worst is ``place9983/A`` at 352.9 ps.

Mutants
-------

Three of the block's 30 drawn mutants survive, as in earlier draws, and the
check passes with them::

   survivor 3 (all): rtl/transform_input_register.sv:23: u_transform_input.out_valid stuck at 1
   survivor 10 (all): rtl/carry_save_tree.sv:47: g_tile[4].u_tile.plane[1].u_exit.u_product_tree.level[449] stuck at 1
   survivor 12 (all): rtl/transform_axis.sv:288: bit 19 of near_value stuck at 0

Own Checks
==========

The project's checks were run on the final block of the same commit.

=========================  ============================  ======================================================
Check                      Command                       Result
=========================  ============================  ======================================================
Flat timing, SS            ``make flat-timing-top-ss``   FAIL: setup -21.6 ps (TNS -269.9 ps), hold +9.3 ps
Flat timing, TT            ``make flat-timing-top-tt``   PASS: setup +63.4 ps, hold +2.6 ps
Flat timing, FF            ``make flat-timing-top-ff``   FAIL: setup +108.9 ps, hold -2.1 ps
Clock tree, SS             ``make clock-tree-top-ss``    FAIL: 387.2 / 449.1 / 527.3 ps, skew 140.0 ps
Clock tree, TT             ``make clock-tree-top-tt``    FAIL: 295.7 / 346.7 / 401.7 ps, skew 106.0 ps
Clock tree, FF             ``make clock-tree-top-ff``    PASS: 245.4 / 290.3 / 331.5 ps, skew 86.0 ps
Four-state after reset     ``make four-state-top``       PASS: 0 of 54 control bits unknown in 320 cycles
Pins                       ``make pin-report-top``       PASS: 974 pins, 59 twins, 853 south pins in order
SLVT share                 ``make slvt-top``             PASS: 18.0% of cells, 18.0% of cell area
SRAM macros                ``make macro-instances-top``  PASS: 7 synthesized, 7 in the final netlist
View arcs, SS              ``make compare-views-top``    FAIL: 3 of 3,306 arcs outside 10 ps
View arcs, TT              ``make compare-views-top``    FAIL: 6 of 3,306 arcs outside 10 ps
View arcs, FF              ``make compare-views-top``    FAIL: 6 of 3,306 arcs outside 10 ps
Scan shift                 ``scripts/scan_shift_check``  PASS: 9 chains, 0 errors, scan_en protocol ok
=========================  ============================  ======================================================

The clock figures are the minimum, mean and maximum rising-edge arrival of
core_clk at every sink across the hierarchy: the top's 9,619 registers,
its 7 SRAM clock pins and the 1,658 registers inside each tile copy. At SS
the top's registers arrive at 387.2 to 475.1 ps, the SRAMs at 388.0 to
412.5 ps, tiles 0 and 1 at 402.7 to 455.9 ps and tiles 2 to 5 at 455.9 to
527.3 ps, so the spread is set by the late tiles against the early top
registers. The three arcs of the SS view outside 10 ps are the clock-tree
latency of core_clk (``clock_tree_max`` fall: view 254.6 ps, routed
498.0 ps; rise 235.2 and 464.5 ps; ``clock_tree_min`` rise 163.9 and
334.4 ps); every data arc is within 10 ps. At TT and FF all four clock-tree
latencies are outside, and the clock-to-output of ``result_data[2]`` by
11.0 and 10.3 ps (TT) and 11.9 and 11.6 ps (FF).

The scan shift simulation was run as ``scripts/scan_shift_check
build/bullhead_rtu/final.odb build/checks/scan/bullhead_rtu``, the command
of ``make scan-check-top``, because make would first have rebuilt the block
from the grid change of commit 94be178. It took 45 min and pushed a pattern
through the four tile chains (3,312 to 3,320 flops each, through all eight
tiles), the four chains of the top's own core flops (2,404 and 2,405) and
the ring-clock chain (314), with a capture at cycle 200::

   chain clock      listed traced buffers inverted  checked  errors  captured  verdict
   0     core_clk     3312   3312       4       no      209       0       201  ok
   4     core_clk     2404   2404    1285       no     1117       0       141  ok
   8     ring_clk      314    314     117       no     3207       0       180  ok
   scan_en protocol: 1 falls, 1 rises, 0 violations, least lead 2.500 ns to core_clk, 3.000 ns to ring_clk (at least 1.886 ns), ok
   PASS
