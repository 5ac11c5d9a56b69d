# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. It takes rectified left and
right luma two pixels a cycle, builds a cost volume of 16 disparity candidates on a bilateral grid (16 by 16 pixel
cells, 8 luma bins), blurs it, decides a 12.4 sub-pixel disparity for each grid vertex and slices the result back to
pixels against a guide luma stream. It is one flat hard macro on ASAP7, `kyllini_sde`, with 59,000 placed standard
cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps). The die holds four instances.

<img src="runs/kyllini_sde_layout.png" width="480" alt="Routed layout: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

**Status: release 1.0, signed off.** Release 1.0 is commit ef73bbd. `make signoff SIGNOFF_ARGS=--release` on a
clean clone of it, with an empty build folder, rebuilt the layout byte for byte and ended SIGNOFF PASS under the
release bars: 29 checks passed in `func` and `shift` at every corner, with the locked limits and the recorded
figures compared and the outline goal met, and the project's own checks passed on the same layout. The RTL is
frozen at commit 2efbac3 (`doc/plan.rst`, RTL freeze), which removed a slice entry that could never load.
`signoff/pending` holds no open item.

## Targets and results

Figures are from the layout of commit 34ff00c, which commit ef73bbd and later commits leave unchanged, laid out with
`make synth pnr-final` at 8 threads. They come from the whole sign-off run
`signoff run signoff/kyllini_sde.toml --record` on that layout (`runs/signoff.csv`, `runs/signoff_kyllini_sde.txt`),
from `make checks` and `make cell-kinds` on its final database, and from the flow's logs (`runs/route_summary.txt`).
Figures that rest on the fakeram macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.

| Target | Required | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +31.6 ps (`splat_accumulate.increment_first` to `run_sums[1099]`), TT +126.0 ps, FF +166.0 ps | sign-off `slack` |
| Hold at FF and SS, 8 ps uncertainty, func and shift | slack >= 0 | +2.6 ps (FF, `scan_in[10]` to the first flop of its chain), +23.7 ps (SS) | sign-off `slack` |
| Scan shift, 200 MHz | slack >= 0 | setup +600.4 ps, hold +2.6 ps | sign-off `slack` |
| Tile rate | at most 16,448 cycles a tile | 16,385 | bench `workload`, FIGURE tile_cycles |
| Slice latency without backpressure | at most 7 cycles | 5 | bench `workload`, FIGURE slice_latency |
| Standard cells | about 50,000 (estimate) | 51,092 synthesized; 59,046 placed: 32,836 logic, 17,833 scan flops, 918 clock tree, 2,186 hold buffers, 5,273 repair buffers | sign-off `size`, `placement`; `make cell-kinds` |
| Outline | 1.6:1 at 52% starting utilization | core 327.888 x 205.2 um (1.598:1), die 334.8 x 209.52 um (1.598:1, 70,147 um2, goal at most 71,640 um2); 52.5% at the floorplan, 53.8% final | `flow/outline.tcl`, `make check-utilization`, sign-off `placement`, `goals` |
| Static IR drop per rail, TT | at most 3% | VDD 1.75% (12.2 mV), VSS 1.53% (10.7 mV) | sign-off `ir` (estimate) |
| SLVT share by cell count | at most 35% | 2.9% (1,683 cells) | `make check-vt` on the final DEF |
| RVT share by cell count | at least 30% | 93.7% (55,322 cells) | `make check-vt` on the final DEF |
| TT leakage before and after recovery | reported | cells 0.0568 mW before, 0.0353 mW after; with the macros 1.3458 and 1.3243 mW | flow leakage stages, `make check-leakage` (estimate) |
| Clock skew and insertion delay | skew at the port registers within 5% of the period | 9.1 ps from the mean (clk), 1.0 ps (pclk), own script; sign-off port skew 10.9 ps (limit 42.1), register skew 35.1 ps, insertion 242 ps at SS | `make check-port-skew`, sign-off `clocks` |
| Reserved M7 tracks | one third, no block shape | 31 bands over 32.7% of the core width, 0 of 50,756 M7 shapes on them, abstract open | `make check-m7-bands` |
| Scan | full scan, 16 chains | 17,833 scan flops on 16 chains (92 to 1,183 long), 103 links between clock gates, 179 scan hold buffers; every chain shifts | `make check-scan`, flow log |
| Reset | no control output unknown after reset | 7 of 7 known from the first reset cycle, RTL and netlist | `make check-reset` |
| Function | bit-exact against the model | 11 bench runs pass on RTL and netlists; coverage 100% of lines and branches; mutants 100% (30 of 30) and 90% (18 of 20 control) caught, both survivors proved equivalent | sign-off `bench`, `gatesim`, `coverage`, `mutants`; `make proofs` |
| Routing | M1 to M7, no violation | 0 router violations, no open or short; 810 mm of wire | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | DRC pass (148,721 markers in 14 rules that stock blocks break too); LVS pass | sign-off `drc`, `lvs` |
| Power at the workload | reported | 85.0 mW (SRAM macros 51.7, clock 6.7, leakage 1.3) | sign-off `power` (estimate) |

The requirements estimate about 50,000 placed cells. The measured figure is 59,046 placed cells of 51,092
synthesized, and the estimate is corrected to it. Scan flops, the clock tree and the hold and repair buffers add
the difference. Stitching the scan chains by clock gate took the hold buffers from 7,294 (4,722 on scan paths) to
2,186 (179), which is most of the drop from the 64,131 placed cells of the previous layout
(`runs/scan_hold_buffers.rst`).

## Open items

- Two control mutants survive the mutation check: `slice.head_record` stuck at 1 (`rtl/slice.sv`, line 142) and
  the condition that marks a tile buffer full after splat stuck at 0 (`rtl/tile_control.sv`, line 146). The check
  passes at 90% of control mutants. `make proofs` proves both equivalent to the design by property checks, so no
  bench case can catch them. The proofs assume the AXI4-Stream rule that a guide beat not taken stays on the bus,
  and they leave out that every started tile ends its splat, a liveness property that neither mutant depends on
  (`runs/mutants_survivors.rst`, `formal/README.rst`).
- Hold at FF has 2.6 ps of slack, on the path from `scan_in[10]` to the first flop of its chain. It is met, with
  the 8 ps uncertainty counted.
- A first guide beat that arrives inside another guide tile (a framing error) takes 8 cycles to its depth beat, and
  waits for its table when that table is not ready. Every beat of a well-formed guide stream takes 5. This is stated
  in `doc/interface.rst`.
- The fakeram macros have typical-only timing views and no GDS. Their paths are timed with a 10% derate, and DRC and
  LVS take them as black boxes under their LEF. The sign-off DRC deck ran on 143 of the die's 714 windows.
- The hand-off SPEF is the flow's extraction, which differs from sign-off's by 6% in total capacitance, and the
  Liberty views leave out the reset pins' bounds and the `shift` mode (`runs/views_readback.rst`).

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst`, Verilator, OpenROAD with OpenSTA, KLayout, Python 3 with numpy, and pytest for the
model's tests. The property checks of `make proofs` need SymbiYosys, Yosys and Yices.
Everything that names the synthesis, layout, simulation or equivalence tool stands in `tools/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model tests; `signoff run signoff/kyllini_sde.toml --only lock,design,bench,coverage,mutants`; synthesis; equivalence of the netlist with the RTL; floorplan, power grid, scan and placement; the placement gate; `signoff run --early` on the placed DEF; the floorplan and scan check |
| `make vectors` | stimulus and expected depth from the reference model, into `build/vectors` |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off command and the project's own checks; fails unless the verdict is SIGNOFF PASS and every own check passes (`SIGNOFF_ARGS=--release` for the release run) |
| `make views` | GDS, LEF abstract, netlist, SPEF, plain SDC by mode and corner, and one Liberty view per corner, into `build/views` |
| `make views-check`, `make views-doc` | every view read back in fresh sessions and compared with the flow's reports and the recorded sign-off run; the layout tables of `doc/integration.rst` |
| `make proofs` | property checks of slice and of the splat path, and side-by-side runs of the two surviving mutants (outside CI) |
| `make cell-kinds` | placed cells of the final layout by kind |
| `make checks` | scan shift simulation, four-state reset simulation, Vt shares, leakage, utilization, port skew, M7 bands |

`build/` is scratch. Nothing under it is committed.

## Repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification: arithmetic, tile pipeline, memories and bank map, clocking and resets, floorplan, layers and power, timing budgets |
| `doc/interface.rst` | ports, streams, framing, tags, registers, resets and the outcome wherever requests meet |
| `doc/design_review.rst` | the review findings and the test or run that covers each |
| `doc/integration.rst` | outline, pins, supplies, reserved M7 bands, clocks, scan, port budgets and the hand-off views, for the chip |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, the SRAM behavioural models, the scan and reset simulations' benches |
| `model/`, `tests/` | the bit-exact reference model, its tests, and the bench cases and bad inputs of the checks |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | layout settings and scripts by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records, report excerpts and layout pictures |
| `formal/` | property checks and their harnesses (`formal/README.rst`) |
| `tools/` | tool rules and scripts, and which tool runs each step |
