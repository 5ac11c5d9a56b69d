Releases
========

Kyllini-SDE is delivered as one flat hard macro on ASAP7, ``kyllini_sde``. Release 1.0 is the layout of the RTL.
Releases 1.1 and 1.3 are ECOs on the routed layout of the release before, and release 1.2 changed only the hand-off
views. Release 1.4 adds a speed grade, ``kyllini_sde_fast``, in the outline and pins of release 1.3, and release 1.5 a
compact derivative, ``kyllini_sde_compact``, in a smaller outline with release 1.3's pin order. Release 1.6 adds spare cells to the release 1.3 layout (revision B, ``kyllini_sde_spare``) and
a metal-only functional change on them (revision B1, ``kyllini_sde_metal``), and release 1.7 a low-power revision,
``kyllini_sde_lp``, in release 1.3's outline and pins. Release 1.8 lays out revision B1 and the low-power revision
afresh with the pixel-port repair (``kyllini_sde_b1_fix``, ``kyllini_sde_lp_fix``). A release run is
``make signoff SIGNOFF_ARGS=--release`` on a clean clone beside the lock, with an empty build folder and HOME.
Figures that rest on the fakeram macros' typical-only views (macro timing, power, IR drop, leakage) are estimates.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Release run
     - Outcome
   * - 1.8
     - 400a8de
     - revision B1 and the low-power revision with the pixel-port repair, laid out afresh
     - clean clone of 2386535, ``make signoff-1.8`` only, 91 minutes
     - SIGNOFF PASS for both release 1.8 levels, layouts byte-identical
   * - 1.7
     - 4d7ab00
     - low-power revision ``kyllini_sde_lp``: 39 more clock gates, laid out afresh with spare groups, 60.9 mW at the
       workload (an estimate)
     - clean clone of 437f96c, 177 minutes, the levels after release 1.3 two at a time
     - SIGNOFF PASS for releases 1.0, 1.1, 1.3, 1.4, 1.5, revisions B and B1 and release 1.7, eight layouts
       byte-identical
   * - 1.6
     - bb35e25
     - revision B with 738 spare cells in the release 1.3 layout, and revision B1, STATUS bit 3 and INFO REVISION by
       rewiring 30 of them
     - clean clone of ab32229, 231 minutes (a first run on 3af2096 failed B1's ``record``)
     - SIGNOFF PASS for releases 1.0, 1.1, 1.3, 1.4, 1.5 and revisions B and B1, seven layouts byte-identical
   * - 1.5
     - 7710e15
     - compact derivative ``kyllini_sde_compact`` at 841.7 ps in a 56,381 um2 die
     - clean clone of 54ecb44, 135 minutes
     - SIGNOFF PASS for releases 1.0, 1.1, 1.3, 1.4 and the compact derivative, layouts byte-identical
   * - 1.4
     - 0934752
     - speed grade ``kyllini_sde_fast`` at 757.5 ps (1.320 GHz)
     - clean clone of 717e016, 104 minutes
     - SIGNOFF PASS for releases 1.0, 1.1, 1.3 and the speed grade, layouts byte-identical
   * - 1.3
     - 418339b
     - two delay cells on the ``scan_en`` branches of the release 1.1 layout
     - clean clone of 0657932, 68 minutes
     - SIGNOFF PASS for releases 1.0, 1.1 and 1.3, layouts byte-identical
   * - 1.2
     - 8e7af39
     - hand-off views of the release 1.1 layout
     - clean clone of b0f2760, 42 minutes
     - layouts byte-identical, views read back with one failure (``scan_en`` hold at FF)
   * - 1.1
     - 1d07789
     - slice latency ECO on the release 1.0 layout
     - clean clone of 1d07789, 60 minutes
     - SIGNOFF PASS for releases 1.0 and 1.1, layouts byte-identical
   * - 1.0
     - ef73bbd
     - layout of the RTL
     - clean clone of ef73bbd, 26 minutes
     - SIGNOFF PASS, layout byte-identical

Release 1.8
-----------

Release 1.8 is commit 400a8de, which holds every one of its files and the record of its release run. It repairs the pixel port of revision B1 and of the low-power revision
(:doc:`pixel_port`): outside a tile, a header is taken only when it can start its tile at once (:doc:`../doc/interface`, section "Pixel
stream"). Both revisions are the release 1.1 sources with their own patch and ``eco/pixel_port_rtl.patch``, laid out
afresh by the rules of ``tools/fix.mk`` in release 1.3's outline and pins. Their bench is that of release 1.7 and of
revision B1 with a pixel-port run after each twelfth run (``eco/pixel_port_tb.patch``), which fails on the sources
without the repair. The whole runs of ``make signoff-1.8 SIGNOFF_ARGS=--record`` on the layouts of commit fcada48 ended
SIGNOFF PASS, with ``frozen`` keeping ports, pins, pin order and outline against release 1.3
(``signoff_kyllini_sde_b1_fix.txt``, ``signoff_kyllini_sde_lp_fix.txt``), and every own check passed. ``make signoff``
now builds these two levels in place of the metal-only ECO of revision B1 and of the release 1.7 layout.
Both layouts' views read back with every item passing (:doc:`views_readback`, Release 1.8).

The release run, ``make signoff-1.8 SIGNOFF_ARGS=--release`` on a clean clone of commit 2386535 with an empty build
folder and HOME, built releases 1.0 to 1.3 and both release 1.8 layouts and signed the two levels off in 91 minutes
(``release_1.8_run.txt``). Both final DEFs are byte-identical to their recorded hashes
(``release_1.8_b1_fix_final_def.sha256``, ``release_1.8_lp_fix_final_def.sha256``), both ended SIGNOFF PASS with
``record`` passing 17 of 17 items, and every own check passed. The clone was not beside the lock folder, so the
``lock`` check was not applicable there; it passed in the recorded runs. The whole ``make signoff`` of all eight levels
was not run for this release.

Release 1.7
-----------

Release 1.7 is commit 4d7ab00, which holds every one of its files and the record of its release run. It adds
the low-power revision ``kyllini_sde_lp`` (:doc:`power_recovery`), specified in :doc:`../doc/plan` ("Power recovery")
and reviewed before its signed-off layout was built (:doc:`../doc/design_review`, P1 to P5). Its RTL is
``eco/power_rtl.patch`` on the release 1.1 sources, and its bench is the release 1.1 bench with one more run on a new
case. The whole run ``signoff run signoff/kyllini_sde_lp.toml -j 8 --record`` on the layout of commit 015e8cc ended
SIGNOFF PASS with ``goals`` (``power_mw`` 60.886, at most 72.2) and ``frozen`` keeping ports, pins, pin order and
outline against release 1.3 (``signoff_kyllini_sde_lp.txt``). Every own check passed. Its views read back with
release 1.3's pins and three misses of the readback's tolerances (:doc:`views_readback`, Release 1.7).

The release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 437f96c beside the lock with an
empty build folder and HOME, built and signed off all eight layouts in one run of 2 hours 57 minutes
(``release_1.7_run.txt``). After release 1.3, two streams ran side by side (release 1.4 and revisions B and B1;
release 1.5 and release 1.7), each sign-off at 8 cores and each layout run at its pinned 8 threads, and the machine's
memory in use peaked at 41.8 GB of 47 GB. All eight final DEFs are byte-identical to their recorded hashes
(``release_1.*_final_def.sha256``, ``revision_b_final_def.sha256``, ``revision_b1_final_def.sha256``), the one of
release 1.7 taken from the build of its recorded run. All eight ended SIGNOFF PASS with ``record`` passing 17 of 17
items, and every own check passed, the spare reports of B, B1 and release 1.7 and their expected failures on the
copies with a floating spare input among them. The run changed no committed file.

Release 1.6
-----------

Release 1.6 is commit bb35e25, which holds every one of its files and the record of its release run. It adds spare cells and a metal-only functional change
(:doc:`spare_metal`), specified in :doc:`../doc/plan` ("Spare cells and metal-only ECOs") and :doc:`../doc/interface`
and reviewed before the signed-off base layout was built (:doc:`../doc/design_review`, M1 to M9).

Revision B, ``kyllini_sde_spare``, starts from the routed release 1.3 database, whose DEF must match
``release_1.3_final_def.sha256``. It places 45 groups on a 36 um pitch in every region, 738 cells in all (693 spares
and 45 tie cells, 1.2% of the layout), in free sites with every release 1.3 cell locked, and routes only the new and
split nets. Its function and sources are release 1.1's. The whole run ``signoff run signoff/kyllini_sde_spare.toml -j 8
--record`` on the layout of commit c6acf09 ended SIGNOFF PASS with ``frozen`` keeping ports, pins, pin order, outline
and placement against release 1.3 (738 cells added, none moved, resized or removed). Setup at SS is +25.2 ps and hold
at FF +2.7 ps (``signoff_kyllini_sde_spare.txt``). Every own check passed, the spare report among them, which also
failed as it must on a copy with one spare input floating.

Revision B1, ``kyllini_sde_metal``, adds STATUS bit 3 (DEPTH_STALL) and INFO bits 11:8 (REVISION = 1) to B. The RTL
and bench changes are ``eco/metal_rtl.patch`` and ``eco/metal_tb.patch`` on the release 1.1 sources, and the layout
change is ``eco/metal_change.tsv``, mapped onto 26 spares and 4 spare buffers by ``flow/scripts/metal_eco.tcl`` and
routed on M2 to M7. The whole recorded run on the layout of commit 3af2096 ended SIGNOFF PASS with ``frozen``
(base layers and V7 to M9 against B: no cell added, removed, resized or moved, 65 nets rerouted), ``equiv`` against
the resynthesized patched RTL, and ``rtl``, ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on the patched
sources (``signoff_kyllini_sde_metal.txt``). Every own check passed, and its views read back with no failure and
release 1.3's pins (:doc:`views_readback`, Release 1.6).

The release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit ab32229 beside the lock with an
empty build folder and HOME, built and signed off all seven layouts in one run of 3 hours 51 minutes
(``release_1.6_run.txt``). All seven final DEFs are byte-identical to their recorded hashes
(``release_1.*_final_def.sha256``, ``revision_b_final_def.sha256``, ``revision_b1_final_def.sha256``). Releases 1.0,
1.1, 1.3, 1.4 and 1.5 and revisions B and B1 ended SIGNOFF PASS, each with ``record`` passing 17 of 17 items, and
every own check passed on all seven, the spare report on B and B1 and its expected failure on the copy with a
floating spare input among them. The run changed no committed file; it wrote B's layout picture, which was then
committed (``kyllini_sde_spare_layout.png``).

A first release run, on a clean clone of commit 3af2096, ran releases 1.0 to 1.5 with ``make signoff`` and, to fit
that session, ``make signoff-1.6`` from the same clone beside releases 1.4 and 1.5 (2 hours 35 minutes together). It
rebuilt the same seven DEFs and passed everything but B1's ``record``: that clone's ``runs/signoff.csv`` still held
the figures of the first, failed B1 run (setup -0.39469 ns, 124 excepted endpoints), because B1's recorded run was
committed after 3af2096. That is why the run was repeated from ab32229.

Release 1.5
-----------

Release 1.5 is commit 7710e15, which holds every one of its files and the record of its release run. It adds the
compact derivative ``kyllini_sde_compact``: the function of releases 1.1 and 1.3 at 841.7 ps,
synthesized and laid out afresh at 65% starting utilization counting macros in a die of 300.024 by 187.92 um (56,381
um2, goal at most 57,600 um2), with every pin on release 1.3's edge and layer and in its order (:doc:`compact`). It
synthesizes the release 1.1 sources (``compact/design.json``) and lays them out under ``build/compact`` with its flow
SDC (``constraints/kyllini_sde_compact.flow.sdc``), its outline (``flow/compact_outline.tcl``) and the settings of
``flow/compact.mk`` over the release's. Its sign-off constraints are release 1.3's. Its RTL is that of release 1.1.

The whole run ``signoff run signoff/kyllini_sde_compact.toml -j 8 --record`` on the layout of commit 97afc1a ended
SIGNOFF PASS with 29 checks, ``frozen`` (ports and pin order against the release 1.3 layout) and ``goals`` among them
(``runs/signoff_kyllini_sde_compact.txt``). Setup at SS has 32.3 ps, hold at FF 7.3 ps, and ``scan_en`` hold at FF
37.0 ps (``runs/scan_en_ff_compact.txt``). Every own check passed on that layout (``make compact-checks``), and its
views read back with no failure, each LEF pin on release 1.3's edge and layer and in its order (:doc:`views_readback`,
Release 1.5).

The release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 54ecb44 beside the lock with an
empty build folder and HOME, took 135 minutes. It rebuilt the layouts of releases 1.0, 1.1, 1.3 and 1.4 and the
compact derivative byte for byte (``runs/release_1.*_final_def.sha256``) and ended SIGNOFF PASS for each, with 29,
30, 30, 30 and 30 checks and record 17 of 17 for each. Every own check passed on all five layouts, the release 1.3
added-cell check and slack comparison included. The commits after 54ecb44 change documents, records and the tools
notes, and no input of a layout.

Release 1.4
-----------

Release 1.4 adds the speed grade ``kyllini_sde_fast``: the function of releases 1.1 and 1.3 at 757.5 ps (1.320 GHz),
synthesized and laid out afresh in the outline, pins and pin order of release 1.3 (:doc:`fast_grade`). The grade
synthesizes the release 1.1 sources at its own period (``fast/design.json``) and lays them out under ``build/fast``
with its own constraints (``constraints/kyllini_sde_fast.flow.sdc``, ``.func.sdc`` and ``.shift.sdc``) and the
settings of ``flow/fast.mk`` over the release's: a later clock for the registers that capture the guide inputs,
within sign-off's window for port registers, and a leakage recovery that may not add to the total negative slack.
Its RTL is that of release 1.1.

The whole run ``signoff run signoff/kyllini_sde_fast.toml -j 8 --record`` on the layout of commit e480ce9 ended
SIGNOFF PASS with 29 checks, ``frozen`` against the release 1.3 layout among them
(``runs/signoff_kyllini_sde_fast.txt``). Setup at SS has 1.9 ps, hold at FF 9.5 ps, and ``scan_en`` hold at FF
93.6 ps (``runs/scan_en_ff_fast.txt``). Every own check passed on that layout (``make fast-checks``), and its views
read back with no failure, the LEF's outline and pins equal to release 1.3's (:doc:`views_readback`, Release 1.4).

The release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 717e016 beside the lock with an
empty build folder and HOME, took 104 minutes. It rebuilt the layouts of releases 1.0, 1.1 and 1.3 and the speed
grade byte for byte (``runs/release_1.*_final_def.sha256``) and ended SIGNOFF PASS for each, with 29, 30, 30 and 30
checks and record 17 of 17 for each. Every own check passed on all four layouts, the release 1.3 added-cell check
and slack comparison included. On the same clone, updated to the commits that followed, ``make fast-views-check
fast-views-spef`` read the grade's views back and left ``doc/views_fast`` unchanged (see below). The commits after
717e016 change documents, records, the views readback and the Makefile's help and views rules, and no input of a
layout.

Release 1.3
-----------

Release 1.3 is commit 418339b, which holds every one of its files and the record of its release run. It is an ECO on
the routed release 1.1 layout that mends the ``scan_en`` hold miss at FF which release 1.2 found in the hand-off
views (:doc:`eco2_scan_en`). Two delay cells stand at the heads of the two ``scan_en`` branches that reach the
late-clocked registers behind the blur lanes' and the banks' clock gates. Nothing else in the layout changed.

Its sign-off configuration (``signoff/kyllini_sde_eco2.toml``) times ``scan_en`` in ``shift`` against the scan
ports' budget (``constraints/kyllini_sde_eco2.shift.sdc``). That configuration failed on the release 1.1 layout
(``runs/signoff_eco2_on_release_1.1.txt``, hold in ``shift`` at FF -13.9 ps) and ended SIGNOFF PASS on the ECO
layout (``runs/signoff_kyllini_sde_eco2.txt``). The hand-off views of release 1.3 read back with no failure, and
``scan_en`` meets its budget in the netlist and in the ``shift`` Liberty views (:doc:`views_readback`, section
"Release 1.3"). ``signoff/pending`` holds no row. The release 1.3 layout, its recorded sign-off run and its views
were made with the sources of commits 390b477 and 28c9d33.

The release run was made on a clean clone of commit 0657932 and took 68 minutes. It rebuilt release 1.0 and release
1.1 byte for byte and ended SIGNOFF PASS for them (29 and 30 checks, record 17 of 17 each). It then rebuilt the
release 1.3 layout byte for byte (``runs/release_1.3_final_def.sha256``) and ended SIGNOFF PASS for it under the
release bars (30 checks, with ``frozen``, ``lock``, ``goals`` and record 17 of 17). Every own check passed on each
layout, the added-cell check and the slack comparison included. On the same clone, ``make eco2-views
eco2-views-check eco2-views-spef eco2-views-doc`` read back 58 items passed and 16 noted, matched the SPEF to
sign-off's extraction and left ``doc/views`` unchanged. The Liberty views, plain SDC, netlist and LEF were
byte-identical to those of the working tree, and the SPEF differed only in its date line. The commits after 0657932
change only documents and records.

The ECO and its checks have targets of their own.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco2-start-paths``
     - the ``scan_en`` paths of the release 1.1 layout at every corner
   * - ``make eco2-plan``
     - the delay cells planned from those paths
   * - ``make eco2-final``
     - the ECO stages on the release 1.1 layout, into ``build/eco2/pnr``
   * - ``make eco2-scan-en``
     - the ``scan_en`` paths of the result
   * - ``make eco2-checks``
     - the own checks on the release 1.3 layout
   * - ``make eco2-paths``
     - the added cells and the slack through each
   * - ``make eco2-added-check``
     - the added cells against ``eco/scan_en.added.txt``
   * - ``make eco2-slack-compare``
     - worst slack of each mode and corner before and after the ECO, from sign-off's figures
   * - ``make eco2-views``, ``make eco2-views-check``, ``make eco2-views-spef``, ``make eco2-views-doc``
     - the views into ``build/eco2/views``, their readback, the SPEF against sign-off's extraction and the tables of
       ``doc/views``, which hold release 1.3's
   * - ``make signoff-1.3``
     - the build and sign-off of release 1.3 alone

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are from the release 1.3 layout, built by ``make eco2-final`` from the release 1.1 layout, which the ECO
checks by its checksum (``runs/release_1.1_final_def.sha256``) before it starts. The release 1.1 layout is built from
the release 1.0 layout as before. The figures come from the whole sign-off run ``signoff run
signoff/kyllini_sde_eco2.toml --record`` on that layout (``runs/signoff.csv``, ``runs/signoff_kyllini_sde_eco2.txt``),
from ``make eco2-checks`` on its final database, from the ``scan_en`` path reports of ``make eco2-start-paths`` and
``make eco2-scan-en`` (:doc:`eco2_scan_en`), and from ``make eco2-views-check`` (:doc:`views_readback`). Figures that
rest on the fakeram macros' typical-only views (macro timing, power, IR drop, leakage) are estimates. The release 1.0
and 1.1 figures are in ``runs/signoff_kyllini_sde.txt`` and ``runs/signoff_kyllini_sde_eco1.txt``.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Result
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5% OCV, 25 ps uncertainty
     - slack >= 0 at 841.7 ps
     - +31.6 ps (``splat_accumulate.increment_first`` to ``run_sums[1099]``, as in releases 1.0 and 1.1), TT
       +127.1 ps, FF +166.2 ps, unchanged by the ECO
     - sign-off ``slack``, ``make eco2-slack-compare``
   * - Hold at FF and SS, 8 ps uncertainty, ``func`` and ``shift``
     - slack >= 0
     - +2.8 ps (FF, ``scan_in[10]`` to the first flop of its chain) and +23.5 ps (SS), in both modes
     - sign-off ``slack``
   * - Scan shift, 200 MHz, ``scan_en`` timed at the scan ports' budget
     - slack >= 0
     - setup +600.4 ps, hold +2.8 ps (FF). The release 1.1 layout reads -13.9 ps hold here.
     - sign-off ``slack``, ``runs/signoff_eco2_on_release_1.1.txt``
   * - ``scan_en`` at the scan ports' budget (1 ns, minimum 0 ps, against ``clk`` and ``pclk``)
     - slack >= 0
     - hold +12.7 ps at FF, +40.3 ps at TT and +83.8 ps at SS, setup +2,861.9 ps at SS. It is met in the hand-off
       netlist and in the ``shift`` Liberty views.
     - sign-off ``slack`` (``shift``), ``make eco2-scan-en``, ``make eco2-views-check``
   * - Tile rate
     - at most 16,448 cycles a tile
     - 16,385
     - bench ``workload``, FIGURE tile_cycles
   * - Slice latency without backpressure
     - at most 7 cycles
     - 5 for every beat of a well-formed stream, and 7 at most over all 11 runs, for first beats inside another
       tile or releasing a table
     - bench, FIGURE slice_latency of every run (``bench_max_slice_latency``), which leaves out first beats inside
       another tile that wait for their table (see `Open items`_)
   * - Standard cells
     - about 50,000 (estimate)
     - 50,943 synthesized and 59,062 placed (release 1.1 59,060, the ECO added 2 delay cells)
     - sign-off ``size``, ``placement``, ``frozen``
   * - Outline
     - 1.6:1 at 52% starting utilization
     - core 327.888 x 205.2 um (1.598:1), die 334.8 x 209.52 um (1.598:1, 70,147 um2, goal at most 71,640 um2),
       unchanged from release 1.0, 53.8% final utilization
     - sign-off ``placement``, ``frozen``, ``goals``
   * - Static IR drop per rail, TT
     - at most 3%
     - VDD 1.75% (12.2 mV), VSS 1.53% (10.7 mV)
     - sign-off ``ir`` (estimate)
   * - SLVT share by cell count
     - at most 35%
     - 2.9% (1,691 cells)
     - ``make eco2-checks`` (``check-vt``)
   * - RVT share by cell count
     - at least 30%
     - 93.7% (55,329 cells)
     - ``make eco2-checks`` (``check-vt``)
   * - TT leakage before and after recovery
     - reported
     - cells 0.0568 mW before and 0.0353 mW after recovery in release 1.0, and 0.0354 mW after the ECOs of releases
       1.1 and 1.3, which have no recovery stage of their own. With the macros the total is 1.3244 mW.
     - release 1.0 flow leakage stages, ``make eco2-checks`` (estimate)
   * - Clock skew and insertion delay
     - skew at the port registers within 5% of the period
     - 9.1 ps from the mean (``clk``) and 1.0 ps (``pclk``) by the own script, sign-off port skew 10.9 ps (limit
       42.1 ps). The clock tree is unchanged since release 1.0.
     - ``make eco2-checks`` (``check-port-skew``), sign-off ``clocks``, ``frozen``
   * - Reserved M7 tracks
     - one third, no block shape
     - 31 bands over 32.7% of the core width, 0 of 50,813 M7 shapes on them, abstract open
     - ``make eco2-checks`` (``check-m7-bands``)
   * - Scan
     - full scan, 16 chains
     - 17,833 scan flops on 16 chains (92 to 1,183 long), as in release 1.0, and every chain shifts
     - ``make eco2-checks`` (``check-scan``)
   * - Reset
     - no control output unknown after reset
     - 7 of 7 known, in the RTL and the netlist
     - ``make eco2-checks`` (``check-reset``)
   * - Function
     - bit-exact against the model
     - 11 bench runs pass on the RTL and the netlists. Coverage is 100% of lines and branches, mutants 100% (30 of
       30) and 95% (19 of 20 control), and the survivor is proved equivalent.
     - sign-off ``bench``, ``gatesim``, ``coverage``, ``mutants``, and ``make eco-proofs``
   * - ECO of release 1.3
     - change only the ``scan_en`` branches that need it
     - 2 delay cells added (HB3xp67 and HB1xp67, RVT), none removed, resized or moved, 3 nets routed again. The
       ports, pins, pin order, outline, placement and clock tree of release 1.1 are kept, and ``func`` slack is
       unchanged at every corner.
     - sign-off ``frozen``, ``make eco2-added-check``, ``make eco2-slack-compare``
   * - Routing
     - M1 to M7, no violation
     - 0 router violations, no open or short, 811 mm of wire
     - sign-off ``routing``
   * - DRC and LVS
     - no class beyond a stock block's
     - DRC pass (148,755 markers in 14 rules that stock blocks break too), LVS pass
     - sign-off ``drc``, ``lvs``
   * - Power at the workload
     - reported
     - 85.0 mW
     - sign-off ``power`` (estimate)

Open items
~~~~~~~~~~

- One control mutant survives the mutation check, ``slice.head_record`` stuck at 1. The check passes at 95% of
  control mutants. ``make eco-proofs`` proves it equivalent to the release 1.1 design by a property check of slice,
  which assumes the AXI4-Stream rule that a guide beat not taken stays on the bus (:doc:`mutants_survivors`,
  :doc:`../formal/README`).
- Hold at FF has 2.8 ps of slack, on the path from ``scan_in[10]`` to the first flop of its chain. It is met with the
  8 ps uncertainty counted.
- A first guide beat taken inside another guide tile while no result table is ready waits for a table, and its depth
  beat follows 7 cycles after the table is ready (:doc:`../doc/interface`, section "Depth stream"). The testbench
  holds such a beat to a bound derived from the specification's stage times, with a margin of 512 cycles that the
  specification does not give.
- The fakeram macros have typical-only timing views and no GDS. Their paths are timed with a 10% derate, and DRC and
  LVS take them as black boxes under their LEF.
- The sign-off DRC deck runs on a sample of 143 of the die's 714 windows. Five draws covered 323 windows and passed.
  Draws other than the default found two classes that the default did not, both on sign-off's list of the kit's own
  cell rules and not judged. These are ``GATE.S.1`` at three ``OA332x1_ASAP7_75t_R`` cells, whose gates end 1 to 2 nm
  short of their neighbours', and one ``GATE.ACTIVE.S.4`` marker inside an ``AO211x2_ASAP7_75t_SL`` cell. Neither is
  mended, because that would change the frozen layouts, and the release 1.3 ECO touched only the ``scan_en`` branches
  (:doc:`drc_samples`).
- The release 1.3 ``scan_en`` repair is planned from OpenROAD's timer on the hand-off SPEF, which equals sign-off's
  extraction, with 8 ps of margin for the delay cells' effect on the branch heads. The layout tool's own timer reads
  that hold 4 ps differently (:doc:`eco2_scan_en`), so its stage log is not the measure of the repair.
- At TT the hand-off views count the ``clk`` port budgets from another reference register than sign-off does (late
  arrival 199.8 against 198.7 ps). Worst ``func`` setup at TT therefore reads 1.1 ps lower in the views than in
  sign-off, and hold 0.9 ps lower. The views are pessimistic there. The readback judges SS and FF and shows TT as a
  note (:doc:`views_readback`, section "Release 1.3").
- The readbacks of the release 1.0 and 1.1 views (``make views-check``, ``make eco-views-check``) still fail on
  ``scan_en`` hold at FF, since those layouts have the miss that release 1.3 mends.
- The Liberty views cannot carry the reset pins' ``set_max_delay`` bound, so the integration notes give it as a chip
  constraint (:doc:`../doc/integration`, section "Clocks and resets"). The flow's own timing reports still use the
  layout tool's extraction, 6% above sign-off's, and are not handed off (:doc:`handoff_spef`).

Release 1.2
-----------

Release 1.2 is commit 8e7af39. It changed only the hand-off views of the release 1.1 layout, and not the layout. The
``shift`` constraints of the views time every register, there is a Liberty view for each mode and corner, and the
SPEF equals sign-off's extraction (:doc:`../doc/integration`, section "Release 1.2", :doc:`views_readback`, section
"Release 1.2", and :doc:`handoff_spef`). Four more draws of sign-off's sampled DRC passed on the release 1.1 GDS
(:doc:`drc_samples`).

The release run was made on a clean clone of commit b0f2760 and took 42 minutes. ``make pnr-final`` rebuilt the
release 1.0 layout to its recorded DEF checksum, and ``make eco-final`` rebuilt the release 1.1 layout to the same
final DEF. ``make views views-check`` and ``make eco-views eco-views-check`` then read back 67 items on each layout.
Of these 55 passed, 11 were noted and the same one failed (``scan_en`` hold at FF, -13.897 and -13.896 ps).
``make views-spef`` and ``make eco-views-spef`` passed with both SPEF files equal to sign-off's extraction net for
net, and the Liberty views, plain SDC and netlist were byte-identical to those of the working tree. The layouts were
frozen in release 1.2, so the ``scan_en`` miss stood open until release 1.3 mended it.

Release 1.1
-----------

Release 1.1 is commit 1d07789. It is an ECO on the routed layout of release 1.0 that mends the slice latency of a
first guide beat inside another guide tile and the testbench check that missed it (see `Release 1.0`_). Its change
is a patch in ``eco/``, applied by ``make`` to a copy of the release 1.0 sources, and a scripted stage on the release
1.0 database (``tools/eco.mk``, ``flow/scripts/eco_patch.tcl``), which first checks the start database against
``runs/release_1.0_final_def.sha256`` (:doc:`eco1_patch`).

The whole run ``signoff run signoff/kyllini_sde_eco1.toml --record`` on the ECO layout ended SIGNOFF PASS. ``frozen``
(ports, pins, pin order, outline, placement and clock tree of release 1.0), ``lock``, ``goals``, ``equiv`` and
``rtl`` passed, and the project's own checks passed on the same layout (``runs/signoff_kyllini_sde_eco1.txt``).
``rtl/`` and ``tb/`` are the frozen release 1.0 sources, locked with the limits. ``signoff/pending`` held no open
item.

The release run was made on a clean clone of commit 1d07789 and took 60 minutes. It rebuilt release 1.0 byte for
byte (final DEF as ``runs/release_1.0_final_def.sha256`` records) and ended SIGNOFF PASS for it with 29 checks and
record 17 of 17. The ECO then rebuilt the release 1.1 layout from the patches, with its final DEF byte-identical to
the recorded run's, and ended SIGNOFF PASS under the release bars with 30 checks (``frozen``, ``lock``, ``goals``
with the worst slice latency 7 over the beats that the figure counts, and record 17 of 17). Every own check passed on
both layouts.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco-sources``
     - the patches of ``eco/`` applied to a copy of ``rtl/`` and ``tb/``
   * - ``make eco-synth``
     - synthesis of the patched sources
   * - ``make eco-final``
     - the ECO stages on the release 1.0 layout, into ``build/eco/pnr``
   * - ``make eco-bench``
     - ``signoff run signoff/kyllini_sde_eco1.toml --only lock,design,bench,coverage,mutants`` on the patched
       sources
   * - ``make eco-checks``
     - the own checks on the release 1.1 layout
   * - ``make eco-paths``
     - the slack through every added cell
   * - ``make eco-frozen-check``
     - the removed cells against ``signoff/kyllini_sde_eco1.removed.toml``
   * - ``make eco-views``, ``make eco-views-check``
     - the views into ``build/eco/views`` and their readback
   * - ``make eco-proofs``
     - the property checks and the side-by-side runs of the surviving mutants on release 1.1 (outside CI)
   * - ``make signoff-1.1``
     - the build and sign-off of release 1.1 alone

Release 1.0
-----------

Release 1.0 is commit ef73bbd. Its integration notes and readback record landed later, in commits 7a7226b to
37a9f53. It misses one requirement. A first guide beat that arrives inside another guide tile takes 8 cycles to its
depth beat when its result table is ready, one more than the 7 that the stitcher allows, because slice releases the
old table through a register and reads the next table a cycle later. Its testbench did not catch this. It compared
the latency less one with the limit, while its figure counts the whole latency, so a normal beat could have taken 6
and a first beat 8 without a failure. Release 1.1 mends both.

The release run was made on a clean clone of commit ef73bbd beside the locked limits and took 26 minutes. It rebuilt
the layout byte for byte and passed 29 checks with ``lock``, ``goals`` and the record compared, and every own check
passed. The release 1.0 figures are in ``runs/signoff_kyllini_sde.txt``.

Commands common to the releases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``bash .ci/run``
     - the CI test, which installs pytest and runs ``make ci``
   * - ``make ci``
     - model tests, ``signoff run signoff/kyllini_sde.toml --only lock,design,bench,coverage,mutants``, the same on
       the patched sources with ``signoff/kyllini_sde_eco1.toml`` (``make eco-bench``), synthesis, equivalence of the
       netlist with the RTL, floorplan, power grid, scan and placement, the placement gate, ``signoff run --early``
       on the placed DEF, and the floorplan and scan check
   * - ``make signoff``
     - release 1.0 from a clean checkout to GDS, then release 1.1 by the ECO on that layout and release 1.3 by the
       ECO on the release 1.1 layout, each followed by the sign-off command and the project's own checks. It fails
       unless all three verdicts are SIGNOFF PASS and every own check passes. ``SIGNOFF_ARGS=--release`` makes it
       the release run, and ``make signoff-1.0``, ``make signoff-1.1`` and ``make signoff-1.3`` run one release each.
   * - ``make views``
     - GDS, LEF abstract, netlist, SPEF, and plain SDC and a Liberty view for each mode and corner, into
       ``build/views``
   * - ``make views-check``, ``make views-doc``, ``make views-spef``
     - every view read back in fresh sessions and compared with the flat view and the recorded sign-off run, the
       layout tables of the integration notes, and the SPEF against a sign-off run's extraction. The ``eco-`` and
       ``eco2-`` targets do the same for releases 1.1 and 1.3.
   * - ``make proofs``
     - property checks of slice and of the splat path, and side-by-side runs of the surviving mutants, on release
       1.0 (outside CI)
   * - ``make cell-kinds``
     - placed cells of the final layout by kind
   * - ``make checks``
     - scan shift simulation, four-state reset simulation, Vt shares, leakage, utilization, port skew, M7 bands
