# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. From rectified left and right
luma, two pixels a cycle, it builds a bilateral-grid cost volume of 16 disparities, blurs it, decides a 12.4 disparity
per vertex and slices it back to pixels against a guide luma stream. It is one flat hard macro on ASAP7,
`kyllini_sde`, with about 59,000 placed standard cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps).
The die holds four instances. A speed grade (`kyllini_sde_fast`, 1.320 GHz) and a compact derivative
(`kyllini_sde_compact`, 20% smaller) share its pins, and revision B1 (`kyllini_sde_metal`) is a metal-only change of
the layout with spare cells (revision B, `kyllini_sde_spare`).

<img src="runs/kyllini_sde_metal_layout.png" width="480" alt="Routed layout of revision B1: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

## Releases

Every release below is signed off and stays buildable. A release run is `make signoff SIGNOFF_ARGS=--release` on a
clean clone. [Releases](runs/releases.rst) holds the history and [Runs](runs/README.rst) every layout run.

**Release 1.6** (commit bb35e25) adds spare cells and a metal-only ECO ([Spare cells and B1](runs/spare_metal.rst)).
Revision B puts 738 cells (693 spares in 45 groups and their tie cells, 1.2% of the layout) into free sites of the
routed release 1.3 layout, with no cell of release 1.3 moved, resized or removed and its function unchanged; every
standard cell lies within 34 um of a spare of each kind. Revision B1 adds STATUS bit 3 (DEPTH_STALL) and INFO bits
11:8 (REVISION = 1) by rewiring 30 of those spares on M2 to M7, with every cell of B in its place. Each has a whole
recorded sign-off run that ended SIGNOFF PASS (`runs/signoff_kyllini_sde_spare.txt`,
`runs/signoff_kyllini_sde_metal.txt`); B1's passed `frozen` with base layers kept, `equiv` against the resynthesized
patched RTL, `bench`, `gatesim` and `mutants`. Every own check passed on both, and B1's views read back with no failure
and release 1.3's pins. The release run on a clean clone of ab32229 rebuilt all seven layouts byte for byte, and all
seven ended SIGNOFF PASS with every own check passing (`runs/release_1.6_run.txt`).

- **1.5** (7710e15): compact derivative in a 56,381 um2 die with release 1.3's pin order.
- **1.4** (0934752): speed grade at 757.5 ps in release 1.3's outline and pins.
- **1.3** (418339b): ECO of two delay cells that mends `scan_en` hold at FF.
- **1.2** (8e7af39): hand-off views that time every register in `shift`, one Liberty view per mode and corner.
- **1.1** (1d07789): ECO that brings a first guide beat inside another guide tile to its depth beat in 7 cycles.
- **1.0** (ef73bbd): the layout of the RTL; a first guide beat inside another guide tile can take 8 cycles.

## Targets and results

Figures come from each layout's recorded sign-off run (`runs/signoff_*.txt`) and own checks: release 1.3 on the layout
of commit 28c9d33, the speed grade on e480ce9, the compact derivative on 97afc1a, revision B on c6acf09 and revision B1 on 3af2096.
Figures that rest on the SRAM macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.

| Target | Required | Release 1.3 | Speed grade (1.4) | Compact (1.5) | Revision B1 (1.6) |
|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 841.7 ps (fast grade 757.5 ps) | +31.6 ps | +1.9 ps | +32.3 ps | +25.2 ps; TT +127.0, FF +165.9 ps |
| Hold at FF and SS, 8 ps uncertainty, `func` and `shift` | slack >= 0 | +2.8 ps FF, +23.5 ps SS | +9.5, +25.8 ps | +7.3, +18.0 ps | +2.7, +23.3 ps |
| Scan shift at 200 MHz, `scan_en` timed | slack >= 0 | setup +600.4 ps, `scan_en` hold +12.7 ps | +509.9, +93.6 ps | +597.1, +37.0 ps | +598.9, +8.5 ps |
| Tile rate | at most 16,448 cycles | 16,385 | 16,385 | 16,385 | 16,385 |
| Slice latency without backpressure | at most 7 cycles | 5, at most 7 | 5, at most 7 | 5, at most 7 | 5, at most 7 |
| Standard cells | about 50,000 | 59,062 placed | 61,606 placed | 60,606 placed | 59,800 placed, 738 of them spare |
| Outline | 1.6:1 at 52% (compact: 65%, at most 57,600 um2) | 334.8 x 209.52 um | as release 1.3 | 300.024 x 187.92 um | as release 1.3 |
| Static IR drop per rail, TT | at most 3% | 1.75%, 1.53% | 1.98%, 1.62% | 1.77%, 1.70% | 1.75%, 1.53% |
| SLVT and RVT shares by cell count | SLVT at most 35%, RVT at least 30% | 2.9%, 93.7% | 4.1%, 93.2% | 4.2%, 92.7% | 2.8%, 93.8% |
| TT leakage of the cells, before and after recovery | reported | 0.0354 mW | 0.1153 to 0.0513 mW | 0.1284 to 0.0490 mW | 0.0355 mW (no recovery run) |
| Skew at the port registers | within 5% of the period | 9.1 ps `clk`, 1.0 ps `pclk` | 22.6, 2.1 ps | 8.8, 3.4 ps | 7.4, 1.1 ps |
| Reserved M7 tracks | one third, no block shape | 32.7%, 0 shapes | 32.7%, 0 | 33.0%, 0 | 32.7%, 0 |
| Scan | full scan, 16 chains | 17,833 flops | 17,833 | 17,833 | 17,927 (94 spare) |
| Function | bit-exact against the model | 11 runs pass | 11 runs | 11 runs | 12 runs (B1 bench) |
| Routing, DRC and LVS | no violation, no class beyond a stock block's | pass | pass | pass | pass |
| Power at the workload | reported | 85.0 mW | 92.8 mW | 85.7 mW | 85.1 mW |

## Open items

- Revisions B and B1 keep release 1.3's hold margin at FF (2.7 ps, `scan_in[10]`). Spare flip-flops on ten-odd clock
  leaves cost setup at SS (+25.2 against +31.6 ps) and `scan_en` hold at FF (8.5 against 12.7 ps, at a spare's SE pin).
- B1's `[frozen]` table holds V7, M8, V8 and M9 with every cell in place: the command's `layers` key names layers that
  must not change, and M1 cannot be held, since each new V1 via lands on a cell's M1 pin (312 vias, no M1 wire).
- The first APB access after `presetn` takes about two wait states in simulation, where the
  [interface](doc/interface.rst) says none; the benches allow eight. DEPTH_STALL's set-over-clear rule is caught by
  one run, on counted random meetings of a set and a clear (3 and 9 in the sign-off run).
- The compact derivative holds 7.3 ps at FF and fills its east pin channel to 61% of its free rows
  ([Design review](doc/design_review.rst), C1, C2 and C4); the speed grade meets setup at SS by 1.9 ps.
- One control mutant (`slice.head_record` stuck at 1) survives, and `make eco-proofs` proves it equivalent. The bench
  bounds a first guide beat that waits for a result table with a 512-cycle margin of its own.
- The fakeram macros have typical-only views and no GDS, and DRC and LVS take them as black boxes. Sign-off DRC
  samples 143 of 714 windows.
- The views of releases 1.0 and 1.1 fail on `scan_en` hold at FF. At TT the hand-off views read `func` setup 1.1 ps
  and hold 0.9 ps below sign-off. The reset pins' bound is a chip constraint.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools
listed in [Tools](tools/README.rst), Verilator, OpenROAD with OpenSTA, KLayout, Python 3 with numpy, and pytest. The
property checks of `make proofs` need SymbiYosys, Yosys and Yices. `build/` is scratch and never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model and check tests, the benches of releases 1.0, 1.1 and revision B1, and synthesis, equivalence, placement, the placement gate, early sign-off and the floorplan check of release 1.0, the speed grade and the compact derivative |
| `make signoff` | every release to GDS, each signed off and checked, failing unless all pass (`SIGNOFF_ARGS=--release` for a release run) |
| `make signoff-1.6` | revisions B and B1 from the release 1.3 layout, signed off, with their own checks |
| `make eco-*`, `eco2-*`, `fast-*`, `compact-*`, `spare-*`, `metal-*` | stages and checks of releases 1.1, 1.3, 1.4, 1.5 and revisions B and B1, such as `spare-report` and `metal-views-check` |
| `make views`, `make views-check` | hand-off views and their readback |
| `make checks` | scan shift, four-state reset, Vt shares, leakage, utilization, port skew and M7 bands |

## Repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), interface, design review and integration notes |
| `rtl/`, `tb/` | the RTL and testbench of release 1.0, locked |
| `eco/` | the patches, change list and settings of releases 1.1, 1.3 and revision B1 |
| `model/`, `tests/` | the bit-exact reference model, its tests and the checks' cases |
| `constraints/`, `flow/` | SDC by mode and release, layout settings and scripts by stage |
| `scripts/` | the project's own checks and the ECO and spare scripts |
| `signoff/`, `runs/` | sign-off configurations, locked limits and open items; run records and pictures |
| `fast/`, `compact/`, `formal/` | the speed grade's and derivative's design descriptions, and property checks |
| `tools/` | tool rules and scripts, and which tool runs each step |
