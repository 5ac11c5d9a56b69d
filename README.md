# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. It takes rectified left and
right luma two pixels a cycle, builds a cost volume of 16 disparity candidates on a bilateral grid (16 by 16 pixel
cells, 8 luma bins), blurs it, decides a 12.4 sub-pixel disparity for each grid vertex and slices the result back to
pixels against a guide luma stream. It is one flat hard macro on ASAP7, `kyllini_sde`, with 59,000 placed standard
cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps). A speed grade, `kyllini_sde_fast`, runs at
1.320 GHz (757.5 ps) in the same outline and pins, and a compact derivative, `kyllini_sde_compact`, runs at 1.188 GHz
in an outline 20% smaller with the same pins in the same order. The die holds four instances.

<img src="runs/kyllini_sde_eco2_layout.png" width="480" alt="Routed layout of release 1.3: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

## Releases

Releases 1.0, 1.1, 1.3, 1.4 and 1.5 are signed off and stay buildable. A release run is `make signoff SIGNOFF_ARGS=--release` on a clean clone. [Releases](runs/releases.rst) holds the history and [Runs](runs/README.rst) every layout run.

**Release 1.5** (commit 7710e15) adds the compact derivative `kyllini_sde_compact`, the function of releases 1.1 and 1.3 at 841.7 ps,
laid out afresh at 65% starting utilization in a die of 300.024 by 187.92 um (56,381 um2, goal at most 57,600 um2,
release 1.3 70,147 um2), with every pin on the edge and layer of release 1.3 and in its order. Its first layout with
the release settings closed ([Compact derivative](runs/compact.rst)). The whole recorded sign-off run on the layout
of commit 97afc1a ended SIGNOFF PASS (`runs/signoff_kyllini_sde_compact.txt`). Every own check passed on that layout, and its
views read back with no failure, each pin on release 1.3's edge and layer and in its order
([Views readback](runs/views_readback.rst)). Its release run on a clean clone of 54ecb44 (135 minutes) rebuilt all
five layouts byte for byte and ended SIGNOFF PASS for each, with every own check passing. The commits after 54ecb44
change records, documents and the tools notes, and no input of a layout.

**Release 1.4** (commit 0934752) adds the speed grade `kyllini_sde_fast` at 757.5 ps (1.320 GHz), synthesized and
laid out afresh in the outline and pins of release 1.3, and signed off with a whole recorded run on the layout of
commit e480ce9 (SIGNOFF PASS, setup +1.9 ps at SS). Its release run on a clean clone of 717e016 (104 minutes) rebuilt
all four layouts byte for byte and ended SIGNOFF PASS for each, with every own check passing. The grade's views, read
back on that clone updated to 7dabefc, had no failure and left `doc/views_fast` unchanged. The commits after 717e016
change records, documents, the views readback and the Makefile's help, and no input of a layout.

**Release 1.3** (commit 418339b) is an ECO on the routed release 1.1 layout. Two delay cells on the `scan_en` branches
mend the hold miss at FF that release 1.2 found, and nothing else changed. Its release run on a clean clone of 0657932
(68 minutes) ended SIGNOFF PASS for all three releases, with every layout rebuilt byte for byte.

**Release 1.2** (commit 8e7af39) changed only the hand-off views of the release 1.1 layout, which now time every
register in `shift`, hold a Liberty view for each mode and corner and a SPEF equal to sign-off's extraction. Its release
run on a clean clone of b0f2760 (42 minutes) read back both layouts' views with the one `scan_en` failure at FF.

**Release 1.1** (commit 1d07789) is an ECO on the routed release 1.0 layout that brings a first guide beat inside
another guide tile to its depth beat within 7 cycles, and it corrects the testbench's latency check. Its release run
on a clean clone of 1d07789 (60 minutes) rebuilt releases 1.0 and 1.1 byte for byte and ended SIGNOFF PASS for both.

**Release 1.0** (commit ef73bbd) misses one requirement, since such a first guide beat can take 8 cycles, one more
than the stitcher allows. Its release run on a clean clone of ef73bbd (26 minutes) ended SIGNOFF PASS.

## Targets and results

The release 1.3 figures come from its recorded sign-off run and the project's own checks on its final database, the
speed grade's from its recorded sign-off run (`runs/signoff_kyllini_sde_fast.txt`), `make fast-checks` and
`make fast-views-check` on the layout of commit e480ce9 ([Speed grade](runs/fast_grade.rst)), and the compact
derivative's from its recorded sign-off run (`runs/signoff_kyllini_sde_compact.txt`), `make compact-checks` and
`make compact-scan-en` on the layout of commit 97afc1a.
Figures that rest on the fakeram macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.

| Target | Required | kyllini_sde (release 1.3) | kyllini_sde_fast (release 1.4) | kyllini_sde_compact (release 1.5) | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 at 841.7 ps (1.188 GHz), and at 757.5 ps (1.320 GHz) for the fast grade | +31.6 ps | +1.9 ps (gating check of a bank port's write-data clock gate); guide port +4.7 ps | +32.3 ps (guide port); TT +118.3, FF +161.6 ps | sign-off `slack` |
| Hold at FF and SS, 8 ps uncertainty, func and shift | slack >= 0 | +2.8 ps (FF), +23.5 ps (SS) | +9.5 ps (FF), +25.8 ps (SS) | +7.3 ps (FF), +18.0 ps (SS) | sign-off `slack` |
| Scan shift, 200 MHz, `scan_en` timed | slack >= 0 | setup +600.4 ps, hold +2.8 ps | setup +509.9 ps, hold +9.5 ps | setup +597.1 ps, hold +7.3 ps | sign-off `slack` |
| `scan_en` at the scan ports' budget | slack >= 0 | hold +12.7 ps (FF) | hold +93.6 ps (FF) | hold +37.0 ps (FF) | sign-off `slack`, `make eco2-scan-en`, `make fast-scan-en`, `make compact-scan-en` |
| Tile rate | at most 16,448 cycles a tile | 16,385 | 16,385 (bench at 757.5 ps) | 16,385 | bench `workload` |
| Slice latency without backpressure | at most 7 cycles | 5, and 7 at most | 5, and 7 at most | 5, and 7 at most | bench FIGURE slice_latency |
| Standard cells | about 50,000 (estimate) | 59,062 placed | 51,937 synthesized, 61,606 placed | 50,943 synthesized, 60,606 placed | sign-off `size`, `placement` |
| Outline | 1.6:1 at 52% starting utilization; for the derivative 65% and at most 57,600 um2 | die 334.8 x 209.52 um (1.598:1) | that of release 1.3, frozen; 52.6% starting utilization | die 300.024 x 187.92 um (56,381 um2, at most 57,600), 1.597:1, 65.5% starting and 67.5% final utilization | sign-off `placement`, `goals` |
| Static IR drop per rail, TT | at most 3% | VDD 1.75%, VSS 1.53% | VDD 1.98%, VSS 1.62% | VDD 1.77%, VSS 1.70% | sign-off `ir` (estimate) |
| SLVT share by cell count | at most 35% | 2.9% | 4.1% | 4.2% | `make eco2-checks`, `make fast-checks`, `make compact-checks` |
| RVT share by cell count | at least 30% | 93.7% | 93.2% | 92.7% | `make eco2-checks`, `make fast-checks`, `make compact-checks` |
| TT leakage before and after recovery | reported | 0.0354 mW (cells) | 0.1153 to 0.0522 mW, 0.0513 mW final (cells) | 0.1284 to 0.0485 mW, 0.0490 mW final (cells) | `make eco2-checks`, `make fast-checks`, `make compact-checks` (estimate) |
| Clock skew and insertion delay | skew at the port registers within 5% of the period | 9.1 ps (clk), 1.0 ps (pclk) | 22.6 ps (clk), 2.1 ps (pclk); sign-off 27.9 ps of 37.9 | 8.8 ps (clk), 3.4 ps (pclk); sign-off 18.0 ps of 42.1 | `make eco2-checks`, `make fast-checks`, `make compact-checks` |
| Reserved M7 tracks | one third, no block shape | 32.7%, 0 shapes | 32.7%, 0 shapes | 33.0%, 0 shapes | `make eco2-checks`, `make fast-checks`, `make compact-checks` |
| Scan | full scan, 16 chains | 17,833 flops on 16 chains | 17,833 flops on 16 chains | 17,833 flops on 16 chains | `make eco2-checks`, `make fast-checks`, `make compact-checks` |
| Reset | no control output unknown after reset | 7 of 7 known | 7 of 7 known | 7 of 7 known | `make eco2-checks`, `make fast-checks`, `make compact-checks` |
| Function | bit-exact against the model | 11 runs pass | 11 runs pass at 757.5 ps | 11 runs pass | sign-off `bench`, `gatesim` |
| ECO of release 1.3 | change only the `scan_en` branches that need it | 2 cells added | not applicable | not applicable | sign-off `frozen` |
| Routing | M1 to M7, no violation | 0 violations | 0 violations | 0 violations | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | sign-off `drc`, `lvs` |
| Power at the workload | reported | 85.0 mW | 92.8 mW | 85.7 mW | sign-off `power` (estimate) |

## Open items

- The compact derivative's hold at FF has 7.3 ps of slack (a chain link in the cost window), and its east pin channel
  holds cells at 61% of its free rows, near the placement density; a larger netlist would need a new outline and
  may need a wider engine column ([Design review](doc/design_review.rst), C1, C2 and C4).
- The speed grade meets setup at SS by 1.9 ps (a bank port's clock gate enable) and the guide port by 4.7 ps. The
  registers that capture `lum_*` are clocked up to 30 ps after the mean, inside sign-off's 37.9 ps window.
- One control mutant (`slice.head_record` stuck at 1) survives, and `make eco-proofs` proves it equivalent.
- Hold at FF has 2.8 ps of slack, from `scan_in[10]` to the first flop of its chain, with the 8 ps uncertainty counted.
- The testbench bounds a first guide beat that waits for a result table with a 512-cycle margin of its own.
- The fakeram macros have typical-only timing views and no GDS. DRC and LVS take them as black boxes.
- Sign-off DRC samples 143 of 714 windows. Two classes of the kit's cell rules found by other draws are not mended.
- The `scan_en` repair is measured with OpenROAD's timer, because the layout tool's timer reads that hold 4 ps
  differently.
- At TT the hand-off views read `func` setup 1.1 ps and hold 0.9 ps below sign-off, which is pessimistic.
- The views readbacks of releases 1.0 and 1.1 still fail on `scan_en` hold at FF.
- The reset pins' `set_max_delay` bound is a chip constraint, and the flow's timing reports are not handed off.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools
listed in [Tools](tools/README.rst), Verilator, OpenROAD with OpenSTA, KLayout, Python 3 with numpy, and pytest for
the model's tests. The property checks of `make proofs` need SymbiYosys, Yosys and Yices. Everything that names the
synthesis, layout, simulation or equivalence tool stands in `tools/`. `build/` is scratch and never committed.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test, which installs pytest and runs `make ci` |
| `make ci` | model tests, the bench checks of releases 1.0 and 1.1, and for the release, the speed grade and the compact derivative synthesis, equivalence, placement, the placement gate, the early sign-off run and the floorplan check |
| `make vectors` | stimulus and expected depth from the reference model, into `build/vectors` |
| `make signoff` | releases 1.0, 1.1 and 1.3, the speed grade of release 1.4 and the compact derivative of release 1.5 to GDS, each signed off and checked, failing unless all pass (`SIGNOFF_ARGS=--release` for a release run) |
| `make eco-*` | release 1.1, the patched sources, their synthesis, the ECO on the release 1.0 layout and its checks |
| `make eco2-*` | release 1.3, the `scan_en` ECO on the release 1.1 layout, its plan and its checks |
| `make fast-*` | release 1.4, the speed grade: `fast-synth`, `fast-final`, `fast-timing`, `fast-checks`, `fast-views`, `fast-views-check` into `build/fast`, and `fast-baseline`, the release 1.1 netlist at the grade's period |
| `make compact-*` | release 1.5, the compact derivative: `compact-synth`, `compact-outline`, `compact-groute`, `compact-final`, `compact-timing`, `compact-checks`, `compact-views`, `compact-views-check`, `compact-scan-en` into `build/compact` |
| `make views`, `make views-check` | the hand-off views and their readback (`eco-` and `eco2-` for releases 1.1 and 1.3) |
| `make proofs`, `make eco-proofs` | property checks and the surviving mutants, outside CI |
| `make checks`, `make cell-kinds` | scan shift, four-state reset, Vt shares, leakage, utilization, port skew, M7 bands, and the placed cells by kind |

## Repository

| Path | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), interface, design review and integration notes |
| `rtl/`, `tb/` | the RTL and testbench of release 1.0, locked |
| `eco/` | the patches and settings of the release 1.1 and 1.3 ECOs |
| `fast/`, `compact/` | the design descriptions of the speed grade and the compact derivative |
| `model/`, `tests/` | the bit-exact reference model, its tests and the checks' cases |
| `constraints/` | SDC by mode and release, the speed grade's SDC and the compact derivative's flow SDC |
| `flow/` | layout settings and scripts by stage, and the settings and outline of the speed grade and the compact derivative |
| `scripts/` | the project's own checks and the ECO scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run records, the release history and layout pictures |
| `formal/` | property checks and their harnesses |
| `tools/` | tool rules and scripts, and which tool runs each step |
