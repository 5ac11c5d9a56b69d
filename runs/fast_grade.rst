Speed grade
===========

The speed grade ``kyllini_sde_fast`` runs the release 1.1 sources at 757.5 ps in the release 1.3 outline and pins.
Its first layout, with the release settings, missed setup at SS by 38.5 ps, nearly all of it on the guide port. The
grade closed in its fourth attempt with three changes: a later clock for the registers that capture the guide inputs,
within sign-off's window for port registers; a leakage recovery that may not add to the total negative slack; and
synthesis with the longest search and the speed goal.

Each attempt below is a full flow from the floorplan at 8 threads (``make fast-timing``), judged on the flow's own
timing report at SS with the grade's sign-off SDC (``flow/scripts/timing_report.tcl``) and on the table of failing
endpoints by class (``scripts/path_classes.py``). Attempts 2 to 4 were also timed by ``signoff run
signoff/kyllini_sde_fast.toml -D pnr=FOLDER --only timing``.

Placed run of the release 1.1 netlist
-------------------------------------

``make fast-baseline`` placed the release 1.1 netlist under the grade's constraints with the release settings. Only
the guide port failed: 35 endpoints at placement (worst -50.3 ps) and 34 after the clock tree and its repair (worst
-56.0 ps, ``lum_tuser[3]`` to ``slice.table_addr[5]``). No other class had an endpoint under +30 ps after the tree.
The table by class is in :doc:`../doc/plan`, section "Speed grade ``kyllini_sde_fast``".

Attempt 0: the grade's synthesis, release settings
--------------------------------------------------

Synthesis at 757.5 ps gave 51,947 cells (release 1.1: 50,943), its estimate missing the clock by 24 ps from
``lum_tuser[3]`` to ``slice.lum_tready``. The final layout missed by 38.5 ps (TNS -920.6 ps, hold at FF +8.4 ps)::

    460.0  725.7 v input external delay
      4.6  730.3 v lum_tvalid (in)
     21.0  751.2 v input41/Y (BUFx6f_ASAP7_75t_SL)
    ...    14 SLVT gates, 11 of them under 30 ps
     13.7  972.7 ^ _090166_/Y (AOI211x1_ASAP7_75t_SL)
    979.6 ^ slice.lum_tready$_DFF_P_/CLK, less 25.0 uncertainty and 20.3 setup
    -38.5   slack (VIOLATED)

The input delay counts from the late arrival of the reference register near the mean (265.7 ps), and the capturing
register's early arrival is 222.1 ps, so OCV and the tree cost the port 43.6 ps before its first gate. Every gate on
the path was already SLVT. The other classes missed by up to 17.9 ps (a blur result into a bank port's write data
register, through RVT cells with 140 to 216 ps slews). Leakage recovery had moved those cells to RVT: its floor
follows the worst slack, so with the guide port at -45 ps in the flow's SDC it let every other path slow down to that
level. SLVT 4.7%, RVT 92.6%.

Attempt 1: later clock at the guide registers, up to 70 ps
----------------------------------------------------------

``flow/scripts/port_skew.tcl``, sourced by the clock tree stage, gave the registers that capture ``lum_*``,
``pix_*`` and ``dep_tready`` a later clock: 24 ``BUFx4f_ASAP7_75t_R`` in 12 groups, 19 to 65 ps. The flow's final
report met setup (+5.8 ps, hold +9.0 ps), but the delays took the guide registers beyond sign-off's window for
registers on port paths (5% of the period, 37.9 ps, from the mean), as the review's finding G2 showed. The attempt
was not taken to sign-off.

Attempt 2: the same within a 25 ps window
-----------------------------------------

With each register held to 25 ps after the mean at every corner, 6 buffers gave 22 to 31 ps. Sign-off's timing
failed by 14.5 ps on 12 endpoints::

    fail setup/func/SS: -0.01445 ns (at least 0), lum_tuser[0] to slice.lum_tready$_DFF_P_/D; 12 of 37853 endpoints
         miss, by 0.0487 ns in all

The guide port was still short before routing, so the first leakage recovery ran with a floor of -95.5 ps in the
flow's SDC and slowed paths of six other classes, which the routed ECO then left at -9 to -11 ps in the flow's report.
The own port skew check read 26.2 ps from the mean (bound 37.9 ps).

Attempt 3: a 30 ps window, and recovery held to the total negative slack
------------------------------------------------------------------------

The window went to 30 ps, the skew buffer to ``BUFx3_ASAP7_75t_L`` for smaller steps, and each leakage recovery
round now also had to keep the total negative slack (``LEAKAGE_TNS_GUARD``), so that recovery could not slow paths
that met. The routed ECO ended with no endpoint under its aim, and the flow's final report met setup by 8.2 ps.
Sign-off's timing passed (42 of 42 slack items, clocks 16 of 16)::

    figures: period_ns=0.7575 setup_slack_ns=0.001913 hold_slack_ns=0.009463 port_skew_ns=0.027856

The worst setup, +1.9 ps, was the gating check of ``buffer[1].bank[0].port.write_data_gate`` from
``tile_control.blur_busy``, then the guide port at +4.7 ps. SLVT 4.1%, RVT 93.2%.

Attempt 4: synthesis with the speed goal
----------------------------------------

The same settings with synthesis at ``-effort max -goal speed`` in place of ``-effort high``: 51,835 cells, the
estimate 1 ps short of the clock where attempt 3's netlist was 24 ps short, on the same guide path, and the netlist
proved equal to the RTL. The guide port was 20 ps better before routing (-51.7 ps against -71.3 ps in the flow's
SDC, which gives the guide start and tag bits 60 ps less than their budget), and TT leakage of the cells after
recovery was 0.0415 mW against 0.0513 mW. After routing, though, sign-off's timing missed by 0.9 ps on one endpoint::

    fail setup/func/SS: -0.0009 ns (at least 0), lum_tlast to slice.lum_framing_event$_SDFF_PP0_/D; 1 of 37853
         endpoints miss, by 0.0009 ns in all

The two netlists end within a few ps of each other on the guide port once routed, and the speed goal gave no margin
that held, so the grade keeps the release synthesis settings (attempt 3).

Adopted layout
--------------

``make fast-final`` with the settings of attempt 3 (``flow/fast.mk``) rebuilt attempt 3's layout byte for byte
(final DEF ``cbba420c...``), so the flow repeats at 8 threads. The whole run ``signoff run
signoff/kyllini_sde_fast.toml -j 8 --record`` on it ended SIGNOFF PASS with 29 checks, ``frozen`` (ports, pins, pin
order and outline of release 1.3), ``lock`` and ``goals`` among them (``signoff_kyllini_sde_fast.txt``)::

    figures: ... synth_cells=51937 die_area_um2=70147 ... power_mw=92.77 period_ns=0.7575 setup_slack_ns=0.001913
             hold_slack_ns=0.009463 ...
    SIGNOFF PASS kyllini_sde_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (841.7 ps)
     - Speed grade (757.5 ps)
   * - Worst setup at SS, TT, FF (``func``)
     - +31.6, +127.1, +166.2 ps
     - +1.9, +69.9, +100.6 ps
   * - Worst hold at FF and SS (``func`` and ``shift``)
     - +2.8, +23.5 ps
     - +9.5, +25.8 ps
   * - Worst setup in ``shift`` at SS
     - +600.4 ps
     - +509.9 ps
   * - Synthesized cells (sign-off count) and placed cells
     - 50,943 and 59,062
     - 51,937 and 61,606
   * - Vt shares by cell count (SLVT, LVT, RVT)
     - 2.9%, 3.4%, 93.7%
     - 4.1%, 2.7%, 93.2%
   * - TT leakage of the cells before and after recovery (estimate with the macros' typical views)
     - 0.0568 and 0.0353 mW (release 1.0's recovery, which the ECOs kept)
     - 0.1153 and 0.0522 mW at the first recovery, 0.0624 and 0.0513 mW at the last
   * - Power at the workload (estimate)
     - 85.0 mW
     - 92.8 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.75% and 1.53%
     - 1.98% and 1.62%
   * - Sign-off port skew (bound 5% of the period)
     - 10.9 ps (bound 42.1 ps)
     - 27.9 ps (bound 37.9 ps), with a mean clock latency of 244.4 ps at SS
   * - Clock skew at SS in sign-off
     - not recorded
     - 38.5 ps
   * - Utilization of the floorplan, wire length
     - 52%, 811 mm
     - 52.6%, 815 mm

The own checks passed on the same layout (``make fast-checks``): scan shift through all 16 chains (17,833 flops),
the four-state reset of RTL and netlist, Vt mix, leakage, utilization (52.59%), port skew (22.6 ps from the mean of
the port registers, bound 37.9 ps) and the M7 bands (0 shapes).

What is thin
------------

Setup at SS has 1.9 ps, on the gating check of ``buffer[1].bank[0].port.write_data_gate`` from
``tile_control.blur_busy``, and the guide port 4.7 ps. The flow's own report read 8.2 ps on the same layout, so the
flow's extraction is no longer pessimistic against sign-off here, as it was for the release grade. The first skew
buffer of a group can overshoot the delay asked for (16 to 27 ps for 10 to 20 asked), so the window is held in the
layout by sign-off's ``clocks`` check and the own port skew check, not by the script alone.
