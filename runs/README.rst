Runs
====

One row per layout run that decided something, in order. WNS and TNS are setup at SS in ``func``, hold is the worst
hold slack at the fast corner, overflow is global route tracks over the adjusted capacity after repair (each such edge still has free tracks), and DRC is the
router's violation count after detailed routing. Rows marked "flow" come from the flow's own reports
(``flow/scripts/timing_report.tcl``, one session per mode and corner on the extracted layout), rows marked "sign-off"
from ``signoff run``. The ``timing_*.txt`` files hold the first lines of the flow's final timing reports
(``build/pnr/reports``) of the last layout, and ``route_summary.txt`` the routing, Vt, leakage and hold-buffer
figures of its logs. Figures that involve the SRAM macros rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Core area
     - Record
   * - first placement
     - 50,752 cells
     - placement, ideal clocks
     - +27.7 ps
     - 0
     -
     - 1,193 (estimate)
     -
     - 325.9 x 205.2 um
     - ``place_first_netlist.rst``
   * - crossbar congestion
     - 50,234 cells
     - clock tree to route
     - -353 to -33 ps
     -
     - +10.9 ps
     - 1,857 to 12
     - 0
     - 325.9 x 205.2 um
     - ``route_crossbar_congestion.rst``
   * - SRAM clock hookup
     - 50,234 cells
     - clock tree
     -
     -
     - 0 SRAM misses
     -
     -
     - 325.9 x 205.2 um
     - ``cts_sram_clock.rst``
   * - second netlist, flow
     - 49,900 cells
     - final
     - -97.0 ps
     - -3,756 ps
     - +8.4 ps
     - 14
     - 0
     - 324.9 x 205.2 um
     - ``route_final_layout.rst``, ``route_leakage_recovery.rst``
   * - first whole sign-off
     - 2f217ca
     - sign-off
     - -17.8 ps
     - -133 ps
     - met
     - 14
     - 0
     - 324.9 x 205.2 um
     - ``timing_guide_port.rst``
   * - registered release, flow
     - eb8f24c
     - final
     - -18.3 ps
     - -382 ps
     - +9.6 ps
     -
     - 0
     - 325.3 x 205.2 um
     - ``timing_guide_port.rst``
   * - 20 ps setup margin in repair, flow
     - 734e4d4
     - final
     - -13.4 ps
     - -147 ps
     -
     -
     - 0
     - 325.3 x 205.2 um
     - ``timing_blur_crossbar.rst``
   * - 90 ps slew limit in the flow, dropped
     - add0fb9
     - final
     - -16.5 ps
     - -96.5 ps
     - +7.1 ps
     -
     - 0
     - 326.6 x 205.2 um (51,805 cells)
     - ``timing_blur_crossbar.rst``
   * - third whole sign-off
     - 8d6690e
     - sign-off
     - -3.4 ps
     - -8.0 ps
     - +3.6 ps
     - 101
     - 0
     - 325.3 x 205.2 um
     - ``timing_blur_crossbar.rst``, ``signoff_kyllini_sde.txt``
   * - lag-7 blur and new depth FIFO, one eco round, flow
     - b02c518
     - final
     - -12.0 ps
     -
     -
     -
     - 0
     - 328.1 x 205.2 um
     - ``timing_routed_repair.rst``
   * - routed repair in the eco, flow
     - f2583f0
     - final
     - +29.0 ps
     - 0
     - +11.2 ps
     - 41
     - 0
     - 328.1 x 205.2 um
     - ``timing_routed_repair.rst``, ``route_summary.txt``
   * - fourth to sixth whole sign-off (fifth and sixth: SIGNOFF PASS)
     - f2583f0
     - sign-off
     - +30.6 ps
     - 0
     - +9.8 ps
     - 41
     - 0
     - 328.1 x 205.2 um
     - ``timing_routed_repair.rst``, ``signoff_kyllini_sde.txt``
   * - scan chains stitched by clock gate, flow
     - 5c58d94
     - final
     - +20.6 ps
     - 0
     - +8.6 ps
     - 6
     - 0
     - 328.1 x 205.2 um
     - ``scan_hold_buffers.rst``
   * - 1.6 to 1 die and new freeze, whole sign-off (every check but ``record``)
     - edc2d8c
     - sign-off
     - +44.2 ps
     - 0
     - +5.5 ps
     - 38
     - 0
     - 327.9 x 205.2 um
     - ``route_outline_freeze.rst``
   * - leakage recovery after the eco, slack and electrical checks
     - b904d6f
     - sign-off
     - +42.5 ps
     - 0
     - +8.5 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``route_leakage_recovery.rst``
   * - release 1.0, whole sign-off, recorded (SIGNOFF PASS)
     - 34ff00c
     - sign-off
     - +31.6 ps
     - 0
     - +2.6 ps
     - 25
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde.txt``, ``route_summary.txt``, ``route_leakage_recovery.rst``, ``scan_hold_buffers.rst``
   * - release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone (SIGNOFF PASS, record compared)
     - ef73bbd
     - sign-off
     - +31.6 ps
     - 0
     - +2.6 ps
     - 25
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde.txt``
   * - release 1.1 ECO, five patch attempts, flow
     - 50,943 cells, trials before a4139f5
     - ECO stages 7_1 and 7_2
     - -310.4 to +30.9 ps
     -
     -
     -
     -
     - 327.9 x 205.2 um
     - ``eco1_patch.rst``
   * - release 1.1 ECO, whole sign-off, recorded (SIGNOFF PASS, ``frozen`` and the latency goal met, first beats
       that wait for their table left out)
     - a4139f5
     - sign-off
     - +31.6 ps
     - 0
     - +2.8 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_eco1.txt``, ``eco1_patch.rst``, ``mutants_survivors.rst``
   * - release 1.1 release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone, both releases (SIGNOFF PASS
       twice, record compared)
     - 1d07789
     - sign-off
     - +31.6 ps
     - 0
     - +2.8 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_eco1.txt``, ``signoff_kyllini_sde.txt``
   * - release 1.3 configuration (``scan_en`` timed in ``shift``) on the release 1.1 layout, timing checks only
       (SIGNOFF FAIL: hold in ``shift`` at FF)
     - 28c9d33
     - sign-off
     - +31.6 ps
     - 0
     - -13.9 ps
     -
     -
     - 327.9 x 205.2 um
     - ``signoff_eco2_on_release_1.1.txt``, ``scan_en_ff_release_1.1.txt``
   * - release 1.3 ECO, two delay cells on the ``scan_en`` branches, whole sign-off, recorded (SIGNOFF PASS,
       ``frozen`` against release 1.1)
     - 28c9d33
     - sign-off
     - +31.6 ps
     - 0
     - +2.8 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_eco2.txt``, ``eco2_scan_en.rst``, ``scan_en_ff_release_1.3.txt``
   * - release 1.3 release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone, three releases (SIGNOFF
       PASS three times, record compared), then the release 1.3 views and their readback
     - 0657932
     - sign-off
     - +31.6 ps
     - 0
     - +2.8 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_eco2.txt``, ``views_readback.rst``
   * - speed grade at 757.5 ps: release 1.1 netlist placed with the release settings
     - 50,943 cells
     - placement, ideal clocks
     - -50.3 ps
     - -1,251 ps
     -
     -
     -
     - 327.9 x 205.2 um
     - ``fast_grade.rst``
   * - speed grade, attempt 0: its own synthesis, release settings, flow
     - 51,947 cells
     - final
     - -38.5 ps
     - -920.6 ps
     - +8.4 ps
     - 26
     - 0
     - 327.9 x 205.2 um
     - ``fast_grade.rst``
   * - speed grade, attempt 1: later clock at the guide registers, up to 70 ps, flow
     - 51,947 cells
     - final
     - +5.8 ps
     - 0
     - +9.0 ps
     - 15
     - 0
     - 327.9 x 205.2 um
     - ``fast_grade.rst``
   * - speed grade, attempt 2: the same within 25 ps of the mean, timing checks only
     - 51,947 cells
     - sign-off
     - -14.5 ps
     - -48.7 ps
     -
     - 12
     - 0
     - 327.9 x 205.2 um
     - ``fast_grade.rst``
   * - speed grade, attempt 3: 30 ps window, recovery held to the total negative slack, timing checks only
     - 51,947 cells
     - sign-off
     - +1.9 ps
     - 0
     - +9.5 ps
     - 3
     - 0
     - 327.9 x 205.2 um
     - ``fast_grade.rst``
   * - speed grade, attempt 4: as attempt 3 with synthesis at the speed goal, timing checks only
     - 51,835 cells
     - sign-off
     - -0.9 ps
     - -0.9 ps
     -
     - 17
     - 0
     - 327.9 x 205.2 um
     - ``fast_grade.rst``
   * - speed grade, attempt 3 settings rebuilt by ``make fast-final``, whole sign-off, recorded (SIGNOFF PASS, ``frozen`` against release 1.3)
     - e480ce9
     - sign-off
     - +1.9 ps
     - 0
     - +9.5 ps
     - 3
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_fast.txt``, ``fast_grade.rst``
   * - release 1.4 release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone, four releases (SIGNOFF PASS four times, record compared), then the grade's views and their readback
     - 717e016
     - sign-off
     - +1.9 ps
     - 0
     - +9.5 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_fast.txt``, ``views_readback.rst``, ``releases.rst``
   * - compact derivative, attempt 0: release settings in the 65% outline, placement and global route
     - 50,943 cells
     - global route, flow
     - -26.1 ps
     - -506 ps
     - -0.7 ps
     - 16
     -
     - 293.1 x 183.6 um
     - ``compact.rst``
   * - compact derivative, attempt 0 to GDS (``make compact-final``), sign-off timing groups
     - 97afc1a
     - sign-off
     - +32.3 ps
     - 0
     - +7.3 ps
     - 16
     - 0
     - 293.1 x 183.6 um
     - ``compact.rst``
   * - compact derivative, attempt 0, whole sign-off, recorded (SIGNOFF PASS, ``frozen`` ports and pin order against release 1.3, die 56,381 um2)
     - 97afc1a
     - sign-off
     - +32.3 ps
     - 0
     - +7.3 ps
     - 16
     - 0
     - 293.1 x 183.6 um
     - ``signoff_kyllini_sde_compact.txt``, ``compact.rst``
   * - release 1.5 release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone, five releases (SIGNOFF PASS five times, record compared, layouts byte-identical)
     - 54ecb44
     - sign-off
     - +32.3 ps
     - 0
     - +7.3 ps
     -
     - 0
     - 293.1 x 183.6 um
     - ``signoff_kyllini_sde_compact.txt``, ``releases.rst``
   * - revision B, first build: 730 spare cells in the release 1.3 layout, whole sign-off (every check passed but the record; three spare pairs on one clock leaf)
     - 7d1d046
     - sign-off
     - +15.0 ps
     - 0
     - +3.0 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``spare_metal.rst``
   * - revision B1 on the first B, whole sign-off (FAIL: 16 bench runs, frozen layers, crossing bit timed as synchronous)
     - 7d1d046
     - sign-off
     - -394.7 ps
     - -394.7 ps
     -
     -
     - 0
     - 327.9 x 205.2 um
     - ``spare_metal.rst``
   * - revision B rebuilt: 738 spare cells, one pair a clock leaf, whole sign-off, recorded (SIGNOFF PASS)
     - c6acf09
     - sign-off
     - +25.2 ps
     - 0
     - +2.7 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_spare.txt``, ``spare_metal.rst``
   * - revision B1, 30 spares rewired on the rebuilt B, whole sign-off, recorded (SIGNOFF PASS, ``frozen`` base layers and V7 to M9 against B, no cell added, removed, resized or moved)
     - 3af2096
     - sign-off
     - +25.2 ps
     - 0
     - +2.7 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_metal.txt``, ``spare_metal.rst``
   * - release 1.6 release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone, seven layouts (SIGNOFF PASS seven times, record compared, layouts byte-identical)
     - ab32229
     - sign-off
     - +25.2 ps
     - 0
     - +2.7 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``release_1.6_run.txt``, ``releases.rst``
   * - low-power revision, first layout: macro clock gates as placed and ICGx1, the macros behind their input registers, judged after the clock tree
     - 51,149 cells, working tree before 2fcf151
     - clock tree, flow
     - -67.3 ps
     - -1,419 ps
     - -69.7 ps
     -
     -
     - 327.9 x 205.2 um
     - ``power_recovery.rst``
   * - low-power revision, second layout: gates at the macro pins, ICGx4, release flow constraints; whole sign-off (FAIL: ``scan_en`` hold in ``shift``, -40.8 ps at FF on 961 endpoints)
     - working tree before 2fcf151
     - final, flow
     - +12.0 ps
     - 0
     - +10.5 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``power_recovery.rst``
   * - low-power revision, third layout: flow constraints with ``scan_en`` timed, spare groups; whole sign-off, recorded (SIGNOFF PASS, ``goals`` with 60.9 mW at the workload, an estimate)
     - 015e8cc
     - sign-off
     - +22.8 ps
     - 0
     - +9.0 ps
     - 11
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_lp.txt``, ``power_recovery.rst``
   * - release 1.7 release run, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone, eight layouts, the levels after release 1.3 two at a time (SIGNOFF PASS eight times, record compared, layouts byte-identical)
     - 437f96c
     - sign-off
     - +22.8 ps
     - 0
     - +9.0 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``release_1.7_run.txt``, ``releases.rst``
   * - revision B1 with the pixel-port repair, laid out afresh with spare groups; whole sign-off, recorded (SIGNOFF PASS)
     - fcada48
     - sign-off
     - +21.8 ps
     - 0
     - +10.2 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_b1_fix.txt``, ``pixel_port.rst``
   * - low-power revision with the pixel-port repair, laid out afresh with spare groups; whole sign-off, recorded (SIGNOFF PASS, ``goals`` with 61.0 mW at the workload, an estimate)
     - fcada48
     - sign-off
     - +18.7 ps
     - 0
     - +9.2 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``signoff_kyllini_sde_lp_fix.txt``, ``pixel_port.rst``
   * - release 1.8 release run, ``make signoff-1.8 SIGNOFF_ARGS=--release`` on a clean clone, releases 1.0 to 1.3 and both release 1.8 layouts (SIGNOFF PASS twice, record compared, layouts byte-identical)
     - 2386535
     - sign-off
     - +21.8 ps, +18.7 ps
     - 0
     - +10.2 ps, +9.2 ps
     -
     - 0
     - 327.9 x 205.2 um
     - ``release_1.8_run.txt``, ``releases.rst``

The two control mutants that survive the bench, both proved equivalent by ``make proofs``, are described in
``mutants_survivors.rst``, and the skid entry of slice stage 1, which could never load and was removed at commit
2efbac3, in ``coverage_slice_skid.rst``.

``make signoff`` fails unless the verdict is SIGNOFF PASS and every own check passes. It was run once on a scratch
copy of the layout of edc2d8c whose final DEF had the wiring of 137 of its 68,754 nets removed. The sign-off command
failed four checks (``routing``, ``parasitics``, ``slack`` and ``record``), the own checks still ran and passed, and
the target ended with exit status 2::

    SIGNOFF FAIL kyllini_sde (not signed off): 24 passed; failed: routing, parasitics, slack, record; ...
    make signoff: verdict FAIL, sign-off exit 1, own checks exit 0
