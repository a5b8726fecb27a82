# BULLHEAD-RTU

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of a
GPU. It tests one ray against the eight child boxes of one BVH node in every
cycle of a 1.06 GHz clock and returns the hits sorted by entry distance. It is
built as an ASAP7 hard macro on two levels: eight copies of one hardened tile
(`box_tile`, one child box per cycle) under the top level (`bullhead_rtu`),
which holds the node buffer and ray store in seven SRAM macros, the transform,
the sorter and a register ring.

![Routed box_tile, run tile-route-09](runs/images/box_tile_routed.png)

## Status

The figures below come from the flow of commit afe0cdc, checked with the
scripts of commit 5e987f4, and the runs named in `runs/runs.csv`. The grid
change of commit 94be178 and the clock tree change of commit b291d20
(run top-route-03, routing) have not yet been through the block's
sign-off, nor the views change of commit c924d0b. `box_tile`
is signed off (SIGNOFF PASS, runs tile-signoff-03 and, on the bench vectors
of commit bc90930, tile-signoff-04); the block is not: it
reached a final database, a GDS and a whole `signoff run` (run
top-signoff-01), which fails on the items listed under Open. The RTL is
frozen at commit 5e79ba1 (`doc/specification.rst`, section 11): from there
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit. Two such changes followed, both to the fill port's beat
registers, with runs top-route-01 and top-route-02 as their reasons (commits
f88dabf and b4d4ff3).

Closed:
- Specification, interface, arithmetic, registers, floorplan, constraints
  and integration documents in `doc/`, with the design review tables
  (`doc/design_review.rst`), including the five cases of the second review.
- The bit-exact model and its property test against exact rational
  arithmetic (`model/test_model.py`: 10,618 passed, 0 failed).
- The whole RTL at full size: eight tiles, seven SRAM macros, every unit of
  the plan, with `NODE_ENTRIES` = 512.
- The block testbench: eleven runs pass in `signoff run --only bench`,
  coverage passes; all of it runs in CI.
- `box_tile`: scan (four chains of 414 and 415 flops), clock tree, routing
  on M2 to M5, routed hold ECO, GDS and views at SS, TT and FF (runs
  tile-07, tile-route-09), with M5 straps from the west to the east edge of
  the core. Its whole `signoff run` (run tile-signoff-03) passes all 26
  checks: setup +6.6 ps, hold +6.5 ps, static IR drop 0.32% and 0.28%
  against 0.75%, 13.8 mW; mutants 30 of 30 and 17 of 20 caught.
- Own checks of the tile from make, each seen to fail once on a bad input
  (`runs/verification.rst`), all passing on run tile-route-09: flat timing
  at SS, TT and FF, clock tree (insertion 260.0 ps, skew 51.5 ps at SS),
  four-state simulation, pins, SLVT share (14.1%), utilization (62.4%),
  every Liberty port arc within 10 ps of the routed timing at all three
  corners, and the scan shift simulation.
- `bullhead_rtu` placed (run top-09), stitched, with its clock tree in
  three parts (`flow/bullhead_rtu/clock_hooks.tcl`), routed on M2 to M7
  (run top-route-02), repaired and streamed to GDS with the routed tile
  placed as its hardened view (run top-signoff-01). In its whole `signoff
  run`, 24 checks pass, among them equiv, gatesim (the back-pressure run
  included), bench, coverage, mutants (27 of 30), lvs, routing, grid,
  crossings and power.
- Own checks of the block that pass (run top-signoff-01): flat timing at
  TT, clock tree at FF, four-state, pins, SLVT share (18.0%), the SRAM
  macros against the synthesized netlist, and the scan shift simulation
  through all nine chains of the final netlists.
- The routed top's parasitics: its database is read back from DEF and has
  no module hierarchy, so OpenROAD's SPEF reader found none of its
  hierarchical names and left 55,791 drivers without wires. The ECO now
  escapes the dividers in those names and stops on a driver with loads but
  no parasitics (`flow/backend/flat_names.tcl`); the first routed figures
  of top-route-02 (+30.2 / -32.0 ps) were withdrawn.

Open (each in `signoff/pending` with its figure):
- Block timing (top-signoff-01): setup -14.8 ps at SS at 15 endpoints
  (the port `node_fill_valid` to the fill port), hold -1.7 ps at FF at one
  (`scan_in[5]` to a scan input). The routed ECO repairs hold by threshold
  swaps only (`flow/bullhead_rtu/eco_repair.tcl`), since the buffer ECO's
  routing ran an hour a pass and stopped on DRT-1231 after 1 h 45 min; so
  8 to 18 pins stay over the 320 ps slew limit (electrical).
- Static IR drop of the block: 4.20% on VDD and 69.56% on VSS against
  2.25%. Two VSS rails along the edges of the tile rows lie inside the tile
  grid's halo, where the core grid's M5 straps stop, and have 10 and 7 via
  stacks over 430 um. The grid now keeps that halo off the tiles' north and
  south edges (42 and 39 stacks at the grid stage), but the block has not
  been routed and run again with it.
- Block clock skew across the hierarchy: 140.0 ps at SS and 106.0 ps at TT
  against 100 ps (86.0 ps at FF), insertion 527.3 ps at most against
  595 ps: tiles 2 to 5 arrive 50 to 70 ps after tiles 0 and 1. The command
  also finds port-register skew 51.0 ps against 47.15 ps and a clock slew
  of 97.6 ps at 22 ring-clock pins at TT.
- `rtl` (a `tool:` row): the command's reading of the RTL leaves out the
  two write-only SRAMs `u_macro_c`, whose read data the design never uses,
  and then finds them only in the final netlist. `make
  macro-instances-top` stands in and passes (7 of 7 macros).
- The block's view arcs: 3 of 3,306 at SS and 6 at TT and FF outside
  10 ps: the clock-tree latency of core_clk, and at TT and FF the
  clock-to-output of `result_data[2]` by 11 to 12 ps.
- Cell counts are 40% over the estimate (section 8.4 of the specification),
  and the block is 2.6:1 against about 2:1.
- `make signoff`, which rebuilds both levels from a clean checkout and runs
  the sign-off command and the checks, is written but has not been run.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | tile: sign-off passes, +6.6 ps; block: -14.8 ps at 15 endpoints (sign-off), -21.6 ps flat | tile-signoff-03, top-signoff-01 |
| Hold | >= 0 | tile: sign-off passes, +6.5 ps; block: -1.7 ps at FF at one endpoint (sign-off), -2.1 ps flat | tile-signoff-03, top-signoff-01 |
| Latency, uncontended | <= 29 cycles | 22 | bench `test=workload` |
| Peak rate | 1 ray-node test per cycle | 1000 per 1000 cycles | bench `test=workload` |
| Rate during a 256-ray load burst | halved, never stopped | 501 per 1000 cycles | bench `test=collisions` |
| Tile cells | about 24,000 (ceiling 48,000) | 29,851 placed | tile-07 |
| Top cells, own logic | about 20,000 (ceiling 40,000) | 59,167 placed | top-09 |
| Whole block | about 212,000 | 297,975 placed | tile-07, top-09 |
| SLVT share | <= 25% | tile 14.1%, block 18.0% routed | tile-route-09, top-signoff-01 |
| Tile utilization and shape | 60%, near-square | 62.4% routed, core 78.6 x 78.8 um | tile-route-09 |
| Block shape | about 2:1 | 540.1 x 210.9 um (2.6:1) | top-07 |
| Plain channels between tiles | <= 10 um | 4.32 um | top-07 |
| Tile clock insertion and skew | <= 350 ps, <= 80 ps | 260.0 ps, 51.5 ps at SS | tile-route-09 |
| Block clock insertion and skew | <= 595 ps, <= 100 ps | 527.3 ps, skew 140.0 ps at SS across the hierarchy (106.0 TT, 86.0 FF) | top-signoff-01 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.32% VDD, 0.28% VSS; block 4.20% VDD, 69.56% VSS | tile-signoff-03, top-signoff-01 |
| Routing layers | tile M1-M5, block M7 (M8-M9 supplies) | tile routed on M2-M5; block routed on M2-M7 | tile-route-09, top-route-02 |

## Layout of the repository

| Folder          | Contents                                                        |
|-----------------|-----------------------------------------------------------------|
| `rtl/`          | SystemVerilog, one module per file                              |
| `tb/`           | block testbench and the corrected SRAM simulation models        |
| `model/`        | bit-exact Python reference model, property test, vector writer  |
| `tests/`        | generated test vectors (`tests/cases/`) and unit checks         |
| `constraints/`  | SDC for each level and mode                                     |
| `flow/`         | ORFS synthesis settings and the project's own Tcl stages         |
| `scripts/`      | own checks, pin order and bump model writers                    |
| `signoff/`      | sign-off configurations, locked limits and open items           |
| `doc/`          | specification, interface, arithmetic, registers, floorplan      |
| `runs/`         | table of runs, run records, layout pictures                     |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, Python 3.11 (standard library only) and GNU make.

## Use

| Command             | What it does                                                     |
|---------------------|------------------------------------------------------------------|
| `make ci`           | the test command: model property test, unit checks, sign-off of lock, design, bench and mutants, tile flow through placement, early sign-off of both levels, floorplan check |
| `make place-tile`   | synthesize and place `box_tile`                                  |
| `make place-top`    | synthesize and place `bullhead_rtu` on the tile's placed views   |
| `make early-views-tile` | the tile's abstract and SS/FF Liberty from its global-routed database, which the top's scan, clock tree and routing read |
| `make final-tile`, `make final-top` | scan, clock tree, routing, routed ECO, final database and GDS of a level; the top's routed ECO and later stages read the routed tile's views after `scripts/compare_lef_abstract.py` finds both abstracts equal |
| `make views-tile`, `make views-top` | Liberty at SS, TT and FF (one corner a session) and the abstract LEF |
| `make views`        | the hand-off set of both levels in `views/`                      |
| `make checks-tile`, `make checks-top` | own checks: flat timing, clock tree, four-state, pins, SLVT, utilization (tile), SRAM macros (block) |
| `make compare-views-tile`, `make compare-views-top` | every Liberty port arc against the routed timing |
| `make scan-check-tile`, `make scan-check-top` | scan shift simulation through every chain |
| `make signoff`      | all of the above and `signoff run` on both levels                |
| `make cases`        | rewrite `tests/cases/` from the model                            |

`make ci` took 15.5 minutes from a clean clone of commit dc1f8cf on this
machine (15 cores, beside a sign-off check), with 9 passed and 0 failed.

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
