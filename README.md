# BULLHEAD-RTU

BULLHEAD-RTU is the ray-box test array of the ray-tracing unit in each SM of a
GPU. It tests one ray against the eight child boxes of one BVH node in every
cycle of a 1.06 GHz clock and returns the hits sorted by entry distance. It is
built as an ASAP7 hard macro on two levels: eight copies of one hardened tile
(`box_tile`, one child box per cycle) under the top level (`bullhead_rtu`),
which holds the node buffer and ray store in seven SRAM macros, the transform,
the sorter and a register ring.

![Routed box_tile, run tile-route-09](runs/images/box_tile_routed.png)

![Routed bullhead_rtu, run top-signoff-02](runs/images/bullhead_rtu_routed.png)

## Status

The block's figures below come from the flow of commit b291d20 (runs
top-route-03 and top-signoff-02), run on the bench vectors of commit bc90930
and with the views script of commit c924d0b; the tile's from the runs named
in `runs/runs.csv`. `make signoff` was then run once from a clean clone of
the build files of commit a58b47b (run make-signoff-01) and rebuilt both levels byte for byte
the same, with the same verdicts. On a new machine both levels were built
again from commit 5ea910d (run top-route-04): the tile's stages gave the
same figures, and its whole `signoff run` passed again (27 passed, 1,842 s
at 5 threads). Commit 3780205 then changed the block's flow (an SRAM clock
pin trim and a second timing repair on the global routes, run
top-route-04), and the block was routed with it (run top-signoff-03). On
that block only the sign-off command's timing checks and its rtl check were
run (`--only timing,rtl`), with the own flat timing: setup -11.1 ps at SS at
4 endpoints against -27.0 ps at 94, hold -5.6 ps at FF at 5 endpoints
against -9.6 ps at 33, and flat setup -18.9 ps at SS against -34.9 ps. The
block's other figures below (IR, power, clock tree, view arcs, drc, lvs)
are those of the flow of commit b291d20. Run top-eco-01 then took that
routed block through a new routed ECO and the final stage in a work tree of
its own, and ran the command's timing and electrical checks on the result. `box_tile` is signed off (SIGNOFF PASS,
runs tile-signoff-04 and make-signoff-01). The block is not: its whole
`signoff run` ends SIGNOFF OPEN with 25 checks passed and five open under
their rows in `signoff/pending`. The RTL is frozen at
commit 5e79ba1 (`doc/specification.rst`, section 11): from there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Two such changes followed, both to the fill port's beat
registers, with runs top-route-01 and top-route-02 as their reasons
(commits f88dabf and b4d4ff3).

Closed:
- Specification, interface, arithmetic, registers, floorplan, constraints
  and integration documents in `doc/`, with the design review tables
  (`doc/design_review.rst`), including the five cases of the second review.
- The bit-exact model and its property test against exact rational
  arithmetic (`model/test_model.py`: 10,618 passed, 0 failed).
- The whole RTL at full size: eight tiles, seven SRAM macros, every unit of
  the plan, with `NODE_ENTRIES` = 512.
- The block testbench: its runs pass in `signoff run --only bench`,
  coverage passes, and mutants leave one survivor, which changes no output
  (`runs/verification.rst`); all of it runs in CI.
- `box_tile`: scan (four chains of 414 and 415 flops), clock tree, routing
  on M2 to M5, routed hold ECO, GDS and views at SS, TT and FF (runs
  tile-07, tile-route-09), with M5 straps from the west to the east edge of
  the core. Its whole `signoff run` passes all 26 checks: setup +6.6 ps,
  hold +6.5 ps, static IR drop 0.32% and 0.28% against 0.75%, 13.65 mW
  (run tile-signoff-04); mutants 30 of 30 and 17 of 20 caught.
- Own checks of the tile from make, each seen to fail once on a bad input
  (`runs/verification.rst`), all passing on run tile-route-09: flat timing
  at SS, TT and FF, clock tree (insertion 260.0 ps, skew 51.5 ps at SS),
  four-state simulation, pins, SLVT share (14.1%), utilization (62.4%),
  every Liberty port arc within 10 ps of the routed timing at all three
  corners, and the scan shift simulation.
- `bullhead_rtu` placed (run top-09), stitched, with its clock tree in
  parts (`flow/bullhead_rtu/clock_hooks.tcl`: tile taps through the
  channel, early register groups delayed to the tiles' mean, an SRAM
  branch), routed on M2 to M7 (run top-route-03), repaired and streamed to
  GDS with the routed tile placed as its hardened view (run
  top-signoff-02). In its whole `signoff run`, 25 checks pass (run
  make-signoff-01; 24 in run top-signoff-02, before its record), among them
  equiv, gatesim (the back-pressure run included), bench, coverage,
  mutants, lvs, drc, routing, grid, crossings and power (223.4 mW).
- Own checks of the block that pass (run top-signoff-02): flat timing at
  TT, clock tree at TT (83.0 ps) and FF (67.4 ps), four-state, pins, SLVT
  share (18.9%), the SRAM macros against the synthesized netlist, the
  scan shift simulation through all nine chains, and the view arcs at SS
  (0 of 3,306 outside 10 ps, now that the views carry the tiles' own clock
  insertion).
- `make signoff` from a clean checkout (run make-signoff-01, the build
  files of commit a58b47b): both levels rebuilt to GDS and views in 4 h 2 min under
  `make -j4` with the tile at 5 threads and the top at 10, byte for byte
  the databases of runs tile-route-09 and top-signoff-02, and every step
  run, in 5 h 19 min in all.
- The tile's three surviving mutants of the control draw were traced
  through the top and shown in simulation to change no port of the block;
  the tile's own check catches them (`runs/verification.rst`).
- The routed top's parasitics: its database is read back from DEF and has
  no module hierarchy; the ECO escapes the dividers in its names and stops
  on a driver with loads but no parasitics (`flow/backend/flat_names.tcl`).

Open (each in `signoff/pending` with its figure):
- Block timing (top-eco-01, timing and electrical checks only): setup
  passes (+4.1 ps at SS), hold misses at TT and FF by -7.9 and -19.1 ps at
  1 and 2 data inputs of `g_bank[0].u_macro_b`, and 7 pins at SS stay over
  the 320 ps slew limit (worst 448.8 ps). The block's stages now time the
  port budgets as sign-off does, and its routed ECO inserts and sizes
  buffers and routes only the 599 nets it changed, with every other net
  held, so it no longer stops on DRT-1231. The ECO's resizer still places
  its buffers on wire-load estimates of the changed nets, which left those
  misses and 13 M2 shorts against held nets (`runs/top-eco-01.rst`). Flat
  timing of run top-signoff-03 failed at SS (setup -18.9 ps) and at TT
  (hold -2.7 ps at one endpoint). The fill port's path loses 96 ps on one
  wire to 84 enable gates, and the SRAM inputs miss hold while their setup
  has 69.5 ps to spare, so a larger SRAM lead costs nothing there
  (`runs/top-signoff-02.rst`).
- Static IR drop of the block: 4.01% on VDD and 7.89% on VSS against
  2.25%, both worst in the SRAM column (69.56% on VSS before the grid
  change of commit 94be178). The west SRAMs' VSS current crosses 35 um of
  M8 to the first VSS bump column, and macros beside a bump of their rail
  still drop 12 to 25 mV, so the macro grid needs strengthening too.
- Block clock: skew across the hierarchy 108.6 ps at SS against 100 ps
  (140.0 ps before the tree of commit b291d20), the SRAM pins earliest and
  tile 3 latest; clock slew 92.0 ps against 60 ps at TT at 21 pins. The
  tiles' pins spread 39 ps routed against 19 ps at the tree's estimate,
  most of it on the tap chains of tiles 2 and 3; with the pins equal, the
  sinks would span 70.8 ps.
- `rtl` (a `tool:` row, tried again with signoff 1.6d): the command's
  reading of the RTL leaves out the two write-only SRAMs `u_macro_c`, whose
  read data the design never uses, and then finds them only in the final
  netlist. `make macro-instances-top` stands in and passes (7 of 7 macros).
- The block's view arcs at TT and FF: the clock-to-output of
  `result_data[2]` and `result_data[24]` is 10.2 to 11.9 ps longer routed
  than in the view. Their BUFx2 output buffers stand 125 to 137 um from
  the ports.
- Cell counts are 40% over the estimate (section 8.4 of the specification),
  and the block is 2.6:1 against about 2:1.
- `make signoff` ends with exit status 1, because the block's own checks
  above fail (run make-signoff-01).
- The tile's sign-off scores its mutants with the block testbench alone,
  in which its three control-draw survivors cannot show.
- Weakness: the compare of view arcs checks the clock tree paths against
  the same command that now writes them.
- The threshold ECO's closing report read about -1.55 ns of setup in runs
  top-signoff-01 and -02. The timer's worst slack was stale after the
  swaps and their reverts: on the 15_eco database of run top-signoff-02 the
  same session read -1,556.9 ps from it and -18.3 ps on the worst path, and
  -18.3 ps once the parasitics were read again. `flow/backend/vt_eco.tcl`
  now reads them again before its closing figures (commit a58b47b), and
  run make-signoff-01 closed at -18.3 ps.

## Targets and results

The table gives each target of the specification against the figure
measured so far, with the run that measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS, 5% OCV, 28 ps uncertainty | 943 ps, slack >= 0 | tile: sign-off passes, +6.6 ps; block: +4.1 ps (sign-off timing checks), -18.9 ps flat (top-signoff-03) | tile-signoff-04, top-eco-01 |
| Hold | >= 0 | tile: sign-off passes, +6.5 ps; block: -19.1 ps at FF at 2 endpoints (sign-off timing checks) | tile-signoff-04, top-eco-01 |
| Latency, uncontended | <= 29 cycles | 22 | bench `test=workload` |
| Peak rate | 1 ray-node test per cycle | 1000 per 1000 cycles | bench `test=workload` |
| Rate during a 256-ray load burst | halved, never stopped | 501 per 1000 cycles | bench `test=collisions` |
| Tile cells | about 24,000 (ceiling 48,000) | 29,851 placed | tile-07 |
| Top cells, own logic | about 20,000 (ceiling 40,000) | 59,167 placed | top-09 |
| Whole block | about 212,000 | 297,975 placed | tile-07, top-09 |
| SLVT share | <= 25% | tile 14.1%, block 18.9% routed | tile-route-09, top-signoff-02 |
| Tile utilization and shape | 60%, near-square | 62.4% routed, core 78.6 x 78.8 um | tile-route-09 |
| Block shape | about 2:1 | 540.1 x 210.9 um (2.6:1) | top-07 |
| Plain channels between tiles | <= 10 um | 4.32 um | top-07 |
| Tile clock insertion and skew | <= 350 ps, <= 80 ps | 260.0 ps, 51.5 ps at SS | tile-route-09 |
| Block clock insertion and skew | <= 595 ps, <= 100 ps | 544.4 ps, skew 108.6 ps at SS across the hierarchy (83.0 TT, 67.4 FF) | top-signoff-02 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.32% VDD, 0.28% VSS; block 4.01% VDD, 7.89% VSS | tile-signoff-03, top-signoff-02 |
| Routing layers | tile M1-M5, block M7 (M8-M9 supplies) | tile routed on M2-M5; block routed on M2-M7 | tile-route-09, top-route-03 |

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

`make ci` took 23.3 minutes from a clean clone of commit 88b05d6 on this
machine (15 cores, beside both levels' builds at 5 and 10 threads), with 9
passed and 0 failed; 14.0 minutes beside the last step of run
make-signoff-01, from a clone with the build files and tests of commit
a58b47b.

`build/` holds every result and can be deleted; `make` rebuilds it from the
committed files. A stage reruns when the content of its inputs changes.
