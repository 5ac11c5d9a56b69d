# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. It takes rectified left and
right luma two pixels a cycle, builds a cost volume of 16 disparity candidates on a bilateral grid (16 by 16 pixel
cells, 8 luma bins), blurs it, decides a 12.4 sub-pixel disparity for each grid vertex and slices the result back to
pixels against a guide luma stream. It is one flat hard macro on ASAP7, `kyllini_sde`, with about 50,000 standard
cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps). The die holds four instances.

<img src="runs/kyllini_sde_layout.png" width="480" alt="Routed layout: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

**Status: signed off.** The whole sign-off run on the layout of commit f2583f0 ended SIGNOFF PASS, with 28 checks
passed in `func` and `shift` at every corner, and the project's own checks pass on the same layout. The RTL is frozen at
commit b02c518 (`doc/plan.rst`, RTL freeze): from then on an RTL change needs a reason from a report, a review finding
or a failing test. `signoff/pending` holds no open item.

## Targets and results

Figures are from commit f2583f0 (RTL, constraints and flow), laid out from an empty build folder with
`make synth pnr-final`, from the whole sign-off run `signoff run signoff/kyllini_sde.toml --record` on that layout
(runs/signoff.csv, `runs/signoff_kyllini_sde.txt`) and from `make checks` on its final database. The bench and
coverage figures are from the sixth whole run, at commit 9bdb245, which added bench stimulus and read the same layout
with the same verdict and figures.
`make signoff` on a clean clone of commit b476a02 rebuilt the same layout and gave SIGNOFF PASS with every recorded
figure equal to runs/signoff.csv, and the project's own checks passed again.
Figures that rest on the fakeram macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.

| Target | Required | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +30.6 ps (`lum_tuser[3]` to `slice.stale_release`), TT +116 ps, FF +160 ps | sign-off `slack` |
| Hold at FF and SS, 8 ps uncertainty, func and shift | slack >= 0 | +9.8 ps (FF, SRAM write data), +26.7 ps (SS) | sign-off `slack` |
| Scan shift, 200 MHz | slack >= 0 | setup +623 ps, hold +9.8 ps | sign-off `slack` |
| Tile rate | at most 16,448 cycles a tile | 16,385 | bench `workload`, FIGURE tile_cycles |
| Slice latency without backpressure | at most 7 cycles | 5 | bench `workload`, FIGURE slice_latency |
| Standard cells | about 50,000 | 51,272 synthesized; 64,131 placed (17,859 scan flops, clock tree, 7,294 hold buffers) | sign-off `size`, `placement` |
| Outline | 1.6:1 at 52% starting utilization | 328.104 x 205.2 um core (1.599:1), die 335.016 x 213.84 um (71,640 um2); 52.4% at the floorplan, 54.5% final | `flow/outline.tcl`, `make check-utilization`, sign-off `placement` |
| Static IR drop per rail, TT | at most 3% | VDD 1.75% (12.2 mV), VSS 1.54% (10.8 mV) | sign-off `ir` (estimate) |
| SLVT share by cell count | at most 35% | 3.4% (2,157 cells) | `make check-vt` on the final DEF |
| RVT share by cell count | at least 30% | 93.2% (59,794 cells) | `make check-vt` on the final DEF |
| TT leakage before and after recovery | reported | cells 0.0839 mW before, 0.0406 mW after (0.0425 mW after the eco); with the macros 1.3729, 1.3296 and 1.3315 mW | flow leakage stage, `make check-leakage` (estimate) |
| Clock skew and insertion delay | skew at the port registers within 5% of the period | 4.1 ps from the mean (clk and pclk, own script); sign-off port skew 10.3 ps (limit 42.1), register skew 29.7 ps, insertion 236 ps at SS | `make check-port-skew`, sign-off `clocks` |
| Reserved M7 tracks | one third, no block shape | 31 bands over 32.7% of the core width, 0 of 53,459 M7 shapes on them, abstract open | `make check-m7-bands` |
| Scan | full scan, 16 chains | 17,859 scan flops on 16 chains (92 to 1,185 long), every chain shifts | `make check-scan` |
| Reset | no control output unknown after reset | 7 of 7 known from the first reset cycle, RTL and netlist | `make check-reset` |
| Function | bit-exact against the model | 11 bench runs pass on RTL and netlists; coverage 99.6% of lines, 99.4% of branches (the two untaken branches can't be reached); mutants 100% (30 of 30) and 90% (18 of 20 control) caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Routing | M1 to M7, no violation | 0 router violations, no open or short; 829 mm of wire | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | DRC pass (153,383 markers in 15 rules that stock blocks break too); LVS pass | sign-off `drc`, `lvs` |
| Power at the workload | reported | 85.8 mW (SRAM macros 51.7, clock 6.7, leakage 1.3) | sign-off `power` (estimate) |

## Open items

- Two control mutants survive the bench: `slice.head_record` stuck at 1 (`rtl/slice.sv`, line 142) and the condition
  that marks a tile buffer full after splat stuck at 0 (`rtl/tile_control.sv`, line 146). The mutation check passes
  at 90% of control mutants. `make proofs` proves both equivalent to the design under stated interface rules, and its
  side-by-side benches find no difference at the ports (`runs/mutants_survivors.rst`, `formal/README.rst`).
- The skid entry in front of slice stage 1 could never load. Commit 2efbac3 removed it, and a property check proves
  the assertion that replaces it (`runs/coverage_slice_skid.rst`).
- A first guide beat that arrives inside another guide tile (a framing error) takes 8 cycles to its depth beat, and
  waits for its table when that table is not ready. Every beat of a well-formed guide stream takes 5. This is stated
  in `doc/interface.rst`.
- The locked limits give `cells = 100000`, while the requirements plan about 50,000 cells. The design holds 51,272
  synthesized cells, so the size check passes either way.
- The fakeram macros have typical-only timing views and no GDS. Their paths are timed with a 10% derate, and DRC and
  LVS take them as black boxes under their LEF. The sign-off DRC deck ran on 150 of the die's 748 windows.

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst`, Verilator, OpenROAD and KLayout, Python 3 with numpy, and pytest for the model's tests.
Everything that names the synthesis, layout, simulation or equivalence tool stands in `tools/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model tests; `signoff run signoff/kyllini_sde.toml --only lock,design,bench,coverage,mutants`; synthesis; equivalence of the netlist with the RTL; floorplan, power grid, scan and placement; the placement gate; `signoff run --early` on the placed DEF; the floorplan and scan check |
| `make vectors` | stimulus and expected depth from the reference model, into `build/vectors` |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | GDS, LEF abstract, netlist, SPEF, SDCs and one Liberty view per corner, into `build/views` |
| `make checks` | scan shift simulation, four-state reset simulation, Vt shares, leakage, utilization, port skew, M7 bands |

`build/` is scratch. Nothing under it is committed.

## Repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, tile pipeline, memories and bank map, clocking and resets, floorplan, layers and power, timing budgets |
| `doc/interface.rst` | ports, streams, framing, tags, registers, resets and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/integration.rst` | pins, supplies, reserved M7 bands and the hand-off views |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the SRAM behavioural models, the scan and reset simulations' benches |
| `model/`, `tests/` | the bit-exact reference model, its tests, and the bench cases and bad inputs of the checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | layout settings and scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, report excerpts and layout pictures |
| `tools/` | tool rules and scripts, and which tool runs each step |
