# BULLHEAD-RTU

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of a
GPU. It tests one ray against the eight child boxes of one BVH node in every
cycle of a 1.06 GHz clock and returns the hits sorted by entry distance. It is
built as an ASAP7 hard macro on two levels: eight copies of one hardened tile
(`box_tile`, one child box per cycle) under the top level (`bullhead_rtu`),
which holds the node buffer and ray store in seven SRAM macros, the transform,
the sorter and a register ring. The ring also reads back any word of the
node buffer and ray store.

| `box_tile`, routed (run tile-route-09) | `bullhead_rtu`, placed on the new outline (run top-route-05) |
|---|---|
| ![box_tile](runs/images/box_tile_routed_small.png) | ![bullhead_rtu](runs/images/top-route-05_placed.png) |

## Status

`box_tile` is signed off: its whole `signoff run` gives SIGNOFF PASS with 28
checks passed, now scored with the tile's own testbench (run
tile-signoff-05, on the database of run tile-route-09).

`bullhead_rtu` is not signed off. The block was revised after its first
full pass (specification, sections 2 to 9, and the design review, section
5): a memory read-back through the register ring gives the C macros a
reader, capture registers take the fill, ray-load and request inputs
straight from their pins, the outline is 480.33 x 278.37 um (1.726:1) with
three macro rows, the memory column has a grid of its own, the clock tree
is a spine with equal tile taps and no delay stages, the stages time the
port budgets as the sign-off command does, and the routed ECO inserts
buffers and routes only the nets it changed, repairing on extracted wires. The revised block has been
built from synthesis to the route repair only (run top-route-05, commit
e56f822: setup -58.0 ps on two path classes, hold +15.0 ps, no overflow;
run top-route-06 with the final clock hooks of commit 46ec2ea: -74.0 ps on
the same classes, hold +14.9 ps).
It has not been routed in detail, so the sign-off command has not judged
it. The routed figures below are those of the previous block (old RTL and
two-row floorplan, runs top-signoff-03 and top-eco-01, commit 3780205 with
the ECO of top-eco-01), and are marked so.

These figures stand at commit e08ee87 and come from the runs named in each row.

Closed:
- Specification, interface, registers, arithmetic, floorplan, constraints
  and integration documents in `doc/`, with the design review tables
  (`doc/design_review.rst`), including the review of the revision (cases
  R11 to R15) and of its specification text before the RTL (R16 to R23).
- The bit-exact model and its property test (`model/test_model.py`: 10,618
  passed, 0 failed).
- The RTL at full size with the read-back and the capture registers
  (commit ed2f3e1). Synthesis keeps all seven SRAM macros on their function,
  with no keep in the flow.
- The block testbench: 12 runs pass, coverage 99.8% of lines and 99.4% of
  branches, mutants 29 of 30 and 19 of 20 caught, read-back and capture
  cases included (`runs/verification-readback.rst`); the ring check passes
  168 runs.
- `box_tile`: SIGNOFF PASS (run tile-signoff-05): setup +6.6 ps, hold
  +6.5 ps, IR 0.38% and 0.37% against 0.75%, 17.19 mW on its own workload,
  die 6,543.5 um2 against the goal of 6,600 um2, mutants 30 of 30 and 19 of
  20 on its own testbench (`runs/tile-bench-01.rst`).
- The tile's view arcs against its flat routed timing, an independent
  figure: every arc within 10 ps at SS, TT and FF, worst 8.1 ps (run
  views-01); pin twin reports of both levels and the block's pin order
  pass (run views-01).
- Block floorplan: 480.33 x 278.37 um, 1.726:1, 133,709 um2 against at most
  140,000 um2; the floorplan check passes (run top-route-05), result drivers
  and registers within 3.0 and 3.8 um of their pins.
- Port budgets in repair: every stage reads the constraints again once its
  wires are timed, and the fill port's launch equals sign-off's (465.8
  against 465.4 ps, run top-eco-01).

Open (each in `signoff/pending` with its figure):
- The revised block is not routed. At its route repair, tile 7 misses
  `scan_out[0..2]` by up to 58.0 ps (the chains end at the west end of the
  north row, about 400 um from the east pins) and `result_ready` misses the
  result buffer's clock-gate enables by up to 38.3 ps (run top-route-05).
- Block clock: with the final spine hooks (run top-route-06) the tile pins
  lie within 5.3 ps and the SRAM pins within 6.7 ps, with no delay stage,
  but the latest register groups arrive at 619.1 ps against 595 ps at SS on
  the tree stage's estimate, and the post-tree repair cloned one clock gate
  and left three registers of `g_tile[2].u_sorter_stage` unclocked. On the
  present netlist the hooks gave skew 89.7, 70.1 and 70.4 ps at SS, TT and
  FF at the tree stage and 93.5 ps at SS on global routes, insertion 602.9
  ps, 23 pins over 60 ps of clock slew at TT (run top-clock-01). On the old
  routed block: skew 108.6 ps at SS across the hierarchy, clock slew 92.3 ps
  at TT (runs top-signoff-02, top-eco-01).
- Routed ECO: on the old routed block, repair on the extracted wires of
  the first ECO passes setup and hold at every corner (setup +4.1 ps at
  SS, hold +5.2 ps at FF) and leaves 3 pins over the slew limit (334.5 ps)
  and 17 M2 shorts, because the release of held nets on a marker stops on
  DRT-0218 and a second repair round in one session on EST-0104 (runs
  top-eco-01, top-eco-02). Flat timing of the old block failed at SS and
  TT (run top-signoff-03).
- Static IR drop: 4.01% on VDD and 7.89% on VSS against 2.25% on the old
  block. The new column grid brings the SRAMs to 2.1 to 3.7 mV by estimate,
  but standard-cell rows estimate at 26 to 38 mV, so the core grid needs
  strengthening (run top-grid-01; not measured by the command).
- The block's view arcs against its flat routed timing fail at every
  corner (26 to 28 of 3,306 arcs, worst `scan_in[0]` by 77.4 ps): the tile
  view's scan arcs assume a BUFx4 input, while a BUFx3 in the block drives
  tile 0 with a 601 ps slew inside the tile (run views-01).
- Whole-block cell count 302,277 placed against about 212,000 in the
  requirements and about 290,000 in the corrected plan (specification,
  section 8).
- Bench case still missing: read-backs of slots beyond 512 entries, which
  need `NODE_ENTRIES` = 768 (`runs/verification-readback.rst`, section 6).
  Coverage and mutants were last scored before the core reset sweep was
  added to `test=core_reset`.
- `make signoff` has not been run on the revised design; it last ran on the
  build files of commit a58b47b (run make-signoff-01).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that measured it. "Old block" marks a figure
of the block before the revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | tile: sign-off passes, +6.6 ps; block: -58.0 ps at route repair (-74.0 ps with the final clock hooks, top-route-06); old block +4.1 ps (sign-off timing checks) | tile-signoff-05, top-route-05, top-eco-02 |
| Hold | >= 0 | tile: +6.5 ps; block: +15.0 ps at route repair; old block +5.2 ps at FF after the ECO in rounds | tile-signoff-05, top-route-05, top-eco-02 |
| Latency, uncontended | <= 29 cycles | 22 (worst with a read-back in flight: 25 by the specification) | bench `test=workload` |
| Peak rate | 1 ray-node test per cycle | 1000 per 1000 cycles | bench `test=workload` |
| Rate during a 256-ray load burst | halved, never stopped | 501 per 1000 cycles | bench `test=collisions` |
| Tile cells | about 24,000 (ceiling 48,000) | 29,851 placed | tile-07 |
| Top cells, own logic | ceiling 100,000 | 63,469 placed | top-route-05 |
| Whole block | about 212,000 | 302,277 placed | tile-07, top-route-05 |
| SLVT share | <= 25% | tile 14.1% routed; block 16.5% placed | tile-route-09, top-route-05 |
| Tile utilization, shape and die | 60%, near-square, die <= 6,600 um2 | 62.8%, 80.8 x 81.0 um, 6,543.5 um2 | tile-signoff-05 |
| Block shape and die | about 2:1, die <= 140,000 um2 | 480.33 x 278.37 um (1.726:1), 133,709 um2 | top-route-05 |
| Plain channels between tiles | <= 10 um | 4.32 um | top-route-05 |
| Tile clock insertion and skew | <= 350 ps, <= 80 ps | 260.0 ps, 51.5 ps at SS | tile-route-09 |
| Block clock insertion and skew | <= 595 ps, <= 100 ps | tree estimate 619.1 ps at most (top-route-06); skew 89.7 ps at SS at the tree stage, 93.5 ps on global routes (top-clock-01); old block 544.4 ps, skew 108.6 ps at SS | top-route-06, top-clock-01, top-signoff-02 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38% VDD, 0.37% VSS; old block 4.01% VDD, 7.89% VSS | tile-signoff-05, top-signoff-02 |
| Port arcs of the views | within 10 ps of routed timing | tile: worst 8.1 ps; old block: 26 to 28 arcs outside | views-01 |
| Routing layers | tile M1-M5, block M7 (M8-M9 supplies) | tile routed on M2-M5; block globally routed on M2-M7 | tile-route-09, top-route-05 |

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
| `make signoff`      | all of the above and `signoff run` on both levels; each step writes its status to `build/signoff/steps/`, and under `make -j` with `TILE_THREADS` and `TOP_THREADS` the tile's steps run beside the top's routing |
| `make cases`        | rewrite `tests/cases/` from the model                            |

`make ci` passed from a clean clone of commit 8522f4c on this machine with
an empty HOME (9 passed, 0 failed, 19.6 minutes at 8 threads, beside a block
clock-tree and routing run at 6 threads).

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
