# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. From rectified left and right
luma, two pixels a cycle, it builds a bilateral-grid cost volume of 16 disparities, blurs it, decides a 12.4 disparity
per vertex and slices it back to pixels against a guide luma stream. It is one flat hard macro on ASAP7,
`kyllini_sde`, with about 59,000 placed standard cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps).
The die holds four instances. A speed grade (`kyllini_sde_fast`, 1.320 GHz) and a compact derivative
(`kyllini_sde_compact`, 20% smaller) share its pins, revision B (`kyllini_sde_spare`) adds spare cells, revision B1
adds STATUS bit 3 and INFO REVISION, and the low-power revision gates the clocks of its macros and of most idle
registers. Revision B1 (`kyllini_sde_b1_fix`) and the low-power revision (`kyllini_sde_lp_fix`) are the revisions to
integrate.

<img src="runs/kyllini_sde_lp_fix_layout.png" width="480" alt="Routed layout of the low-power revision: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

## Releases

Every release below is signed off and builds at its commit. [Releases](runs/releases.rst) holds the history and
[Runs](runs/README.rst) every layout run.

**Release 1.8** (commit 400a8de) repairs the pixel port of revision B1 and of the low-power revision ([Pixel-port
repair](runs/pixel_port.rst)). Outside a tile, a header is now taken only when it can start its tile at once, so no data
beat of a started tile is held off ([interface](doc/interface.rst), "Pixel stream"). A header inside a tile, a framing
error, is still taken at once and, with no buffer free, waits in the input register while its data beats wait on the
bus. Both revisions are the release 1.1 sources with their own patch and `eco/pixel_port_rtl.patch`, laid out afresh in
release 1.3's outline and pins with spare groups. Their recorded sign-off runs ended SIGNOFF PASS with every own check
passing (`runs/signoff_kyllini_sde_b1_fix.txt`, `runs/signoff_kyllini_sde_lp_fix.txt`), and their views read back with
every item passing. The low-power revision draws 61.0 mW at the workload against its limit of 72.2 mW, an estimate. A
new bench run fails on the sources without the repair. `make signoff-1.8 SIGNOFF_ARGS=--release` on a clean clone
rebuilt both layouts byte for byte and signed both off (`runs/release_1.8_run.txt`); the whole `make signoff` of all
eight levels was not run for this release. `make signoff` builds these two levels in place of the metal-only ECO of
revision B1 and of the release 1.7 layout, whose rules ran in the release run of release 1.7 (commit 4d7ab00) and now
run alone as `make signoff-b1` and `make signoff-1.7`. Every earlier release carries the pixel-port fault.

- **1.7** (4d7ab00): the low-power revision `kyllini_sde_lp`, 39 more clock gates on the macros, splat bins, decide
  and the depth FIFO, 60.9 mW at the workload, an estimate ([Power recovery](runs/power_recovery.rst)).
- **1.6** (bb35e25): revision B with 738 spare cells in the release 1.3 layout, and revision B1, STATUS bit 3 and
  INFO REVISION by rewiring 30 of them in the metal layers alone.
- **1.5** (7710e15): compact derivative in a 56,381 um2 die with release 1.3's pin order.
- **1.4** (0934752): speed grade at 757.5 ps in release 1.3's outline and pins.
- **1.3** (418339b): ECO of two delay cells that mends `scan_en` hold at FF.
- **1.2** (8e7af39): hand-off views, one Liberty view per mode and corner.
- **1.1** (1d07789): ECO that holds slice latency to 7 cycles for every beat whose table is ready.
- **1.0** (ef73bbd): the layout of the RTL, whose slice latency can reach 8 cycles.

## Targets and results

Figures come from each layout's recorded sign-off run (`runs/signoff_*.txt`) and own checks: release 1.3 on the layout
of commit 28c9d33, the speed grade on e480ce9, the compact derivative on 97afc1a, and revision B1 and the low-power
revision of release 1.8 on fcada48.
Figures that rest on the SRAM macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.
Every layout has the slice function of release 1.1, so the slice latency of a first guide beat that waits for its
table is the worst that the release 1.1 bench measured, in its run `+test=tags +seed=10`. That latency depends on when
the table's pixel tile arrives and has no fixed bound.

| Target | Required | Release 1.3 | Speed grade (1.4) | Compact (1.5) | Revision B1 (1.8) | Low-power (1.8) |
|---|---|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 841.7 ps (fast grade 757.5 ps) | +31.6 ps | +1.9 ps | +32.3 ps | +21.8 ps | +18.7 ps |
| Hold at FF and SS, 8 ps uncertainty, `func` and `shift` | slack >= 0 | +2.8 ps FF, +23.5 SS | +9.5, +25.8 ps | +7.3, +18.0 ps | +10.2, +28.9 ps | +9.2, +32.7 ps |
| Scan shift at 200 MHz, `scan_en` timed | slack >= 0 | setup +600.4 ps, `scan_en` hold +12.7 ps | +509.9, +93.6 ps | +597.1, +37.0 ps | +579.1, +60.8 ps | +595.6, +63.6 ps |
| Tile rate | at most 16,448 cycles | 16,385 | 16,385 | 16,385 | 16,385 | 16,385 |
| Slice latency without backpressure | at most 7 cycles | 5, at most 7, 2,665 for a waiting first beat | 5, at most 7, 2,665 for a waiting first beat | 5, at most 7, 2,665 for a waiting first beat | 5, at most 7, 2,665 for a waiting first beat | 5, at most 7, 2,665 for a waiting first beat |
| Standard cells | about 50,000 | 59,062 placed | 61,606 placed | 60,606 placed | 61,228 placed, 738 spare | 62,752, 738 spare |
| Outline | 1.6:1 at 52% (compact: 65%, at most 57,600 um2) | 334.8 x 209.52 um | as release 1.3 | 300.024 x 187.92 um | as release 1.3 | as release 1.3 |
| Static IR drop per rail, TT | at most 3% | 1.75%, 1.53% | 1.98%, 1.62% | 1.77%, 1.70% | 1.75%, 1.52% | 1.25%, 1.02% |
| SLVT and RVT shares by cell count | SLVT at most 35%, RVT at least 30% | 2.9%, 93.7% | 4.1%, 93.2% | 4.2%, 92.7% | 3.6%, 93.3% | 3.8%, 93.8% |
| TT leakage of the cells, before and after recovery | reported | 0.0354 mW | 0.1153 to 0.0513 mW | 0.1284 to 0.0490 mW | 0.0906 to 0.0470 mW | 0.1131 to 0.0502 mW |
| Skew at the port registers | within 5% of the period | 9.1 ps `clk`, 1.0 ps `pclk` | 22.6, 2.1 ps | 8.8, 3.4 ps | 18.9, 2.0 ps | 17.2, 2.0 ps |
| Reserved M7 tracks | one third, no block shape | 32.7%, 0 shapes | 32.7%, 0 | 33.0%, 0 | 32.7%, 0 | 32.7%, 0 |
| Scan | full scan, 16 chains | 17,833 flops | 17,833 | 17,833 | 17,897 (94 spare) | 17,892 (94 spare) |
| Function | bit-exact against the model | 11 runs pass | 11 runs | 11 runs | 12 runs, one with the pixel-port test | 12 runs, one with the pixel-port test |
| Routing, DRC and LVS | no violation, no class beyond a stock block's | pass | pass | pass | pass | pass |
| Power at the workload | reported; low-power: at most 72.2 mW | 85.0 mW | 92.8 mW | 85.7 mW | 85.6 mW | 61.0 mW |

## Open items

- Every layout before release 1.8 carries the pixel-port fault: after a tile's last data beat it takes a header with
  no free buffer and then holds its data beats, and after a header that ends a tile it holds a data beat for one or
  two cycles ([integration](doc/integration.rst), "Known limits").
- A first guide beat taken inside another guide tile while no result table is ready is answered 7 cycles after that
  table is ready, past the 7-cycle slice latency ([signoff/pending](signoff/pending)).
- The low-power revision meets its power limit only through its macro clock gates, whose saving rests on the fakeram
  typical-only view. Sign-off's `rtl` check against the release 1.1 sources ran on the release 1.7 layout only, and
  fails there by design at the ten macro clock pins. The release 1.7 layout's views miss three readback tolerances.
- Revision B keeps release 1.3's hold at FF (2.7 ps); the compact derivative holds 7.3 ps at FF and fills its east pin
  channel to 61% ([Design review](doc/design_review.rst), C1, C2 and C4); the speed grade meets setup at SS by 1.9 ps.
- Control mutants 90 (`slice.head_record`) and 95 or 96 (a tile-control buffer state) survive on both release 1.8
  revisions; side by side with the unmutated design they give no difference (`make b1fix-proofs`,
  `make lpfix-proofs`). DEPTH_STALL's set-over-clear rule is caught by one run.
- The fakeram macros have typical-only views and no GDS; DRC and LVS take them as black boxes, and DRC samples 143 of
  714 windows. The views of releases 1.0 and 1.1 fail on `scan_en` hold at FF. The reset pins' bound is a chip
  constraint.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the tools listed in [Tools](tools/README.rst), Verilator,
OpenROAD with OpenSTA, KLayout, Python 3 with numpy, and pytest; `make proofs` needs SymbiYosys, Yosys and Yices.
`build/` is scratch.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model and check tests, the benches of releases 1.0 and 1.1 and of both release 1.8 revisions, and synthesis, equivalence, placement, the placement gate, early sign-off and the floorplan check of releases 1.0, 1.4, 1.5 and both release 1.8 revisions |
| `make signoff` | every release to GDS, each signed off and checked, failing unless all pass (`SIGNOFF_ARGS=--release` for a release run) |
| `make signoff-1.8` | both release 1.8 revisions, signed off with their own checks (`signoff-b`, `signoff-b1` and `signoff-1.7` for revision B and the earlier layouts) |
| `make eco-*`, `eco2-*`, `fast-*`, `compact-*`, `spare-*`, `metal-*`, `lp-*`, `b1fix-*`, `lpfix-*` | stages and checks of each release, such as `lpfix-spare-report`, `lpfix-views-check` and `lpfix-proofs` |
| `make views`, `make views-check` | hand-off views and their readback |
| `make checks` | scan shift, four-state reset, Vt shares, leakage, utilization, port skew and M7 bands |

## Repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), interface, design review and integration notes |
| `rtl/`, `tb/` | the RTL and testbench of release 1.0, locked |
| `eco/` | the patches, change list and settings of releases 1.1, 1.3, revision B1, 1.7 and 1.8 |
| `model/`, `tests/` | the bit-exact reference model, its tests and the checks' cases |
| `constraints/`, `flow/` | SDC by mode and release, layout settings and scripts by stage |
| `scripts/` | the project's own checks and the ECO and spare scripts |
| `signoff/`, `runs/` | sign-off configurations, locked limits and open items; run records and pictures |
| `fast/`, `compact/`, `lp/`, `formal/` | the design descriptions of releases 1.4, 1.5, 1.7 and 1.8, and property checks |
| `tools/` | tool rules and scripts, and which tool runs each step |
