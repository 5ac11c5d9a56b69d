# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. It takes rectified left and
right luma two pixels a cycle, builds a cost volume of 16 disparity candidates on a bilateral grid (16 by 16 pixel
cells, 8 luma bins), blurs it, decides a 12.4 sub-pixel disparity for each grid vertex and slices the result back to
pixels against a guide luma stream. It is one flat hard macro on ASAP7, `kyllini_sde`, with about 50,000 standard
cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps). The die holds four instances.

<img src="runs/kyllini_sde_layout.png" width="480" alt="Routed layout: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

**Status: not signed off.** The last whole sign-off run ended SIGNOFF FAIL with 27 checks passed and one failed: setup
in `func` at the slow corner, by 3.4 ps on 4 endpoints. That miss stands in `signoff/pending`. Every other check that
applies passed, in both modes and at every corner.

## Targets and results

Figures are from commit 8d6690e (RTL, constraints and flow), laid out with `make synth pnr-final`, and from the
whole sign-off run `signoff run signoff/kyllini_sde.toml --record` on that layout (runs/signoff.csv), except where the
source column says otherwise. The checks `size`, `equiv` and `gatesim` were run again on the layout's own synthesized
netlist, since the whole run had read a later netlist of a flow experiment (`runs/signoff_kyllini_sde.txt`).
Figures that rest on the fakeram macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.

| Target | Required | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | -3.4 ps on 4 of 35,949 endpoints, TNS -8.0 ps (open) | sign-off `slack` |
| Hold at FF and SS, 8 ps uncertainty, func and shift | slack >= 0 | +3.6 ps (FF), +23.3 ps (SS) | sign-off `slack` |
| Scan shift, 200 MHz | slack >= 0 | setup +577 ps, hold +3.6 ps | sign-off `slack` |
| Tile rate | at most 16,448 cycles a tile | 16,385 | bench `workload`, FIGURE tile_cycles |
| Slice latency without backpressure | at most 7 cycles | 5 | bench `workload`, FIGURE slice_latency |
| Standard cells | about 50,000 | 62,756 placed (16,885 scan flops, clock tree, 6,729 hold buffers), 50,410 synthesized | sign-off `placement`, `size` |
| Outline | 1.6:1 at 52% starting utilization | 325.3 x 205.2 um core (1.585:1), 52.4% at the floorplan, 54.5% final | `flow/outline.tcl`, `make check-utilization`, sign-off `placement` |
| Static IR drop per rail, TT | at most 3% | 1.75% (12.3 mV) | sign-off `ir` (estimate) |
| SLVT share by cell count | at most 35% | 4.9% (3,045 cells) | `make check-vt` on the final DEF |
| RVT share by cell count | at least 30% | 92.0% (57,745 cells) | `make check-vt` on the final DEF |
| TT leakage before and after recovery | reported | cells 0.1075 mW before, 0.0465 mW after; with the macros 1.3965 and 1.3355 mW | flow leakage stage (estimate) |
| Reserved M7 tracks | one third, no block shape | 31 bands over 32.9% of the core width, 0 of 50,745 M7 shapes on them, abstract open | `make check-m7-bands` |
| Scan | full scan, 16 chains | 16,881 scan flops on 16 chains (92 to 1,120 long), every chain shifts | `make check-scan` |
| Reset | no control output unknown after reset | 7 of 7 known from the first reset cycle, RTL and netlist | `make check-reset` |
| Function | bit-exact against the model | 11 bench runs pass on RTL and netlists; coverage 99.0% of lines, 98.7% of branches; mutants 100% and 90% caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Routing | M1 to M7, no violation | 0 router violations, no open or short; 815 mm of wire | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | DRC pass (148,725 markers in 18 rules that stock blocks break too); LVS pass | sign-off `drc`, `lvs` |
| Power at the workload | reported | 84.2 mW (SRAM macros 51.6, clock 6.4, leakage 1.3) | sign-off `power` (estimate) |

## Open items

- Setup at SS in `func` misses by 3.4 ps on 4 endpoints (TNS -8.0 ps), all blur result registers fed over the
  crossbar from the pin-channel read registers. The flow's own report of the same layout reads -13.4 ps. The
  guide-port paths that failed the first whole run were removed by registering the table release
  (`runs/timing_guide_port.rst`), and a repair margin took the crossbar paths from -13.2 to -3.4 ps at sign-off
  (`runs/timing_blur_crossbar.rst`). A second ECO round on the sign-off run's own parasitics resized 8 cells and moved
  nothing. The next step is a pipeline stage before the blur add, which takes the read-to-write lag from 5 to 7.
- RTL freeze is not declared, since that step changes the RTL.
- A first guide beat that arrives inside another guide tile (a framing error) takes 8 cycles to its depth beat, and
  waits for its table when that table is not ready. Every beat of a well-formed guide stream takes 5. This is stated
  in `doc/interface.rst`.
- The locked limits give `cells = 100000`, while the requirements plan about 50,000 cells. The design holds about
  50,400 synthesized cells, so the size check passes either way.
- The fakeram macros have typical-only timing views and no GDS. Their paths are timed with a 10% derate, and DRC and
  LVS take them as black boxes under their LEF.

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
