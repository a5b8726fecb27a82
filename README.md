# BULLHEAD-RTU

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of a
GPU. It tests one ray against the eight child boxes of one BVH node in every
cycle of a 1.06 GHz clock and returns the hits sorted by entry distance. It is
built as an ASAP7 hard macro on two levels: eight copies of one hardened tile
(`box_tile`, one child box per cycle) under the top level (`bullhead_rtu`),
which holds the node buffer and ray store in seven SRAM macros, the transform,
the sorter and a register ring. The ring also reads back any word of the
node buffer and ray store.

| `box_tile`, routed (run tile-route-09) | `bullhead_rtu`, routed, supply nets hidden (run top-route-10) |
|---|---|
| ![box_tile](runs/images/box_tile_routed_small.png) | ![bullhead_rtu](runs/images/top-route-10_routed.png) |

## Status

`box_tile` is signed off: its whole `signoff run` gives SIGNOFF PASS with 28
checks passed, scored with the tile's own testbench (run tile-signoff-07,
built at commit 4c05d78 and passed again in runs top-route-10 and
top-eco-07).

`box_tile` was built again from an empty build folder at commit e63a4c9
(run top-route-11) and at commit a358c6d (run top-route-12), each time on a
new machine, and gave the same figures and SIGNOFF PASS.

`bullhead_rtu` is not signed off. Its whole `signoff run` on the present
block passes 27 checks, timing, clocks, electrical, static IR, structure,
crossings, LVS, equivalence, the bench and mutants among them, and fails
three: routing and drc on 75 corner-to-corner spacings on M2 to M5 that the
router does not see in its own global-route cells, and record, because
`runs/signoff.csv` still holds the figures of the block before the
revision (run top-eco-07, design review P19). The pending rows of commit
1bb6b93 list exactly those three items. The block was built again from an
empty build folder at commit a358c6d, whose scan stitching ends each chain
in one pass where a loop could run for ever: the stitched database was
byte-identical to the old script's, every stage gave the figures of run
top-eco-07, and its whole `signoff run` again passed 27 checks and left
routing, drc and record open, as listed, with the same counts (run
top-route-12). The block's own flat timing
misses setup at SS by -0.4 ps at one tile crossing, and its view arcs of
`scan_in[0]` to `scan_in[3]` differ from the flat routed timing by up to
23.2 ps.

The block was revised after its first full pass (specification, sections
2 to 9, and the design review, section 5): a memory read-back through the
register ring, capture registers at the fill, ray-load and request inputs,
an outline of 480.33 x 278.37 um (1.726:1) with three macro rows, a memory
column grid of its own, a clock spine with equal tile taps and no delay
stages, and port budgets timed in every stage as the sign-off command
does. The present block's hold repair uses the kit's delay cells, which
halved the hold cells (7,468 against 14,294) and cleared the routing
faults in the port strip (design review P17): its detailed route ended with
no marker in 84 minutes (run top-route-10), and its routed ECO ended with
none in two rounds (runs top-eco-06 and top-eco-07).

These figures stand at commit 4dc6b38 (the block's build, its own checks
and its sign-off run of run top-eco-07, with the tile of commit 4c05d78),
were given again by a build from an empty folder at commit a358c6d (run
top-route-12), and come from the runs named in each row.

Closed:
- Specification, interface, registers, arithmetic, floorplan, constraints
  and integration documents in `doc/`, with the design review tables
  (`doc/design_review.rst`), including the review of the revision (cases
  R11 to R15), of its specification text before the RTL (R16 to R23) and
  the faults of the revised block (P11 to P19).
- The bit-exact model and its property test (`model/test_model.py`: 10,618
  passed, 0 failed).
- The RTL at full size with the read-back and the capture registers
  (commit 11b1cda). Synthesis keeps all seven SRAM macros on their
  function, with no keep in the flow, and the sign-off command's rtl and
  equivalence checks pass on the routed block (run top-eco-07).
- The block testbench: the sign-off bench, coverage, gate-level simulation
  and mutant checks pass on the block (run top-eco-07); the ring check
  passes 168 runs.
- `box_tile`: SIGNOFF PASS (runs tile-signoff-05 and tile-signoff-07): setup
  +6.6 ps, hold +6.5 ps, IR 0.38% and 0.37% against 0.75%, 17.19 mW on its
  own workload, die 6,543.5 um2 against the goal of 6,600 um2, mutants 30 of
  30 and 19 of 20 on its own testbench (`runs/tile-bench-01.rst`).
- The tile's view arcs against its flat routed timing: every arc within 10
  ps at SS, TT and FF (compare-views-tile in runs views-01 and top-eco-07).
- Block timing in the sign-off command: setup +7.6 ps at SS, hold +0.7 ps
  at FF, every corner and mode met (run top-eco-07).
- Block clock: skew 82.7 ps, clock slew 42.1 ps at TT, port skew 45.2 ps
  against 47.15 ps (sign-off command); the own clock tree check passes at
  SS, TT and FF over all 23,672 sinks across the hierarchy, latest sink
  580.7 ps at SS (run top-eco-07).
- Static IR drop of the block: 1.52% on VDD and 2.10% on VSS against 2.25%
  (run top-eco-07).
- Electrical: no slew or capacitance miss at any corner, worst slew 310.9 ps
  against 320 ps (run top-eco-07).
- Block floorplan: 480.33 x 278.37 um, 1.726:1, 133,709 um2 against at most
  140,000 um2; pins, pin order and twins pass the pin report (run
  top-eco-07).
- Routing faults in the port strip (design review P17): no router marker
  after the detailed route or the routed ECO (runs top-route-10,
  top-eco-07).
- Scan shift through all nine chains of the block and four of the tile
  (run top-eco-07).
- Routed ECO: changed nets routed in sessions of their own, held nets on
  markers released; setup and hold repaired on extracted wires, with the
  port hold budgets 12 ps tighter and 8 ps more setup uncertainty at the
  tile crossings for the flat reading (design review P15, P18).

Open (each in `signoff/pending` with its figure):
- Corner-to-corner spacing on the routed block: 75 markers in the sign-off
  routing check and 45 in its drc check (run top-eco-07). The router's
  checker sees none in its own 0.57 um cells. Routing the marked nets
  again in wider cells clears the marked pairs and leaves new ones against
  held nets (trial top-drc-01). The repair stage 15_eco_drc, which frees
  each marker's neighbours too and routes them in 2.85 um cells, is in the
  repository from commit 29e4476 (`make drc-eco-top`, outside the chain to
  the final database since this run) and does not converge on the block: the
  block built from an empty build at commit e63a4c9 reached its detailed
  route with no marker and the timing of run top-route-10 (run
  top-route-11), its routed ECO gave the figures of run top-eco-07 again
  (setup +7.6 ps, hold +0.7 ps, no router marker), and the new stage's
  first search in cells four times as wide found 212 markers, 85 of them
  corner spacing (37 on M2, 44 on M3, 3 on M4, 1 on M5), the others
  end-of-line, spacing and width markers; at 4, 5 and 6 times together
  326 distinct markers, 90 of them corner spacing. Two rounds routed 6,570
  and 9,966 nets in 2.85 um cells, each ending with 0 router markers, and
  the searches after them found 162 and then 108 corner spacing markers
  (398 and 343 in all): the stage does not converge as written, and was
  stopped in its third round (run top-route-11).
- Sign-off record: `runs/signoff.csv` holds the old block's figures until a
  whole run with no other open item writes it again.
- Flat timing of the block: setup -0.4 ps at SS at the crossing from
  `g_tile[3].u_tile` `hit_distance[23]` to its sorter stage, which the
  block's own timing reads at +7.6 ps (run top-eco-07).
- The block's view arcs against its flat routed timing: 15, 9 and 2 arcs
  of `scan_in[0]` to `scan_in[3]` outside 10 ps at SS, TT and FF, worst
  23.2 ps (run top-eco-07).
- Whole-block cell count 286,285 against about 212,000 in the requirements
  and about 290,000 in the corrected plan (specification, section 8).
- Bench case still missing: read-backs of slots beyond 512 entries, which
  need `NODE_ENTRIES` = 768 (`runs/verification-readback.rst`, section 6).
- Release 1.0 has not been made.

## Targets and results

The table gives each target of the specification against the figure
measured on the present block, with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | tile +6.6 ps; block +7.6 ps (sign-off command), flat -0.4 ps at one tile crossing | tile-signoff-07, top-eco-07 |
| Hold | >= 0 | tile +6.5 ps; block +0.7 ps at FF (sign-off command), flat +0.7 ps | tile-signoff-07, top-eco-07 |
| Latency, uncontended | <= 29 cycles | 22 (worst with a read-back in flight: 25 by the specification) | top-eco-07 (bench) |
| Peak rate | 1 ray-node test per cycle | 1000 per 1000 cycles | top-eco-07 (bench) |
| Rate during a 256-ray load burst | halved, never stopped | 501 per 1000 cycles | top-eco-07 (bench) |
| Tile cells | about 24,000 (ceiling 48,000) | 29,851 placed | tile-07 |
| Top cells, own logic | ceiling 100,000 | 78,358 placed | top-eco-07 |
| Whole block | about 212,000 | 286,285 | top-eco-07 |
| SLVT share | <= 25% | tile 14.1%; block 19.0% of cells | tile-route-09, top-eco-07 |
| Tile utilization, shape and die | 60%, near-square, die <= 6,600 um2 | 62.8%, 80.8 x 81.0 um, 6,543.5 um2 | tile-signoff-05 |
| Block shape and die | about 2:1, die <= 140,000 um2 | 480.33 x 278.37 um (1.726:1), 133,709 um2 | top-eco-07 |
| Plain channels between tiles | <= 10 um | 4.32 um | top-route-05 |
| Tile clock insertion and skew | <= 350 ps, <= 80 ps | 260.0 ps, 51.5 ps at SS | tile-route-09 |
| Block clock insertion and skew | <= 595 ps, <= 100 ps | latest 580.7 / 473.5 / 413.7 ps, skew 87.9 / 81.6 / 84.1 ps at SS / TT / FF over 23,672 sinks (own check); 82.7 ps (sign-off command) | top-eco-07 |
| Clock slew | <= 60 ps at TT | 42.1 ps | top-eco-07 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38% VDD, 0.37% VSS; block 1.52% VDD, 2.10% VSS | tile-signoff-05, top-eco-07 |
| Power | none stated | block 251.3 mW at TT on the bench workload (SRAM power estimated) | top-eco-07 |
| Port arcs of the views | within 10 ps of routed timing | tile: within 10 ps; block: 15 / 9 / 2 scan_in arcs outside, worst 23.2 ps | top-eco-07 |
| Routing layers | tile M1-M5, block M7 (M8-M9 supplies) | tile routed on M2-M5; block on M2-M7, no router marker, 75 corner spacings in the sign-off check | tile-route-09, top-eco-07 |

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
| `make ci`           | the test command: model property test, unit checks, sign-off of lock, design, bench and mutants, tile flow through placement (whose placement report stops when VDD or VSS fails `check_power_grid`), early sign-off of both levels, floorplan check |
| `make place-tile`   | synthesize and place `box_tile`                                  |
| `make place-top`    | synthesize and place `bullhead_rtu` on the tile's placed views   |
| `make early-views-tile` | the tile's abstract and SS/FF Liberty from its global-routed database, which the top's scan, clock tree and routing read |
| `make final-tile`, `make final-top` | scan, clock tree, routing, routed ECO, final database and GDS of a level; the top's routed ECO and later stages read the routed tile's views after `scripts/compare_lef_abstract.py` finds both abstracts equal |
| `make views-tile`, `make views-top` | Liberty at SS, TT and FF (one corner a session) and the abstract LEF |
| `make views`        | the hand-off set of both levels in `views/`                      |
| `make checks-tile`, `make checks-top` | own checks: flat timing, clock tree, four-state, pins, SLVT, utilization (tile), SRAM macros (block) |
| `make compare-views-tile`, `make compare-views-top` | every Liberty port arc against the routed timing |
| `make scan-check-tile`, `make scan-check-top` | scan shift simulation through every chain |
| `make signoff`      | all of the above and `signoff run` on both levels; each step writes its status to `build/signoff/steps/`, and under `make -j` with `TILE_THREADS` and `TOP_THREADS` the tile's steps run beside the top's routing |
| `make cases`        | rewrite `tests/cases/` from the model                            |

`make ci` passed from a clean clone of commit a358c6d with an empty HOME
(9 passed, 0 failed, about 25 minutes at 8 threads beside a full build;
run top-route-12). The later commits change run records and this file
only.

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
