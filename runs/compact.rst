Compact derivative
==================

The compact derivative ``kyllini_sde_compact`` runs the release 1.1 sources at 841.7 ps in an outline sized at 65%
starting utilization counting macros: a die of 300.024 by 187.92 um (56,380 um2, goal at most 57,600 um2), against
release 1.3's 334.8 by 209.52 um (70,147 um2). Its first layout, with the release settings and the derivative's
outline and pins, met every target, and it is the adopted layout.

Each attempt is a full flow from the floorplan at 8 threads (``make compact-final compact-timing``), judged at
placement and global route on the flow's logs and on the table of endpoints by class (``scripts/path_classes.py``
with the ``func`` sign-off SDC at SS), then on sign-off's timing groups.

Outline and pins
----------------

``make compact-outline`` ran the release outline script at 65% on the derivative's netlist (50,943 cells, 9,832.8
um2 with scan flops) and wrote ``flow/compact_outline.tcl``::

    # 65.0% of a 293.112 x 183.600 um core, ratio 1.596; die ratio 1.597
    set die_area {0 0 300.024 187.920}

The floorplan script reported the regions::

    regions: west 31.6, bank columns 96.5, engine 21.1, east 22.7 + table 16.72 + channel 8.0 um, south band 7.6 um

and the pin script mapped release 1.3's pins onto the new edges in their order, with no pin moved off its nearest
track::

    pins: 36 on the west edge scaled by 0.8947 from flow/outline.tcl, 0 moved to the next track
    pins: 37 on the east edge scaled by 0.8947 from flow/outline.tcl, 0 moved to the next track
    pins: 142 on the south edge scaled by 0.8939 from flow/outline.tcl, 0 moved to the next track

The release 1.0 floorplan built with the changed pin script was identical to the one built before the change, so the
release layouts do not move.

Attempt 0: release settings in the compact outline
--------------------------------------------------

Placement (``make compact-place``) gave a worst setup of -17.2 ps in the flow's SDC, against -24.1 ps for release 1.0
on the same stage, and no endpoint under 0 ps in the ``func`` sign-off SDC. The floorplan check passed (utilization
65.0%, M7 bands 33.0% of the core width, 17,833 of 17,833 scan flops on chains), as did the placement gate.

Global route ended with 21 gcell edges one track over the adjusted capacity, each with free tracks (release 1.0: 31
edges by 34 tracks), at 23.9% of the routing resources against 17.7% for release 1.0, and 979 mm of wire. After the
repair at global route 16 edges remained (release 1.0: 25). The edges lie in the pin
channels, 11 of them along the pins of bank 2 of buffer 1 (``kyllini_sde_compact_congestion.png``)::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (98.0, 30.8) (100.3, 33.1) um: 124% of what detailed routing can fill; 8.7% of the
                    die is above 100%.

Setup at global route was -26.1 ps in the flow's SDC (release 1.0: -30.2 ps), with the guide port +1.2 ps and every
other class above +24 ps in the ``func`` sign-off SDC. The tables by layer and by class are in :doc:`../doc/plan`,
section "Compact derivative". Detailed routing ended with 0 violations. The routed layout missed by 10.9 ps in the
flow's SDC, which the scripted ECO on the routed database (``flow/scripts/eco.tcl``, repair on the extracted wires)
mended, after which the flow's final report met setup by 31.4 ps and hold at FF by 7.2 ps.

Leakage recovery took the cells' TT leakage from 0.1284 to 0.0485 mW before the ECO, and from 0.0517 to 0.0490 mW
after it. The final layout has 92.7% RVT and 4.2% SLVT cells.

Adopted layout
--------------

The whole run ``signoff run signoff/kyllini_sde_compact.toml -j 8 --record`` on attempt 0's layout, built by ``make
compact-final`` from the stages and settings of commit 97afc1a (final DEF ``0b273e6c...``,
``release_1.5_final_def.sha256``), ended SIGNOFF PASS with 29 checks in 20 minutes, ``frozen`` (ports and pin order
of release 1.3), ``lock`` and ``goals`` among them (``signoff_kyllini_sde_compact.txt``)::

    die_area_um2: 56381 (at most 57600)
    bench_max_slice_latency: 7 (at most 7)
    figures: ... synth_cells=50943 die_area_um2=56381 core_area_um2=53815 cell_area_um2=10899 wire_length_um=8.2292e+05
             power_mw=85.707 period_ns=0.8417 setup_slack_ns=0.032348 hold_slack_ns=0.007306 ...
    SIGNOFF PASS kyllini_sde_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the same layout (``make compact-checks``): scan shift through all 16 chains (17,833 flops,
lengths 92 to 1,183), the four-state reset of RTL and netlist (7 of 7 control outputs known), Vt mix, leakage,
utilization of the floorplan (65.50%), port skew (8.8 ps from the mean of the port registers at SS, bound 42.1 ps)
and the M7 bands (28 bands, 0 of 50,378 layout and 0 of 2,302 abstract M7 shapes on them).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Compact derivative
   * - Die and core area
     - 70,147 and 67,283 um2 (334.8 by 209.52 um)
     - 56,381 and 53,815 um2 (300.024 by 187.92 um)
   * - Starting and final utilization counting macros (``scripts/utilization.py``, taps in, fill out)
     - 52.5% and 53.8%
     - 65.5% and 67.5%
   * - Standard-cell density outside the macros, start and final
     - 24.1% and 26.2%
     - 35.2% and 38.9%
   * - Wire length (sign-off)
     - 811 mm
     - 823 mm
   * - Global route: gcell edges over the adjusted capacity, first route and after repair
     - 31 (34 tracks) and 25
     - 21 (21 tracks) and 16
   * - Worst setup at SS, TT, FF (``func``)
     - +31.6, +127.1, +166.2 ps
     - +32.3, +118.3, +161.6 ps
   * - Worst hold at FF and SS, ``func`` and ``shift``
     - +2.8 and +23.5 ps in both
     - +7.3 and +18.0 ps in both
   * - Worst setup in ``shift`` at SS
     - +600.4 ps
     - +597.1 ps
   * - ``scan_en`` hold at FF (``make eco2-scan-en``, ``make compact-scan-en``)
     - +12.7 ps
     - +37.0 ps (``runs/scan_en_ff_compact.txt``)
   * - Synthesized and placed cells
     - 50,943 and 59,062
     - 50,943 and 60,606 (2,984 hold buffers, 6,723 repair buffers, 1,070 clock tree cells)
   * - Vt shares by cell count (SLVT, LVT, RVT)
     - 2.9%, 3.4%, 93.7%
     - 4.2%, 3.0%, 92.7%
   * - TT leakage of the cells before and after recovery (estimate)
     - 0.0568 and 0.0353 mW (release 1.0's recovery, which the ECOs kept)
     - 0.1284 and 0.0485 mW at the first recovery, 0.0517 and 0.0490 mW at the last
   * - Power at the workload (estimate)
     - 85.0 mW
     - 85.7 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.75% and 1.53%
     - 1.77% and 1.70%
   * - Port registers' clock skew at SS, own check and sign-off (bound 42.1 ps)
     - 9.1 ps; 10.9 ps
     - 8.8 ps (16.4 ps between the earliest and latest); 18.0 ps
   * - Clock insertion delay at SS, ``clk`` (``make compact-views-check``)
     - 178.6 to 285.6 ps
     - 187.6 to 284.8 ps

What is thin
------------

Hold at FF has 7.3 ps, on a chain link of the cost window (``cost.window[3][0]`` to ``cost.window[13][3]``). The
derivative ends with more SLVT cells than release 1.3 (4.2% against 2.9%) and more hold buffers (2,984 against
2,186), well inside the Vt limits. The east pin channel
holds cells at 61% of its free rows, near the placement density of 0.62, and a larger netlist would take a new outline
(:doc:`../doc/design_review`, findings C1, C2 and C4). Release 1.3 figures come from its recorded run and the
release 1.3 rows of ``README.rst``.
