# BULLHEAD-RTU

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of a
GPU. It tests one ray against the eight child boxes of one BVH node in every
cycle of a 1.06 GHz clock and returns the hits sorted by entry distance. It is
built as an ASAP7 hard macro on two levels: eight copies of one hardened tile
(`box_tile`, one child box per cycle) under the top level (`bullhead_rtu`),
which holds the node buffer and ray store in seven SRAM macros, the transform,
the sorter and a register ring.

![Placed block, run top-06](runs/top-06_placed.png)

## Status

The figures below come from commit a2aa8d7 and the runs named in
`runs/runs.csv`. Nothing is signed off yet: no level has had a whole
`signoff run`, and every open item stands in `signoff/pending`.

Closed:
- Specification, interface, arithmetic, registers, floorplan and constraints
  documents in `doc/`, and the design review table (`doc/design_review.rst`).
- The bit-exact model and its property test against exact rational
  arithmetic (`model/test_model.py`: 9302 passed, 0 failed).
- The whole RTL at full size: eight tiles, seven SRAM macros, every unit of
  the plan, with `NODE_ENTRIES` = 512.
- The block testbench: ten runs pass on the RTL in `signoff run --only bench`
  (14 of 14 items), mutants pass (29 of 30 and 20 of 20 caught), coverage
  99.7% of lines and 99.6% of branches.
- `box_tile` placed on its floorplan at +34.8 ps (run tile-06), then scan
  stitched into four chains (the shift simulation passes), clock tree,
  routed on M2 to M5 with no router violations, streamed to GDS, with LEF
  and Liberty at SS, TT and FF (runs tile-route-01 to -05). Sign-off timing
  of the routed tile gives +21.7 ps of setup.
- `bullhead_rtu` placed on its floorplan at +19.7 ps setup and +11.3 ps hold
  (run top-06, ideal clocks, tiles through their placed views).
- `signoff run --early` passes on the placed tile and on the block's
  synthesized netlist, and CI (`make ci`) passes from a clean clone.

Open:
- The block is placed on its floorplan at +19.7 ps with no global-routing
  overflow (run top-06), but it has no clock tree and is not routed.
- The routed tile misses hold by 6.6 ps at SS and 16.8 ps at FF (the one
  flop on the ungated clock root is clocked late once extracted) and has 45
  slew misses; the top still reads the tile's views written from its
  placed database.
- Cell counts are 40% over the estimate (section 8.4 of the specification),
  and the block is 2.6:1 against about 2:1.
- One mutant survives: `u_transform_input.out_valid` stuck at 1 only clocks
  the transform in idle cycles, which no output shows (`runs/verification.rst`).
- The scan chains of the top level are not stitched yet (the tile's are).
- No clock tree at the top, no IR, power, DRC, LVS, hand-off views or
  flat timing yet.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | tile placed +34.8 ps, routed +21.7 ps at sign-off; block placed +19.7 ps | tile-06, tile-route-05, top-06 |
| Hold | >= 0 | tile routed -6.6 ps at SS, -16.8 ps at FF; block placed +11.3 ps | tile-route-05, top-06 |
| Latency, uncontended | <= 29 cycles | 22 | bench `test=workload` |
| Peak rate | 1 ray-node test per cycle | 1000 per 1000 cycles | bench `test=workload` |
| Rate during a 256-ray load burst | halved, never stopped | 501 per 1000 cycles | bench `test=collisions` |
| Tile cells | about 24,000 (ceiling 48,000) | 29,820 placed | tile-06 |
| Top cells, own logic | about 20,000 (ceiling 40,000) | 57,940 placed | top-06 |
| Whole block | about 212,000 | 296,500 | tile-06, top-06 |
| SLVT share | <= 25% | tile 14.9%, top 17.3% | tile-06, top-06 |
| Tile utilization and shape | 60%, near-square | 59.5%, core 78.6 x 78.8 um | tile-06 |
| Block shape | about 2:1 | 540.1 x 210.9 um (2.6:1) | top-06 |
| Plain channels between tiles | <= 10 um | 4.32 um | top-06 |
| Tile clock insertion and skew | <= 350 ps, <= 80 ps | 203 ps mean, 24 ps skew at sign-off | tile-route-05 |
| Block clock insertion and skew | <= 595 ps, <= 100 ps | not built | |
| Static IR drop | 0.75% tile, 2.25% top | not run | |
| Routing layers | tile M1-M5, block M7 (M8-M9 supplies) | tile routed on M2-M5 | tile-route-03 |

## Layout of the repository

| Folder          | Contents                                                        |
|-----------------|-----------------------------------------------------------------|
| `rtl/`          | SystemVerilog, one module per file                              |
| `tb/`           | block testbench and the corrected SRAM simulation models        |
| `model/`        | bit-exact Python reference model, property test, vector writer  |
| `tests/`        | generated test vectors (`tests/cases/`) and unit checks         |
| `constraints/`  | SDC for each level and mode                                     |
| `flow/`         | ORFS synthesis settings and the project's own Tcl stages         |
| `scripts/`      | own checks (floorplan and scan targets, pin order)              |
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
| `make cases`        | rewrite `tests/cases/` from the model                            |

`make ci` took 19 minutes from a clean clone of commit a2aa8d7 on this
machine (15 cores), with 9 passed and 0 failed.

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
