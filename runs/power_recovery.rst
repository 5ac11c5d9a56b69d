Release 1.7: dynamic power recovery, the low-power revision ``kyllini_sde_lp``
==============================================================================

The low-power revision is the release 1.1 function with 39 more clock gates (``eco/power_rtl.patch``), synthesized
and laid out afresh in release 1.3's outline and pins, with spare groups by the revision B rules (``tools/lp.mk``).
The plan is :doc:`../doc/plan`, section "Power recovery". Figures come from the recorded whole sign-off run
(``signoff_kyllini_sde_lp.txt``) and the breakdowns of both layouts at the same workload
(``power_release_1.3.txt``, ``power_release_1.7.txt``, ``scripts/power_breakdown.py``). Power, IR drop and paths
that touch the SRAM macros rest on their typical-only views and are estimates.

Power
-----

Sign-off measures 60.9 mW at the workload (``+test=workload +seed=1``, TT, macros included), against 85.0 mW for
release 1.3 and a limit of 72.2 mW. Of the 24.1 mW recovered, 20.4 mW is the macros' clock-pin energy, which the
typical-only fakeram view charges at every edge, and 3.7 mW is in the standard cells. Without the macro gates the
revision would not meet the limit.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.3
     - ``kyllini_sde_lp``
   * - ``power_mw``
     - 84.96
     - 60.89
   * - ``internal_power_mw``
     - 51.67
     - 28.06
   * - ``switching_power_mw``
     - 13.95
     - 13.48
   * - ``leakage_power_mw``
     - 1.331
     - 1.353
   * - ``clock_power_mw``
     - 6.75
     - 5.94
   * - ``sequential_power_mw``
     - 16.66
     - 13.48
   * - ``combinational_power_mw``
     - 9.87
     - 10.14
   * - ``macro_power_mw`` (Liberty part, then the fixed 18.0)
     - 51.68 (33.68)
     - 31.33 (13.33)
   * - standard cells (instances less macros)
     - 33.28
     - 29.56, 0.11 of it in spare cells
   * - flip-flops, of them clock pins (estimate)
     - 16.66, 11.67
     - 13.37, 8.17
   * - clock tree
     - 6.61
     - 5.63

By unit, splat accumulate went from 6.08 to 3.17 mW, decide from 2.42 to 1.44 mW and slice from 1.62 to 1.29 mW. The
banks' Liberty power fell from 27.03 to 12.43 mW and the tables' from 6.65 to 0.90 mW. Logic grew by 0.27 mW over several
units (0.13 mW in the bank ports, 0.05 mW each in splat accumulate and cost, 0.03 mW in decide), which this record
does not break down further.

.. list-table::
   :header-rows: 1

   * - Clock structure
     - Release 1.3
     - ``kyllini_sde_lp``
   * - clock-tree buffers and inverters
     - 918
     - 1,128
   * - clock gates
     - 39
     - 78
   * - flip-flops behind a gate
     - 11,950 of 17,837 (67.0%)
     - 15,006 of 17,837 (84.1%)
   * - their mean enable at the workload
     - 0.212
     - 0.208
   * - mean clock rate of all flip-flops (ungated at 1)
     - 0.472
     - 0.333

The new gates' enables at the workload are 0.43 for the bank macros and 0.10 for the tables (their ports'
``chip_enable`` duty), 0.17 to 0.33 for the bin increment gates and 0.19 to 0.27 for the run gates of splat
accumulate, 0.006 to 0.018 for decide's word and field gates and 0.094 for each depth FIFO entry.

Layout and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``kyllini_sde_lp``
   * - standard cells placed
     - 59,062
     - 63,140, 738 of them spare
   * - synthesized cells
     - 50,943
     - 51,139
   * - cell area
     - 10,740 um2
     - 11,118 um2
   * - setup at SS, ``func``
     - +31.6 ps
     - +22.8 ps (``tile_control.merge_buffer_delay`` to ``splat_merge.read_record``)
   * - hold at SS and FF
     - +23.5, +2.8 ps
     - +21.5, +9.0 ps
   * - ``scan_en`` hold at FF, ``shift`` (``make lp-scan-en``, ``scan_en_ff_lp.txt``)
     - +12.7 ps
     - +26.6 ps, 18,005 endpoints
   * - static IR drop, VDD and VSS
     - 1.75%, 1.53%
     - 1.48%, 1.01%
   * - wire length
     - 810,640 um
     - 828,105 um
   * - SLVT and RVT shares
     - 2.9%, 93.7%
     - 3.6%, 94.1%
   * - TT leakage of the cells
     - 0.0354 mW
     - 0.0503 mW
   * - port skew, ``clk`` and ``pclk`` (own check)
     - 9.1, 1.0 ps
     - 9.4, 1.6 ps
   * - hold buffers on macro input nets
     - 35
     - 26

The hold-buffer count is taken from the final DEFs: cells named ``hold*`` on nets that reach a macro input other than
the clock.

Runs
----

First layout. The macro gates stayed where global placement put them, next to each port's ``chip_enable`` register
50 to 90 um from the macro's clock pin, as ICGx1. At FF the gate took 77 ps to drive the pin (169 ps slew), and the
clock tree stage's hookup then could not bring any macro ahead of its input registers even from the clock root::

    sram clock: result_table\[0\].port.table_macro.macro on clknet_2_1__f_clk, -49.7 ps ahead of its 138 input registers
    min_delay/hold group clk
    result_table[0].port.table_macro.macro/wd_in[100] (fakeram_256x128)  506.23  376.08 -130.15 (VIOLATED)

Fix: the clock tree stage moves each macro's own gate to the macro pin and sizes it ICGx4 (``SRAM_CLOCK_GATE`` in
``flow/lp.mk``) before the hookup, which is otherwise the release's. The change is a no-op on the release layouts:
the clock tree stage of release 1.0 rerun with it wrote a DEF byte-identical to the recorded one.

Second layout. Eight of the ten macros then led their input registers, by up to 39 ps, and every sign-off check
passed except ``slack``::

    fail hold/shift/FF: -0.040841 ns (at least 0), scan_en to blur.g_lane[1].g_field[2].sample[5]$_DFF_P_/SE; 961 of 55991 endpoints miss
    fail hold/shift/TT: -0.015858 ns (at least 0), scan_en to blur.g_lane[1].g_field[2].sample[5]$_DFF_P_/SE; 234 of 55991 endpoints miss

The layout had used the release flow constraints, which hold ``scan_en`` false for hold (design review P1). Fix: the
flow constraints of the compact derivative, which are the release's with ``scan_en`` timed, so that layout repairs
its hold as the sign-off ``shift`` constraints time it.

Third layout, the one signed off. Whole sign-off run with ``--record``: SIGNOFF PASS, ``goals`` included
(``power_mw`` 60.886 at most 72.2). The own checks passed: scan shift through 16 chains (17,927 flops), reset on the
RTL and the netlist, Vt mix, leakage, utilization (52.50%), port skew, M7 bands (0 shapes on 31 bands) and the spare
report (45 groups, 693 spares, largest distance 33.9 um, and its failure on the copy with a floating spare input).

.. list-table::
   :header-rows: 1

   * - Layout
     - After the clock tree (flow, setup, hold)
     - Final (flow, setup, hold)
     - Sign-off
   * - first: macro gates as placed, ICGx1
     - -67.3 ps, -130.2 ps
     - +20.5 ps, +10.8 ps
     - not run
   * - second: gates at the macro pins, ICGx4
     - -75.7 ps, +10.2 ps
     - +12.0 ps, +10.5 ps
     - FAIL, ``scan_en`` hold in ``shift``
   * - third: flow constraints with ``scan_en`` timed
     - -75.6 ps, +10.0 ps
     - +23.0 ps, +9.0 ps
     - SIGNOFF PASS

Function
--------

The release 1.1 bench runs unchanged on the power RTL, the synthesized netlist and the final netlist, in all its 11
runs, with tile cycles 16,385 and slice latency 5 (at most 7 over every run). A twelfth run, ``+test=gaps
+case=counts +seed=12``, plays a new case (``tests/cases/counts.json``) under an existing test of the same bench. It
was added because the first mutation check of the power RTL left one survivor in a changed unit::

    9,all,survived,,splat_accumulate.sv:116: bit 3 of 'increment_first ? 5'd0 : run_counts[b]' stuck at 0

With the run gates, that bit only matters when a bin is hit again after 8 hits in one run, and no older case does
that in bin 5, where the mutated netlist has it. The case puts two such runs (9 hits, the last after the first four
beats) in every bin of every tile, so that a count of 1 instead of 9 leaves the luma neighbours' blurred count at 0
and their depth invalid. The model gives 1,365 changed depth beats for the mutant, and the bench run fails on the
mutant (``BENCH FAIL gaps: depth beat 921``) and passes without it. In the recorded sign-off run all 30 drawn mutants
are caught and 18 of 20 control mutants. The two control survivors are mutants 90 and 96 in slice and tile control,
which no change of this revision touches, and which ``make eco-proofs`` proves equivalent on the release 1.1 sources
(``mutants_survivors.rst``); those proofs were not run again on the power RTL.

Equivalence. ``make lp-equivalence`` proves the synthesized netlist equal to the power RTL, and sign-off's ``equiv``
and ``rtl`` checks pass on the final netlist. Against the release 1.1 sources, the sign-off ``rtl`` check on the
final layout (``make lp-rtl-against-1.1``) proves the same port bits, all 72 outputs, and the clocks and resets of all
17,837 registers. It fails, as it must, on the ten macro clock pins, which the new gates drive, and it leaves 320
registers of the slice's blend undecided, the blend multiplier's outputs that rest on random runs in every level's own
``rtl`` check::

    pass outputs: 72 of 72 outputs proved equal to the RTL
    error registers: 320 of 17883 registers' next states are undecided, with differences elsewhere
    pass clocks: 17837 of 17837 registers' clocks and edges proved equal to the RTL
    fail macros: 10 of 2414 macro inputs differ from the RTL: result_table[1].port.table_macro.macro/clk, ...

No register of the power RTL holds a state other than release 1.1's: every gate's enable covers each edge at which
its register would load a new value. The macros' clock pins are the one point that differs by design. Each macro's
gate opens on the port's registered ``chip_enable``, the net that drives the macro's ``ce_in``, and the macro does
nothing on an edge with ``ce_in`` low, so the bench runs above, on RTL and netlists with the project's macro models,
cover it. An equivalence job of the equivalence checker with registers paired against the release 1.1 reference was
tried and did not serve (``tools/README.rst``).

Not run: a check of the macros' clock energy in a view other than the typical-only fakeram view, the property checks
of ``make proofs`` on the power RTL, and a gate-level run with delays.
