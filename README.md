# BULLHEAD-RTU

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of a
GPU. It tests one ray against the eight child boxes of one BVH node in every
cycle of a 1.06 GHz clock and returns the hits sorted by entry distance. It is
built as an ASAP7 hard macro on two levels: eight copies of one hardened tile
(`box_tile`, one child box per cycle) under the top level (`bullhead_rtu`),
which holds the node buffer and ray store in seven SRAM macros, the transform,
the sorter and a register ring. The ring also reads back any word of the
node buffer and ray store.

| `box_tile`, routed (run tile-route-09) | `bullhead_rtu`, routed, supply nets hidden (run top-route-09) |
|---|---|
| ![box_tile](runs/images/box_tile_routed_small.png) | ![bullhead_rtu](runs/images/top-route-09_routed.png) |

## Status

`box_tile` is signed off: its whole `signoff run` gives SIGNOFF PASS with 28
checks passed, scored with the tile's own testbench (run tile-signoff-07,
rebuilt from an empty build at commit 4c05d78 with the figures of runs
tile-signoff-05 and tile-signoff-06).

`bullhead_rtu` is not signed off. The block was revised after its first
full pass (specification, sections 2 to 9, and the design review, section
5): a memory read-back through the register ring gives the C macros a
reader, capture registers take the fill, ray-load and request inputs
straight from their pins, the outline is 480.33 x 278.37 um (1.726:1) with
three macro rows, the memory column has a grid of its own, the clock tree
is a spine with equal tile taps and no delay stages, and the stages time
the port budgets as the sign-off command does. The fixes of the faults
that global routing showed (design review, section 5.4) followed in run
top-route-07, whose block routed in detail with no marker but missed setup
by -50.2 ps at SS on its extracted wires at the SRAM write data (design
review, P15). The present block (run top-route-09, commit 4c05d78, with
the clock shares of run top-route-08) meets setup (+5.3 ps) and hold
(+15.0 ps) at its route repair with no overflow, and routed in detail in
2 hours 3 minutes down to one marker. Its routed ECO ran to its end for
the first time (run top-eco-05): it repaired setup on the extracted wires
from -40.6 to +8.2 ps and hold from -20.7 to +1.9 ps, and the setup repair
of its second round reached +9.7 ps before that round's routing. But 34 router markers stay in one 30 x 10 um
window of the south edge among the ray-load port's capture registers,
where half of the block's 14,294 hold buffers stand (design review, P17).
The sign-off command has not judged the revised block. The routed figures
below marked "old block" are those of the block before the revision
(runs top-signoff-03, top-eco-02 and top-eco-03).

These figures stand at commit 4c05d78, whose build made runs
tile-signoff-07, top-route-09 and top-eco-05, and come from the runs named
in each row.

Closed:
- Specification, interface, registers, arithmetic, floorplan, constraints
  and integration documents in `doc/`, with the design review tables
  (`doc/design_review.rst`), including the review of the revision (cases
  R11 to R15), of its specification text before the RTL (R16 to R23) and
  the faults of the revised block at global routing (P11 to P14).
- The bit-exact model and its property test (`model/test_model.py`: 10,618
  passed, 0 failed).
- The RTL at full size with the read-back and the capture registers, and
  the result buffer's gates opened without `result_ready` (commit 11b1cda,
  equal to the previous RTL in 200,000 random cycles). Synthesis keeps all
  seven SRAM macros on their function, with no keep in the flow.
- The block testbench: 12 runs pass on the RTL of commit 11b1cda; the test
  command on commit df93391 scored coverage at 99.8% of lines (817 of 819)
  and 99.4% of branches (347 of 349), and mutants at 29 of 30 and 19 of 20,
  with the two survivors traced in `runs/verification-readback.rst`; the
  ring check passes 168 runs.
- `box_tile`: SIGNOFF PASS (runs tile-signoff-05 and tile-signoff-07): setup +6.6 ps, hold
  +6.5 ps, IR 0.38% and 0.37% against 0.75%, 17.19 mW on its own workload,
  die 6,543.5 um2 against the goal of 6,600 um2, mutants 30 of 30 and 19 of
  20 on its own testbench (`runs/tile-bench-01.rst`).
- The tile's view arcs against its flat routed timing, an independent
  figure: every arc within 10 ps at SS, TT and FF, worst 8.1 ps (run
  views-01); pin twin reports of both levels and the block's pin order
  pass (run views-01).
- Block floorplan: 480.33 x 278.37 um, 1.726:1, 133,709 um2 against at most
  140,000 um2; the floorplan check passes (runs top-route-05 and
  top-route-07), result drivers and registers within 3.0 and 3.8 um of
  their pins.
- Port budgets in repair: every stage reads the constraints again once its
  wires are timed, and the fill port's launch equals sign-off's (465.8
  against 465.4 ps, run top-eco-01).
- Revised block to its route repair: setup +4.0 ps, hold +15.0 ps on
  global routes at SS and FF, no overflow, every register clocked (run
  top-route-07).
- Routed ECO: the held nets that a router marker names are routed again in
  a session of their own, which cleared the 13 shorts between new and held
  nets on the old block (run top-eco-03). Every router run of the ECO goes
  in a session of its own, and the ECO ran to its end on the present block
  with a stage peak of 21.4 GB (run top-eco-05).
- SRAM write data behind `fill_waiting` (design review, P15): the routed
  ECO's setup repair takes it from -40.6 to +8.2 ps on the extracted wires
  (run top-eco-05).

Open (each in `signoff/pending` with its figure):
- Routing of the present block: 34 router markers after its routed ECO,
  all in the ray-load port's capture strip at the south edge, where hold
  buffers fill 73% to 79% of the cell area (runs top-route-09 and
  top-eco-05, design review P17). The hold repair of the block now may
  use the kit's delay cells, which cut the hold cells from 9,099 to 5,312
  at the tree stage and from 1,347 to 233 on the global routes for the
  same slack (trial top-hold-01); that block has not been routed yet. A
  clock lead for the capture registers was tried and not taken (trial
  top-hold-02).
- The present block has had no views, sign-off run or own checks, and
  `make signoff` has not ended on it.
- Block clock: the own clock tree check passes at SS, TT and FF on the
  final database of run top-eco-05 (skew 80.7 ps at SS, latest sink
  583.6 ps), which still holds 21 router markers; flat timing of that
  database passes at SS and TT and misses hold at FF by -4.4 ps at ray-load
  capture registers. Before it, not measured on routed wires: on the global routes of
  run top-route-08 (stage estimate at SS) the latest clock pin comes at
  592.4 ps against 595 ps, and the top's registers and SRAM clock pins
  spread over 67.6 ps (run top-clock-02, whose figures top-route-08
  repeats); the tiles' registers follow their pins by 181.8 to 240.4 ps.
  On the old routed block: skew 108.6 ps at SS across the hierarchy, clock
  slew 92.3 ps at TT (runs top-signoff-02, top-eco-01).
- Static IR drop: 4.01% on VDD and 7.89% on VSS against 2.25% on the old
  block. The revised block's denser straps estimate 13.1 and 11.9 mV
  against 15.75 mV (run top-grid-01), not yet measured by the command.
- The block's view arcs against its flat routed timing failed at every
  corner on the old block (26 to 28 of 3,306 arcs, worst `scan_in[0]` by
  77.4 ps, run views-01).
- Whole-block cell count 303,563 placed against about 212,000 in the
  requirements and about 290,000 in the corrected plan (specification,
  section 8).
- Bench case still missing: read-backs of slots beyond 512 entries, which
  need `NODE_ENTRIES` = 768 (`runs/verification-readback.rst`, section 6).

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that measured it. "Old block" marks a figure
of the block before the revision.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | tile: sign-off passes, +6.6 ps; block: +5.3 ps at route repair (global routes), -40.6 ps on the routed wires before the ECO, -3.6 ps after its first round, +9.7 ps after the second round's setup repair (stage figures); old block +4.1 ps (sign-off timing checks) | tile-signoff-07, top-route-09, top-eco-05, top-eco-02 |
| Hold | >= 0 | tile: +6.5 ps; block: +15.0 ps at route repair (global routes), -20.7 ps on the routed wires before the ECO, +1.9 ps after its first round (stage figures); old block +5.2 ps at FF after the ECO in rounds | tile-signoff-07, top-route-09, top-eco-05, top-eco-02 |
| Latency, uncontended | <= 29 cycles | 22 (worst with a read-back in flight: 25 by the specification) | bench `test=workload` |
| Peak rate | 1 ray-node test per cycle | 1000 per 1000 cycles | bench `test=workload` |
| Rate during a 256-ray load burst | halved, never stopped | 501 per 1000 cycles | bench `test=collisions` |
| Tile cells | about 24,000 (ceiling 48,000) | 29,851 placed | tile-07 |
| Top cells, own logic | ceiling 100,000 | 64,755 placed, 84,588 after route repair | top-route-07 |
| Whole block | about 212,000 | 303,563 placed | tile-07, top-route-07 |
| SLVT share | <= 25% | tile 14.1% routed; block 17.5% placed | tile-route-09, top-route-07 |
| Tile utilization, shape and die | 60%, near-square, die <= 6,600 um2 | 62.8%, 80.8 x 81.0 um, 6,543.5 um2 | tile-signoff-05 |
| Block shape and die | about 2:1, die <= 140,000 um2 | 480.33 x 278.37 um (1.726:1), 133,709 um2 | top-route-07 |
| Plain channels between tiles | <= 10 um | 4.32 um | top-route-05 |
| Tile clock insertion and skew | <= 350 ps, <= 80 ps | 260.0 ps, 51.5 ps at SS | tile-route-09 |
| Block clock insertion and skew | <= 595 ps, <= 100 ps | own check on the final database (21 router markers left): latest 583.6 / 471.0 / 410.4 ps, skew 80.7 / 69.2 / 69.4 ps at SS / TT / FF over 23,672 sinks; old block 544.4 ps, skew 108.6 ps at SS | top-eco-05, top-signoff-02 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38% VDD, 0.37% VSS; block estimate 13.1 and 11.9 mV (1.9%, 1.7%) with the straps of top-route-07; old block 4.01% VDD, 7.89% VSS | tile-signoff-05, top-grid-01, top-signoff-02 |
| Port arcs of the views | within 10 ps of routed timing | tile: worst 8.1 ps; old block: 26 to 28 arcs outside | views-01 |
| Routing layers | tile M1-M5, block M7 (M8-M9 supplies) | tile routed on M2-M5; block routed on M2-M7, 1 router marker after the detailed route and 34 after the routed ECO | tile-route-09, top-route-09, top-eco-05 |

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

`make ci` passed from a clean clone of commit f1b5b56 with an empty HOME
(9 passed, 0 failed, 11 minutes at 8 threads, beside the block's detailed
routing at 12 threads).

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
