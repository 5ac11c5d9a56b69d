# Kyllini-SDE

Kyllini-SDE is the bilateral-grid stereo depth engine of a 16-camera capture processor. It takes rectified left and
right luma two pixels a cycle, builds a cost volume of 16 disparity candidates on a bilateral grid (16 by 16 pixel
cells, 8 luma bins), blurs it, decides a 12.4 sub-pixel disparity for each grid vertex and slices the result back to
pixels against a guide luma stream. It is one flat hard macro on ASAP7, `kyllini_sde`, with 59,000 placed standard
cells and ten SRAM macros, for a core clock of 1.188 GHz (841.7 ps). The die holds four instances.

<img src="runs/kyllini_sde_eco2_layout.png" width="480" alt="Routed layout of release 1.3: pixel logic in the west, two bank columns around the engine column, result tables and slice in the east">

**Status: release 1.3, signed off with `scan_en` timed in `shift`; releases 1.0 and 1.1 stay buildable and signed
off.** Release 1.3 is commit 418339b, which holds every one of its files and the record of its release run. It is an ECO on the routed release 1.1 layout that mends the `scan_en` hold miss at FF which release
1.2 found in the hand-off views (`runs/eco2_scan_en.rst`). Two delay cells stand at the heads of the two `scan_en`
branches that reach the late-clocked registers behind the blur lanes' and the banks' clock gates; nothing else in the
layout changed. Its sign-off configuration (`signoff/kyllini_sde_eco2.toml`) times `scan_en` in `shift` against the
scan ports' budget (`constraints/kyllini_sde_eco2.shift.sdc`), failed on the release 1.1 layout
(`runs/signoff_eco2_on_release_1.1.txt`, hold in `shift` at FF -13.9 ps) and ended SIGNOFF PASS on the ECO layout
(`runs/signoff_kyllini_sde_eco2.txt`). The hand-off views of release 1.3 read back with no failure, `scan_en` at its
budget in the netlist and in the `shift` Liberty views included (`runs/views_readback.rst`). `signoff/pending` holds
no row. The release 1.3 layout, its recorded sign-off run and its views were made with the sources of commits 390b477 and
28c9d33. The release run, `make signoff SIGNOFF_ARGS=--release` on a clean clone of commit 0657932 beside the lock
with an empty build folder and HOME (68 minutes), rebuilt release 1.0 and release 1.1 byte for byte and ended
SIGNOFF PASS for them (29 and 30 checks, record 17 of 17 each). It then rebuilt the release 1.3 layout byte for byte
(`runs/release_1.3_final_def.sha256`) and ended SIGNOFF PASS for it under the release bars (30 checks, with
`frozen`, `lock`, `goals` and record 17 of 17). Every own check passed on each layout, the added-cell check and the
slack comparison included. On the same clone, `make eco2-views eco2-views-check eco2-views-spef eco2-views-doc`
read back 58 items passed and 16 noted, matched the SPEF to sign-off's extraction and left `doc/views` unchanged.
The Liberty views, plain SDC, netlist and LEF were byte-identical to those of the working tree, and the SPEF differed
only in its date line. The commits after 0657932 change only documents and records.

Release 1.2 (commit 8e7af39) changed only the hand-off views of the release 1.1 layout: the `shift` constraints of the
views time every register, there is a Liberty view for each mode and corner, and the SPEF equals sign-off's
extraction (`doc/integration.rst`; `runs/views_readback.rst`, `runs/handoff_spef.rst`). Four more draws of sign-off's
sampled DRC passed on the release 1.1 GDS (`runs/drc_samples.rst`).

Release 1.1 is commit 1d07789.
`make signoff SIGNOFF_ARGS=--release` on a clean clone of it, beside the lock and with an empty build folder and
HOME, rebuilt release 1.0 byte for byte, ended SIGNOFF PASS for it (29 checks), rebuilt the release 1.1 layout byte
for byte and ended SIGNOFF PASS for it under the release bars (30 checks, with `frozen`, `lock`, `goals` and the
recorded figures compared), with every own check passing on both layouts. Release 1.1 is an ECO on the routed
layout of release 1.0. Its change is a patch in `eco/`, applied by `make` to a copy of the release 1.0 sources, and a
scripted stage on the release 1.0 database (`tools/eco.mk`, `flow/scripts/eco_patch.tcl`), which checks the start
database against `runs/release_1.0_final_def.sha256` first. The whole run
`signoff run signoff/kyllini_sde_eco1.toml --record` on the ECO layout ended SIGNOFF PASS, with `frozen` (ports,
pins, pin order, outline, placement and clock tree of release 1.0), `lock`, `goals`, `equiv` and `rtl` passing and
the project's own checks passing on the same layout (`runs/signoff_kyllini_sde_eco1.txt`). `rtl/` and `tb/` are the
frozen release 1.0 sources, locked with the limits. `signoff/pending` holds no open item.

Release 1.0 is commit ef73bbd; its integration notes and readback record landed later, in commits 7a7226b to
37a9f53. It misses one requirement. A first guide beat that arrives inside another guide tile takes 8 cycles to its
depth beat when its result table is ready, one more than the 7 that the stitcher allows, because slice releases the
old table through a register and reads the next table a cycle later. Its testbench did not catch this: it compared the
latency less one with the limit, while its figure counts the whole latency, so a normal beat could have taken 6 and
a first beat 8 without a failure. Release 1.1 mends both.

## Targets and results

Figures are from the release 1.3 layout, built by `make eco2-final` from the release 1.1 layout, which the ECO checks
by its checksum (`runs/release_1.1_final_def.sha256`) before it starts; the release 1.1 layout is built from the
release 1.0 layout as before. The figures come from the whole sign-off run
`signoff run signoff/kyllini_sde_eco2.toml --record` on that layout (`runs/signoff.csv`,
`runs/signoff_kyllini_sde_eco2.txt`), from `make eco2-checks` on its final database, from the `scan_en` path
reports of `make eco2-start-paths` and `make eco2-scan-en` (`runs/eco2_scan_en.rst`), and from `make eco2-views-check`
(`runs/views_readback.rst`). Figures that rest on the fakeram macros' typical-only views (macro timing, power, IR
drop, leakage) are estimates. The release 1.0 and 1.1 figures are in `runs/signoff_kyllini_sde.txt` and
`runs/signoff_kyllini_sde_eco1.txt`.

| Target | Required | Result | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty | slack >= 0 | +31.6 ps (`splat_accumulate.increment_first` to `run_sums[1099]`, as in releases 1.0 and 1.1), TT +127.1 ps, FF +166.2 ps; unchanged by the ECO | sign-off `slack`, `make eco2-slack-compare` |
| Hold at FF and SS, 8 ps uncertainty, func and shift | slack >= 0 | +2.8 ps (FF, `scan_in[10]` to the first flop of its chain), +23.5 ps (SS), in both modes | sign-off `slack` |
| Scan shift, 200 MHz, `scan_en` timed at the scan ports' budget | slack >= 0 | setup +600.4 ps, hold +2.8 ps (FF), -13.9 ps on the release 1.1 layout | sign-off `slack`, `runs/signoff_eco2_on_release_1.1.txt` |
| `scan_en` at the scan ports' budget (1 ns, minimum 0 ps, against `clk` and `pclk`) | slack >= 0 | hold +12.7 ps at FF, +40.3 ps at TT, +83.8 ps at SS; setup +2,861.9 ps at SS; met in the hand-off netlist and `shift` Liberty views | sign-off `slack` (shift), `make eco2-scan-en`, `make eco2-views-check` |
| Tile rate | at most 16,448 cycles a tile | 16,385 | bench `workload`, FIGURE tile_cycles |
| Slice latency without backpressure | at most 7 cycles | 5 for every beat of a well-formed stream; 7 at most over all 11 runs, for first beats inside another tile or releasing a table | bench, FIGURE slice_latency of every run (`bench_max_slice_latency`) |
| Standard cells | about 50,000 (estimate) | 50,943 synthesized; 59,062 placed (release 1.1 59,060, the ECO added 2 delay cells) | sign-off `size`, `placement`, `frozen` |
| Outline | 1.6:1 at 52% starting utilization | core 327.888 x 205.2 um (1.598:1), die 334.8 x 209.52 um (1.598:1, 70,147 um2, goal at most 71,640 um2), unchanged from release 1.0; 53.8% final | sign-off `placement`, `frozen`, `goals` |
| Static IR drop per rail, TT | at most 3% | VDD 1.75% (12.2 mV), VSS 1.53% (10.7 mV) | sign-off `ir` (estimate) |
| SLVT share by cell count | at most 35% | 2.9% (1,691 cells) | `make eco2-checks` (`check-vt`) |
| RVT share by cell count | at least 30% | 93.7% (55,329 cells) | `make eco2-checks` (`check-vt`) |
| TT leakage before and after recovery | reported | cells 0.0568 mW before and 0.0353 mW after recovery in release 1.0, 0.0354 mW after the ECOs of releases 1.1 and 1.3, which have no recovery stage of their own; with the macros 1.3244 mW | release 1.0 flow leakage stages, `make eco2-checks` (estimate) |
| Clock skew and insertion delay | skew at the port registers within 5% of the period | 9.1 ps from the mean (clk), 1.0 ps (pclk), own script; sign-off port skew 10.9 ps (limit 42.1); clock tree unchanged since release 1.0 | `make eco2-checks` (`check-port-skew`), sign-off `clocks`, `frozen` |
| Reserved M7 tracks | one third, no block shape | 31 bands over 32.7% of the core width, 0 of 50,813 M7 shapes on them, abstract open | `make eco2-checks` (`check-m7-bands`) |
| Scan | full scan, 16 chains | 17,833 scan flops on 16 chains (92 to 1,183 long), as in release 1.0; every chain shifts | `make eco2-checks` (`check-scan`) |
| Reset | no control output unknown after reset | 7 of 7 known, RTL and netlist | `make eco2-checks` (`check-reset`) |
| Function | bit-exact against the model | 11 bench runs pass on RTL and netlists; coverage 100% of lines and branches; mutants 100% (30 of 30) and 95% (19 of 20 control), the survivor proved equivalent | sign-off `bench`, `gatesim`, `coverage`, `mutants`; `make eco-proofs` |
| ECO of release 1.3 | change only the `scan_en` branches that need it | 2 delay cells added (HB3xp67 and HB1xp67, RVT), none removed, resized or moved, 3 nets routed again; ports, pins, pin order, outline, placement and clock tree of release 1.1 kept; func slack unchanged at every corner | sign-off `frozen`, `make eco2-added-check`, `make eco2-slack-compare` |
| Routing | M1 to M7, no violation | 0 router violations, no open or short; 811 mm of wire | sign-off `routing` |
| DRC and LVS | no class beyond a stock block's | DRC pass (148,755 markers in 14 rules that stock blocks break too); LVS pass | sign-off `drc`, `lvs` |
| Power at the workload | reported | 85.0 mW | sign-off `power` (estimate) |

## Open items

- One control mutant survives the mutation check: `slice.head_record` stuck at 1. The check passes at 95% of
  control mutants. `make eco-proofs` proves it equivalent to the release 1.1 design by a property check of slice,
  which assumes the AXI4-Stream rule that a guide beat not taken stays on the bus (`runs/mutants_survivors.rst`,
  `formal/README.rst`).
- Hold at FF has 2.8 ps of slack, on the path from `scan_in[10]` to the first flop of its chain. It is met, with
  the 8 ps uncertainty counted.
- A first guide beat taken inside another guide tile while no result table is ready waits for a table, and its depth
  beat follows 7 cycles after the table is ready (`doc/interface.rst`). The testbench holds such a beat to a bound
  derived from the plan's stage times, with a margin of 512 cycles that the plan does not give.
- The fakeram macros have typical-only timing views and no GDS. Their paths are timed with a 10% derate, and DRC and
  LVS take them as black boxes under their LEF.
- The sign-off DRC deck runs on a sample of 143 of the die's 714 windows. Five draws covered 323 windows and passed.
  Draws other than the default found two classes that the default did not, both on sign-off's list of the kit's own
  cell rules and not judged: `GATE.S.1` at three `OA332x1_ASAP7_75t_R` cells, whose gates end 1 to 2 nm short of
  their neighbours', and one `GATE.ACTIVE.S.4` marker inside an `AO211x2_ASAP7_75t_SL` cell. Neither is mended, since
  that would change the frozen layouts; the release 1.3 ECO touched only the `scan_en` branches
  (`runs/drc_samples.rst`).
- The release 1.3 `scan_en` repair is planned from OpenROAD's timer on the hand-off SPEF, which equals sign-off's
  extraction, with 8 ps of margin for the delay cells' effect on the branch heads. The layout tool's own timer reads
  that hold 4 ps differently (`runs/eco2_scan_en.rst`), so its stage log is not the measure of the repair.
- At TT the hand-off views count the `clk` port budgets from another reference register than sign-off does (late
  arrival 199.8 against 198.7 ps), so worst `func` setup at TT reads 1.1 ps lower in the views than in sign-off and
  hold 0.9 ps lower. The views are pessimistic there; the readback judges SS and FF and shows TT as a note
  (`runs/views_readback.rst`, Release 1.3).
- The readbacks of the release 1.0 and 1.1 views (`make views-check`, `make eco-views-check`) still fail on `scan_en`
  hold at FF, since those layouts have the miss that release 1.3 mends.
- The Liberty views cannot carry the reset pins' `set_max_delay` bound, so `doc/integration.rst` gives it as a chip
  constraint. The flow's own timing reports still use the layout tool's extraction, 6% above sign-off's, and are
  not handed off (`runs/handoff_spef.rst`).

## Building and testing

The project needs the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools
listed in `tools/README.rst`, Verilator, OpenROAD with OpenSTA, KLayout, Python 3 with numpy, and pytest for the
model's tests. The property checks of `make proofs` need SymbiYosys, Yosys and Yices.
Everything that names the synthesis, layout, simulation or equivalence tool stands in `tools/`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: installs pytest and runs `make ci` |
| `make ci` | model tests; `signoff run signoff/kyllini_sde.toml --only lock,design,bench,coverage,mutants`; the same on the patched sources with `signoff/kyllini_sde_eco1.toml` (`make eco-bench`); synthesis; equivalence of the netlist with the RTL; floorplan, power grid, scan and placement; the placement gate; `signoff run --early` on the placed DEF; the floorplan and scan check |
| `make vectors` | stimulus and expected depth from the reference model, into `build/vectors` |
| `make signoff` | release 1.0 from a clean checkout to GDS, then release 1.1 by the ECO on that layout and release 1.3 by the ECO on the release 1.1 layout, each followed by the sign-off command and the project's own checks; fails unless all three verdicts are SIGNOFF PASS and every own check passes (`SIGNOFF_ARGS=--release` for the release run; `make signoff-1.0`, `make signoff-1.1` and `make signoff-1.3` run one each) |
| `make eco-sources`, `make eco-synth`, `make eco-final` | release 1.1: the patches of `eco/` applied to a copy of `rtl/` and `tb/`, its syntheses, and the ECO stages on the release 1.0 layout into `build/eco/pnr` |
| `make eco-checks`, `make eco-paths`, `make eco-frozen-check` | the own checks on the release 1.1 layout; the slack through every added cell; the removed cells against `signoff/kyllini_sde_eco1.removed.toml` |
| `make eco2-start-paths`, `make eco2-plan`, `make eco2-final`, `make eco2-scan-en` | release 1.3: the `scan_en` paths of the release 1.1 layout at every corner, the delay cells planned from them, the ECO stages on the release 1.1 layout into `build/eco2/pnr`, and the `scan_en` paths of the result |
| `make eco2-checks`, `make eco2-paths`, `make eco2-added-check`, `make eco2-slack-compare` | the own checks on the release 1.3 layout; the added cells and the slack through each; the added cells against `eco/scan_en.added.txt`; worst slack of each mode and corner before and after the ECO from sign-off's figures |
| `make views` | GDS, LEF abstract, netlist, SPEF, and plain SDC and a Liberty view for each mode and corner, into `build/views`; `make eco-views` and `make eco2-views` write those of releases 1.1 and 1.3 into `build/eco/views` and `build/eco2/views` |
| `make views-check`, `make views-doc`, `make views-spef` | every view read back in fresh sessions and compared with the flat view and the recorded sign-off run; the layout tables of `doc/integration.rst`; the SPEF against a sign-off run's extraction (the `eco-` and `eco2-` targets for releases 1.1 and 1.3; `doc/views` holds release 1.3's) |
| `make proofs`, `make eco-proofs` | property checks of slice and of the splat path, and side-by-side runs of the surviving mutants, on release 1.0 and on release 1.1 (outside CI) |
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
| `rtl/` | the RTL of release 1.0, one module per file, locked |
| `tb/` | the top-level testbench of release 1.0, the SRAM behavioural models, the scan and reset simulations' benches, locked |
| `eco/` | release 1.1: the RTL and testbench patches, the design description of the patched sources and the ECO's settings; release 1.3: the `scan_en` ECO's settings and the list of its added cells |
| `model/`, `tests/` | the bit-exact reference model, its tests, and the bench cases and bad inputs of the checks |
| `constraints/` | SDC by mode (`func`, `shift`), the `shift` SDC of release 1.3 with `scan_en` timed, the hand-off lines of the earlier `shift` and the flow's SDC |
| `flow/` | layout settings and scripts by stage |
| `scripts/` | the project's own checks, the netlist comparison that gives the release 1.1 ECO its patch, and the plan and slack comparison of the release 1.3 ECO |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 1.3, locked limits and open items |
| `runs/` | run records, report excerpts and layout pictures |
| `formal/` | property checks and their harnesses (`formal/README.rst`) |
| `tools/` | tool rules and scripts, and which tool runs each step |
