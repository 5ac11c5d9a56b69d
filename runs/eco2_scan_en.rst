Release 1.3 ECO: scan_en hold on the release 1.1 layout
=======================================================

Release 1.2 timed ``scan_en`` in ``shift`` for the first time, in the hand-off views, and found a hold miss at FF.
Release 1.3 mends it in the layout: the stages of ``tools/eco2.mk`` put delay cells on the ``scan_en`` branches of the
routed release 1.1 database, and its own sign-off configuration (``signoff/kyllini_sde_eco2.toml``) times
``scan_en`` in ``shift`` (``constraints/kyllini_sde_eco2.shift.sdc``) so that the sign-off command judges the fix.

Every figure below is from OpenROAD's timer, which sign-off uses, on the final DEF with the hand-off SPEF (equal to
sign-off's extraction, ``handoff_spef.rst``) and the release 1.3 shift constraints, one session a corner
(``make eco2-start-paths`` on release 1.1, ``make eco2-scan-en`` on release 1.3; ``flow/scripts/scan_en_paths.tcl``),
unless it says sign-off or flow. The full tables are ``build/eco/pnr/reports/scan_en_<corner>*`` and
``build/eco2/pnr/reports/scan_en_<corner>*``; the FF summaries, with every endpoint under 8 ps listed by clock gate,
are committed as ``scan_en_ff_release_1.1.txt`` and ``scan_en_ff_release_1.3.txt``. Paths that reach the SRAM
macros' clocks rest on their typical-only views and are estimates.

Cause
-----

``scan_en`` reaches 17,872 SE pins (17,833 scan flip-flops and 39 clock gates' test enables). On the release 1.1
layout it meets hold at SS (worst +45.0 ps) and TT (+11.1 ps) and misses at FF: worst -13.9 ps, 256 endpoints
negative (sign-off: 259 of 55,725 shift endpoints, -1.393 ns in all), 716 below 8 ps. By the clock gate that the
register sits behind, those under 8 ps at FF are:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Endpoints
     - Under 8 ps
     - Negative
     - Worst hold
     - Clock at the register (late)
     - scan_en there (early)
   * - ``blur.g_lane[1].u_lane_gate.icg``
     - 1,301
     - 295
     - 128
     - -13.9 ps
     - 166.0 to 170.8 ps
     - 167.7 to 190.2 ps
   * - ``blur.g_lane[0].u_lane_gate.icg``
     - 1,301
     - 253
     - 114
     - -13.0 ps
     - 163.7 to 174.6 ps
     - 167.8 to 191.0 ps
   * - ``buffer[0].bank[1].port.read_data_gate.icg``
     - 233
     - 20
     - 2
     - -5.0 ps
     - 161.8 to 164.1 ps
     - 169.8 to 182.4 ps
   * - ``buffer[1].bank[3].port.read_data_gate.icg``
     - 233
     - 39
     - 9
     - -3.7 ps
     - 159.7 to 162.1 ps
     - 170.2 to 176.8 ps
   * - ``buffer[0].bank[2].port.read_data_gate.icg``
     - 233
     - 9
     - 3
     - -3.1 ps
     - 177.7 to 179.1 ps
     - 185.1 to 193.6 ps
   * - ``buffer[0].bank[3].port.read_data_gate.icg``
     - 233
     - 10
     - 0
     - +0.8 ps
     - 156.9 to 158.0 ps
     - 169.9 to 176.8 ps
   * - ``decide.g_lane[1].u_stage_gate.icg``
     - 1,111
     - 78
     - 0
     - +1.2 ps
     - 165.4 to 169.5 ps
     - 181.1 to 186.7 ps
   * - ``buffer[1].bank[2].port.read_data_gate.icg``
     - 233
     - 6
     - 0
     - +6.0 ps
     - 168.2 to 168.7 ps
     - 185.4 to 186.2 ps
   * - ``buffer[1].bank[1].port.read_data_gate.icg``
     - 233
     - 3
     - 0
     - +6.0 ps
     - 161.9 to 173.7 ps
     - 179.1 to 193.0 ps
   * - ungated
     - 5,883
     - 3
     - 0
     - +4.9 ps
     - 173.6 to 173.7 ps
     - 189.7 to 189.8 ps

Why these registers: the hand-off budget, which the release 1.3 constraints take over, times ``scan_en`` against
both clocks, each from its mean register arrival, with a minimum input delay of 0 ps. At FF the pclk tree is short
(mean arrival 50.3 ps, reference pin early 46.5 ps) and the clk tree long (mean 153.9 ps). The binding launch is
pclk's: a ``scan_en`` change is allowed at 46.5 ps, while the clk registers behind the lane clock gates are clocked at
164 to 175 ps, behind four clk tree levels, the ICG and three gated tree levels. The worst path, from the pclk
launch at 46.5 ps to ``blur.g_lane[1].g_field[0].current[8]/SE``, passes ``input79``, ``load_slew2488``,
``load_slew2489``, ``load_slew3017`` and ``load_slew3038`` (64 SE pins) and arrives at 167.8 ps, against a required
time of 181.7 ps: the register's clock at 169.4 ps, 8.0 ps of uncertainty and 4.2 ps of hold time.

The ``scan_en`` tree (``scan_en_ff_release_1.1.txt``, tree section) has 572 drivers on 11 levels, the port
included: a trunk of ``input79`` (BUFx2, at 173.2, 22.1 um, near the south edge) and ``load_slew2488`` (BUFx3, at
173.1, 43.5 um), then six branches, each headed by a BUFx2, fanning out to leaf buffers of up to 64 SE pins. Two branches
hold every endpoint under 8 ps: ``load_slew2489`` (990 endpoints, the lane registers at 150 to 175 um, 33 to 62 um,
just north of the port, worst -13.9 ps) and ``load_slew2746`` (1,983 endpoints, the decide lane 1 and bank read data
registers around 155 to 175 um, 80 to 97 um, worst +1.2 ps). These are the shortest ``scan_en`` routes to the
latest clocks. The other four branches run 60 to 130 um further west, east and north, and their worst hold is +18.0
(``load_slew2491``), +26.3, +42.2 and +55.5 ps.

Size of the repair: at least 13.9 ps on the ``load_slew2489`` branch to meet hold, 21.9 ps to reach the 8 ps that
the plan aims for, and 6.8 ps on ``load_slew2746``; nothing on the other four.

Attempts
--------

Each attempt was a stage run on the release 1.1 database, measured afterwards with ``make eco2-scan-en`` at FF.

.. list-table::
   :header-rows: 1

   * - Repair
     - Cells
     - Worst hold at FF after
     - Outcome
   * - one delay cell ahead of each leaf buffer with an SE pin under 8 ps (29 leaves, HB1 or HB2 by shortfall)
     - 29
     - +0.5 ps, 275 endpoints under 8 ps
     - Gains of 0.2 to 23.4 ps against 18 to 26 ps of cell delay. The delay cells' small inputs took the place of the
       leaves' BUFx6f to BUFx16f inputs on the level-4 nets, so those nets got faster and the leaves got a sharper
       input slew: at ``load_slew3027``, the level-4 driver went from 25.9 to 19.8 ps and the leaf from 43.9 to
       24.9 ps, against 25.5 ps for the new HB1. Not taken.
   * - the layout tool's routed hold repair with only the 572 ``scan_en`` nets free and a 12 ps margin
     - 6
     - +68.5 ps (SS +224.7 ps)
     - Four delay cells in series at the trunk, ahead of ``load_slew2488``, and two on a leaf: every ``scan_en``
       endpoint was delayed by about 80 ps at FF, the four branches that met hold too. Not taken.
   * - one delay cell ahead of the buffer that heads each short branch (``scripts/eco_scan_en_plan.py``)
     - 2
     - +12.7 ps, none under 8 ps
     - Taken: release 1.3.

The branch heads are BUFx2 cells on the trunk buffer's net, so a delay cell's input takes the place of an input of
the same size and the trunk keeps its speed. The plan takes the smallest cell whose delay covers the shortfall and a
margin of 8 ps (``eco/scan_en.mk``), from the cells' FF delays into a light load: HB3xp67 (34.1 ps) for
``load_slew2489`` and HB1xp67 (18.2 ps) for ``load_slew2746``. On the layout they gave 32.3 to 33.4 ps and 11.4 to
11.6 ps: the branch heads now see the delay cells' sharper slew, which takes back part of the delay, as the margin
allows for.

Release 1.3 ECO
---------------

``make eco2-final`` runs ``8_1_eco_scan_en`` (``flow/scripts/eco_scan_en.tcl``) and ``8_2_eco_fill``. Stage 8_1 writes
the start database as DEF and stops unless its SHA-256 equals ``runs/release_1.1_final_def.sha256``; ``build/eco2/start.ok``
checks the DEF file the same way first. It locks every existing cell, inserts the planned cells ahead of the branch
heads, legalises them into free sites beside the heads, routes the three nets at the new cells again (the trunk net
and the two new nets), and checks the routing (router rule check and wiring: 0 faults) and the reserved M7 bands (0
shapes). Stage 8_2 fills again. The cells (``eco/scan_en.added.txt``, ``make eco2-paths`` for the slack through
each, ``make eco2-added-check`` against a new run):

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Place (um)
     - Drives
   * - ``eco2_scan_en_delay_0_18450``
     - HB3xp67_ASAP7_75t_R
     - 168.480, 47.520
     - ``load_slew2489``
   * - ``eco2_scan_en_delay_1_18451``
     - HB1xp67_ASAP7_75t_R
     - 166.644, 82.350
     - ``load_slew2746``

Result, by branch, at FF:

.. list-table::
   :header-rows: 1

   * - Branch
     - Endpoints
     - Worst hold before
     - Worst hold after
     - Change
   * - ``load_slew2489``
     - 990
     - -13.9 ps
     - +19.5 ps
     - +32.3 to +33.4 ps
   * - ``load_slew2746``
     - 1,983
     - +1.2 ps
     - +12.7 ps
     - +11.4 to +11.6 ps
   * - ``load_slew2490``, ``load_slew2491``, ``load_slew2651``, ``load_slew2745``
     - 14,899
     - +26.3, +18.0, +55.5, +42.2 ps
     - +26.2, +17.8, +55.4, +42.1 ps
     - -0.2 to 0.0 ps

Worst ``scan_en`` hold after the ECO: +83.8 ps at SS, +40.3 ps at TT and +12.7 ps at FF; worst ``scan_en`` setup
+2,861.9 ps at SS. The flow's own timer, with the layout tool's extraction, read the worst hold of the shift mode at
FF -9.93 ps before and +10.16 ps after (the SI pin of ``blur.g_lane[1].g_field[0].sample[13]``, not a ``scan_en``
path), and worst shift setup +598.47 ps before and after.

Checks that fail on a bad input
-------------------------------

- ``make eco2-added-check``, with ``eco/scan_en.added.txt`` changed to name ``eco2_scan_en_delay_1_18452``, printed
  the difference and ``FAIL eco2: the added cells differ from eco/scan_en.added.txt``, and passed on the committed
  list.
- ``tests/test_eco_scan_en_plan.py``: the plan fails where no branch is short and where no cell covers the shortfall.
- ``tests/test_eco_slack_compare.py``: the comparison fails on a worse func hold, a negative shift hold and a missing
  figure.
- ``tests/test_eco2_sdc.py``: the release 1.3 shift constraints differ from those of releases 1.0 and 1.1 only by the
  ``scan_en`` case analysis and timing; a copy without one false path is caught.
