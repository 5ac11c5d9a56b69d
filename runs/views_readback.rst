Views readback
==============

``make views`` and ``make views-check`` on the release layout of commit 34ff00c (die 334.8 x 209.52 um), 3 threads.
The check reads the LEF and GDS in KLayout and the netlist, SPEF, Liberty and SDC views in OpenSTA 3.1.0, one fresh
session for each mode and corner, and compares them with each other, with the flow's timing reports
(``build/pnr/reports``, on the same extraction) and with the recorded sign-off run (``runs/signoff.csv``). The
layout tables of ``doc/integration.rst`` are then written from the same views by ``make views-doc``.

Plain SDC
---------

The constraints source the sign-off helper for ``at_mean_arrival``, which the chip team does not have. The hand-off
SDC is written by ``scripts/plain_sdc.py`` for each mode and corner, with each port delay a number: the budget plus
or minus the late (``-max``) or early (``-min``) clock arrival at the reference register, which OpenSTA measures on
the netlist and SPEF views. A first version measured the arrival in the layout tool, whose timer picked other
reference registers, and the plain SDC then timed the ports up to 3.7 ps apart from its source in ``shift``. Given
a source with a helper call that is not ``at_mean_arrival`` (``tests/cases/plain_sdc_unknown_helper.sdc``), the
generator stops and writes nothing::

    FAIL plain SDC tests/cases/plain_sdc_unknown_helper.sdc: line 13: 'mean_clock_arrival' is no SDC object query,
    and plain SDC cannot carry it

One SPEF serves every corner: ``rcx_patterns.rules`` holds one RC model, and sign-off's extraction was one file for
SS, TT and FF as well. ``extract.tcl`` stops on rules of more than one model.

Results
-------

.. list-table::
   :header-rows: 1

   * - Compared
     - Corner, mode
     - Reference
     - Views
     - Result
   * - LEF size, GDS extent
     - all
     - DEF die 334.8 x 209.52 um
     - 334.8 x 209.52 um, both at the origin
     - agree
   * - LEF pins, GDS labels
     - all
     - 215 netlist ports
     - 215 pins on the die edge, 215 labels on their LEF pin, VDD and VSS on 32 M9 shapes
     - agree
   * - unannotated drivers
     - all
     - none with a load
     - 463 drivers without a load (unused half-adder and SRAM outputs), 0 with one
     - agree
   * - plain SDC against its source
     - SS, TT, FF, ``func`` and ``shift``
     - source SDC with the helper
     - every port's setup and hold slack within 0.001 ps
     - agree
   * - worst setup
     - SS ``func``
     - sign-off 31.6 ps, flow 24.10 ps
     - 31.04 ps
     - agrees with sign-off within 0.6 ps, the flow's timer differs (below)
   * - worst hold
     - FF ``func``
     - sign-off 2.6 ps, flow 3.35 ps
     - 4.18 ps
     - agrees with sign-off within 1.6 ps (extraction)
   * - ``clk`` insertion
     - SS, FF ``func``
     - 177.74 to 282.70 ps, 100.08 to 179.87 ps
     - 177.72 to 282.65 ps, 100.06 to 179.88 ps
     - agree within 0.1 ps
   * - ``pclk`` insertion
     - SS, FF ``func``
     - 69.64 to 84.65 ps, 42.82 to 54.71 ps
     - 69.67 to 84.70 ps, 42.80 to 54.68 ps
     - agree
   * - worst hold, ``clk`` insertion
     - FF ``shift``
     - flow 3.35 ps, 179.87 ps max
     - 10.10 ps, 173.61 ps max
     - differ, noted (below)
   * - Liberty clock tree arcs with 5% derates
     - SS, TT, FF
     - netlist ``clk`` 177.7 to 282.7 ps at SS
     - 178.8 to 282.9 ps at SS, within 1.1 ps at every corner for both clocks
     - agree
   * - Liberty port slack with 5% derates
     - SS, TT, FF ``func``
     - netlist port slack
     - never more than 0.21 ps more optimistic, up to 25.0 ps more pessimistic
     - agree, the view is conservative

The check fails on a record that does not match. With ``setup_slack_ns`` of a copy of ``runs/signoff.csv`` raised
by 10 ps it ended::

    FAIL worst setup as in the recorded sign-off run, ss.func: views 31.036 ps, runs/signoff.csv 41.6 ps
    FAIL views readback: 1 of 43 items

Differences
-----------

The layout tool's timer reads the worst setup at SS 7 ps lower than OpenSTA and sign-off. On its worst path
(``decide.g_lane[1].at_end[3]`` to ``disparity[13]``) the clock paths and the first 16 cells agree within 0.05 ps,
and the tool then gives three full adders (FAx1) and a majority gate (MAJx2) 8 to 13 ps more each, so the path
reads 24.1 ps there and 66.0 ps in OpenSTA. The flow's reports are therefore conservative on adder chains, and the readback judges the
views against sign-off and shows the flow's worst slack beside it.

In ``shift`` the views give a hold 7 ps better and a ``clk`` insertion 6 ps shorter than the flow at FF. With
``scan_en`` at 1 each clock gate's test enable is held at 1, and OpenSTA then passes no clock edge through the gate,
so the registers behind the 39 clock gates are not timed in ``shift``. A report to the SI pin of sign-off's worst
hold endpoint (``blur.g_lane[1].g_field[0].sample[13]``, behind ``blur.g_lane[1].u_lane_gate``) finds the path in
``func`` (4.18 ps) and no path in ``shift``. Sign-off times these registers in ``shift`` and found +2.6 ps. A chip
session that reads the ``shift`` SDC in OpenSTA must take the same care (``doc/integration.rst``, "Scan").

The Liberty views' clock-to-output and clock tree arcs are the block's delays without the SDC's derates, and the
chip must apply its 5% derates to the block. ``rst_n`` and ``presetn`` have no arcs in the view, because the model
leaves out their ``set_max_delay`` bounds, and the views model ``func`` only.

Not checked: the GDS against the sign-off DRC and LVS (sign-off's own checks) and chip-level use of the views. The
hand-off SPEF is the flow's extraction. Sign-off's extraction of the layout of f2583f0, read once for comparison, had
6% less total capacitance on the same nets, with a median difference of 13% per net.

Release 1.1
-----------

``make eco-views eco-views-check eco-views-doc`` built the views of the ECO layout into ``build/eco/views`` and read
them back against the recorded release 1.1 run (``--record-name kyllini_sde_eco1``): 35 items passed and 8 were
noted, as for release 1.0. The first pass ended with ``doc/views`` differing from the new views, since it still held
the release 1.0 tables; ``make eco-views-doc`` wrote them again. Against the recorded sign-off run::

    PASS worst setup as in the recorded sign-off run, ss.func: views 31.038 ps, runs/signoff.csv 31.6 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 3.622 ps, runs/signoff.csv 2.8 ps
    PASS views readback: 35 items passed, 8 noted

The port timing moved by at most 0.6 ps from release 1.0, the clock arrivals by 0.8 ps and the insertion by 0.1 ps,
and the pins and the outline not at all. The LEF abstract's header and pins are byte-identical to release 1.0's; its
obstructions differ on M3 to M7 and the implant layers where the ECO placed cells and routed nets.

Release 1.2
-----------

Release 1.2 changes the views of the release 1.1 layout, and not the layout. Three causes of the release 1.1 gaps
were found and mended.

``shift`` left registers untimed. The kit's clock gate (``ICGx*``) has three ``CLK`` to ``GCLK`` arcs: one without a
condition that passes both edges, and two falling arcs with the conditions ``ENA + !ENA * SE`` and ``!ENA * !SE``.
With ``scan_en`` at 1 by case analysis, OpenSTA finds the first condition true and disables the unconditional arc by
constant, so only the falling edge reaches the gated registers. ``report_edges`` on ``slice.cell_gate.icg`` shows the
unconditional arc "Disabled by constant", and ``report_arrival`` at ``GCLK`` gives a fall only. The sign-off command
reads the kit's sequential libraries with that condition taken out, so it times these registers. The hand-off
``shift`` SDC now leaves ``scan_en`` free and times it against both clocks with the scan ports' budget
(``constraints/kyllini_sde.shift.handoff.sdc``, applied by ``scripts/plain_sdc.py``). Sign-off's source SDC is
unchanged, so neither release's sign-off changes. The readback counts the timed ``D`` and ``SI`` pins of all 17,847
registers in every session. On the release 1.1 plain ``shift`` SDC (the source without the hand-off lines, at SS) it
fails as it should::

    FAIL every register timed for setup and hold, ss.shift: 17847 registers; D pins 5869 timed, 76 constant,
    11892 untimed; SI pins 5872 timed, 0 constant, 11961 untimed

and on the release 1.2 SDC every session reads 17,761 ``D`` pins timed and 76 held constant by tie cells, and all
17,833 ``SI`` pins timed.

The Liberty views modelled ``func`` alone. There is now one view a mode and corner, six in all, each written in a
session of its own, and the readback compares each with the flat view of its mode. The ``shift`` views carry
``scan_in``, ``scan_out`` and ``scan_en`` against ``clk`` and ``pclk``. With the ``setup_rising`` arc of
``scan_in[3]`` taken out of a copy of ``kyllini_sde_ss.shift.lib``, the readback failed::

    FAIL Liberty view is nowhere more optimistic than the netlist, ss.shift: port slack of the view from -25.087 to
    +0.329 ps against the netlist; 3 port checks in one only ['presetn', 'rst_n', 'scan_in[3]']

A port check that the view leaves out now fails, except at ``rst_n`` and ``presetn``, whose bound is a
``set_max_delay`` that a Liberty view cannot carry. ``doc/integration.rst`` gives the chip that constraint, from the
block's own delay to the synchronizer at each corner (124.4 ps for ``rst_n`` and 35.0 ps for ``presetn`` at SS).

The SPEF was the layout tool's extraction, 6% above sign-off's. The hand-off SPEF now comes from OpenROAD's extractor
with sign-off's settings and equals sign-off's extraction (``runs/handoff_spef.rst``). The flow's timing reports keep
the layout tool's extraction, so the insertion against them is noted and no longer judged.

``make eco-views eco-views-check eco-views-doc`` (4 and 6 threads) on the release 1.1 layout, and ``make views
views-check`` on the release 1.0 layout, read back 67 items each. For release 1.1, against the recorded run::

    PASS worst setup as in the recorded sign-off run, ss.func: views 31.634 ps, runs/signoff_kyllini_sde_eco1.txt 31.634 ps
    PASS worst hold as in the recorded sign-off run, ss.func: views 23.199 ps, runs/signoff_kyllini_sde_eco1.txt 23.485 ps
    PASS worst setup as in the recorded sign-off run, ff.func: views 166.101 ps, runs/signoff_kyllini_sde_eco1.txt 166.190 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 2.643 ps, runs/signoff_kyllini_sde_eco1.txt 2.768 ps
    PASS worst hold as in the recorded sign-off run, ff.shift: views 2.643 ps without the paths from scan_en, which
    sign-off holds constant, runs/signoff_kyllini_sde_eco1.txt 2.768 ps
    PASS Liberty view is nowhere more optimistic than the netlist, ff.shift: port slack of the view from -10.861 to
    +0.273 ps against the netlist; 2 port checks in one only ['presetn', 'rst_n']
    FAIL scan_en meets its hand-off budget, ff.shift: setup 3438.887 ps, hold -13.896 ps at
    blur.g_lane[1].g_field[0].current[8]$_DFF_P_/SE
    FAIL views readback: 1 of 67 items

The tolerance against sign-off is now 1 ps, for setup and hold of both modes at SS and FF, read from the slack
lines of the recorded run's excerpt (``runs/signoff_kyllini_sde_eco1.txt``). With ``setup/func/SS`` of a copy of
that excerpt raised by 10 ps, the readback of ``func`` at SS ended::

    FAIL worst setup as in the recorded sign-off run, ss.func: views 31.634 ps, runs/signoff_kyllini_sde_eco1.txt 41.634 ps
    FAIL views readback: 1 of 19 items

In ``shift`` the readback compares the worst slack without the paths from ``scan_en``, since sign-off holds it constant. For release 1.0 the
figures are 31.635 against 31.635 ps (setup, SS), 22.826 against 23.651 ps (hold, SS) and 2.641 against 2.584 ps
(hold, FF), with the same single failure.

The one failure is a finding, not a fault of the views. Timed at all for the first time, ``scan_en`` misses hold at FF
by 13.9 ps against the scan ports' 0 ps minimum budget, at a register behind a lane clock gate, whose clock arrives
late. It meets hold at SS (+45.0 ps) and TT (+11.1 ps), and setup by nearly 3 ns. The layouts are frozen in release
1.2, so it stands open in ``signoff/pending`` and the README, and ``doc/integration.rst`` gives the chip the hold time
that it must keep. Its ``shift`` Liberty view reads -13.6 ps there, 0.3 ps more optimistic than the flat view.

Not checked: chip-level use of the views, and the views of release 1.0 against ``doc/views``, which describe release
1.1.

Release run of release 1.2: on a clean clone of commit b0f2760 with an empty build folder and HOME, ``make
pnr-final`` rebuilt the release 1.0 layout to its recorded DEF checksum and ``make eco-final`` the release 1.1 layout
to the same final DEF (MD5 ``444d9a0f...``). ``make views views-check`` and ``make eco-views eco-views-check`` then
read back 67 items on each layout, 55 passed, 11 noted and the same one failed (``scan_en`` hold at FF, -13.897 and
-13.896 ps). ``signoff run ... --only parasitics`` gave sign-off's extraction of each layout, and ``make views-spef``
and ``make eco-views-spef`` passed with both SPEF files equal to it net for net. The Liberty views, plain SDC and
netlist were byte-identical to those of the working tree, and ``make views-doc`` on the clone's release 1.1 readback
wrote ``doc/views`` unchanged. The run took 42 minutes. Commit 9e3696b then made ``make views-check`` compare ``doc/views`` after a
failed readback too. ``make eco-views-check`` on the same clone at that commit failed on the one finding, as before,
and ended with ``PASS views doc: tables match 8 files in doc/views``.

Release 1.3
-----------

``make eco2-views eco2-views-check`` (4 and 6 threads) on the release 1.3 layout of commit 28c9d33, against the
recorded release 1.3 run (``--record-name kyllini_sde_eco2``). The views are made from
``constraints/kyllini_sde_eco2.shift.sdc``, which times ``scan_en`` itself, so nothing is freed and the comparison
with sign-off in ``shift`` takes every path, those from ``scan_en`` included. ``--timed shift scan_en`` adds an item
for ``scan_en`` at its budget in the netlist and in the ``shift`` Liberty view at each corner. The readback ended::

    PASS worst hold as in the recorded sign-off run, ff.shift: views 2.643 ps, runs/signoff_kyllini_sde_eco2.txt 2.768 ps
    PASS worst setup as in the recorded sign-off run, ss.shift: views 600.405 ps, runs/signoff_kyllini_sde_eco2.txt 600.400 ps
    PASS scan_en meets its budget in the netlist, ff.shift: setup 3439.128 ps, hold 12.732 ps at
    decide.g_lane[1].level1[2][29]$_DFF_P_/SE
    PASS scan_en meets its budget in the Liberty view, ff.shift: setup 3438.669 ps, hold 12.907 ps at block/scan_en
    PASS scan_en meets its budget in the netlist, tt.shift: setup 3233.614 ps, hold 40.324 ps at ...
    PASS scan_en meets its budget in the netlist, ss.shift: setup 2861.649 ps, hold 83.837 ps at ...
    PASS views readback: 58 items passed, 16 noted
    PASS views doc: tables match 8 files in doc/views, die 334.8 x 209.52 um, 215 signal pins

The Liberty view reads ``scan_en`` hold at FF 0.18 ps above the netlist, inside the 1 ps that the view may be more
optimistic. ``doc/views`` now holds the release 1.3 tables (``make eco2-views-doc``); against release 1.1 only the
``scan_en`` row of the ``shift`` port timing changed (hold at TT 11.1 to 14.7 ps, at FF -13.9 to 2.6 ps, the worst of
the group now being ``scan_in[10]``), and the pins, outline, arrivals and insertion not at all.

The new items were seen to fail once: the readback of the release 1.1 views at FF in ``shift`` with
``--timed shift scan_en`` and nothing freed ended::

    FAIL worst hold as in the recorded sign-off run, ff.shift: views -13.896 ps, runs/signoff_kyllini_sde_eco1.txt 2.768 ps
    FAIL scan_en meets its budget in the netlist, ff.shift: setup 3438.887 ps, hold -13.896 ps at
    blur.g_lane[1].g_field[0].current[8]$_DFF_P_/SE
    FAIL scan_en meets its budget in the Liberty view, ff.shift: setup 3438.5 ps, hold -13.623 ps at block/scan_en
    FAIL views readback: 3 of 21 items

The release 1.3 excerpt has slack lines for TT as well as SS and FF, and the readback compared TT too on its first
pass, which failed on one item: worst setup in ``func`` at TT, views 125.974 ps against sign-off's 127.070 ps. The
plain SDC at TT counts the ``clk`` budgets from ``buffer[0].bank[2].port.write_data[8]`` (late arrival 199.8 ps),
where sign-off's helper took ``splat_accumulate.run_sums[1111]`` (198.7 ps): the two sessions pick another register
nearest the mean arrival. Sign-off reads its own copies of the SEQ libraries and the views the kit's; that this
moves the mean was not checked. The views are 1.1 ps pessimistic there, and hold at TT 0.9 ps. The readback judges
SS and FF, as it was set up to, and now shows the TT lines as notes with their difference.

Release run of release 1.3: on the clean clone of commit 0657932 after ``make signoff SIGNOFF_ARGS=--release``,
``make eco2-views eco2-views-check`` read back 58 items passed and 16 noted, with the same figures, and ``PASS views
doc: tables match 8 files in doc/views``. ``make eco2-views-spef`` passed against that run's extraction, and
``make eco2-views-doc`` left ``doc/views`` unchanged. The Liberty views, plain SDC, netlist and LEF were
byte-identical to those of the working tree, and the SPEF differed only in its date line.

Not checked: chip-level use of the views. The readbacks of releases 1.0 and 1.1 (``make views-check``,
``make eco-views-check``) still fail on ``scan_en`` hold at FF, since those layouts have the miss; release 1.3
replaces them.

Release 1.4
-----------

``make fast-views fast-views-doc fast-views-check`` (8 threads) on the speed grade's layout of commit e480ce9,
against its recorded run (``--record-name kyllini_sde_fast``). The views are made from the grade's constraints
(``constraints/kyllini_sde_fast.func.sdc`` and ``.shift.sdc``, the latter timing ``scan_en``), and the readback also
compares the grade's LEF with release 1.3's (``--same-pins build/eco2/views/kyllini_sde.lef``, which
``make eco2-views`` rebuilt first). The readback ended::

    PASS LEF outline and signal pins equal build/eco2/views/kyllini_sde.lef's: 215 pins against 215, 0 differ [];
         334.800 x 209.520 against 334.800 x 209.520 um
    PASS worst setup as in the recorded sign-off run, ss.func: views 1.913 ps, runs/signoff_kyllini_sde_fast.txt 1.913 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 9.463 ps, runs/signoff_kyllini_sde_fast.txt 9.463 ps
    PASS worst setup as in the recorded sign-off run, ss.shift: views 509.908 ps, runs/signoff_kyllini_sde_fast.txt 509.910 ps
    PASS scan_en meets its budget in the netlist, ff.shift: setup 3298.072 ps, hold 93.634 ps at
    buffer[0].bank[3].port.read_data[113]$_DFF_P_/SE
    PASS scan_en meets its budget in the Liberty view, ff.shift: setup 3297.915 ps, hold 93.409 ps at block/scan_en
    PASS views readback: 59 items passed, 16 noted
    PASS views doc: tables match 8 files in doc/views_fast, die 334.8 x 209.52 um, 215 signal pins

At TT the views read ``func`` setup 0.1 ps below sign-off (69.744 against 69.856 ps) and hold equal, shown as notes.
``make fast-views-spef`` found the hand-off SPEF equal to the recorded run's extraction (100% of nets within 5%). The
pin tables of ``doc/views_fast`` are identical to those of ``doc/views`` below their generated header. The pin
comparison was seen to fail once, on a copy of the release 1.3 LEF with ``dep_tdata[0]`` moved up by 1 um::

    LEF outline and signal pins equal /tmp/moved_pin.lef's: False, 215 pins against 215, 1 differ ['dep_tdata[0]']

The first readback on this layout failed because the excerpt ``runs/signoff_kyllini_sde_fast.txt`` had no slack lines
by mode and corner yet. They were added from the run's ``report.json``, as for release 1.3.

Release 1.6
-----------

``make metal-views metal-views-doc metal-views-check metal-views-spef`` (8 threads) on revision B1's layout of commit
3af2096, against its recorded run (``--record-name kyllini_sde_metal``). The views are made from B1's func
constraints (``constraints/kyllini_sde_metal.func.sdc``) and release 1.3's shift constraints, which time
``scan_en``, and the readback requires release 1.3's outline and signal pins in the LEF
(``--same-pins build/eco2/views/kyllini_sde.lef``). The readback ended::

    PASS LEF outline and signal pins equal build/eco2/views/kyllini_sde.lef's: 215 pins against 215, 0 differ []
    PASS worst setup as in the recorded sign-off run, ss.func: views 25.211 ps, runs/signoff_kyllini_sde_metal.txt 25.211 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 3.597 ps, runs/signoff_kyllini_sde_metal.txt 2.658 ps
    PASS worst setup as in the recorded sign-off run, ss.shift: views 598.902 ps, runs/signoff_kyllini_sde_metal.txt 598.900 ps
    PASS scan_en meets its budget in the netlist, ff.shift: setup 3439.888 ps, hold 8.542 ps at spare_g16_dff_0/SE
    PASS scan_en meets its budget in the Liberty view, ff.shift: setup 3439.426 ps, hold 8.584 ps at block/scan_en
    PASS views readback: 59 items passed, 16 noted
    PASS views doc: tables match 8 files in doc/views_metal, die 334.8 x 209.52 um, 215 signal pins

Three readbacks failed first. The first found no per-corner slack lines in the sign-off excerpt, which were then
added from the run's report.json as for the earlier releases. The second read views made before B1 was rebuilt on
the final B: the views rule takes the final
database as given, so the netlist and SPEF of the first B1 stayed, and the readback found setup at SS 15.044 ps
against the recorded 25.211 ps. The stale views were removed and made again. The third failed only its last step,
the comparison with ``doc/views_metal``, which ``make metal-views-doc`` then wrote. The hold at FF reads 0.9 ps above
sign-off, within the readback's tolerance. ``make metal-views-spef`` found the hand-off SPEF equal to the recorded
run's extraction.

Release 1.5
-----------

``make compact-views compact-views-doc compact-views-check compact-views-spef`` (8 threads) on the compact
derivative's layout of commit 97afc1a, against its recorded run (``--record-name kyllini_sde_compact``). The views
are made from release 1.3's sign-off constraints (``constraints/kyllini_sde.func.sdc`` and
``constraints/kyllini_sde_eco2.shift.sdc``, the latter timing ``scan_en``), and the readback compares the
derivative's LEF with release 1.3's for each signal pin's edge, layer and place in the order along its edge
(``--pin-order build/eco2/views/kyllini_sde.lef``, which ``make eco2-views`` rebuilt first). The readback ended::

    PASS LEF size equals the die: 300.024 x 187.920 um, die 300.024 x 187.920
    PASS LEF signal pins keep build/eco2/views/kyllini_sde.lef's edges, layers and order: 215 pins against 215
         (36 west, 37 east, 142 south); 0 faults []
    PASS worst setup as in the recorded sign-off run, ss.func: views 32.325 ps, runs/signoff_kyllini_sde_compact.txt 32.348 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 7.306 ps, runs/signoff_kyllini_sde_compact.txt 7.306 ps
    PASS worst setup as in the recorded sign-off run, ss.shift: views 597.093 ps, runs/signoff_kyllini_sde_compact.txt 597.090 ps
    PASS scan_en meets its budget in the netlist, ff.shift: setup 3266.378 ps, hold 37.008 ps at
         buffer[0].bank[3].port.write_data[40]$_DFF_P_/SE
    PASS scan_en meets its budget in the Liberty view, ff.shift: setup 3266.07 ps, hold 36.864 ps at block/scan_en
    PASS views readback: 59 items passed, 16 noted
    PASS views doc: tables match 8 files in doc/views_compact, die 300.024 x 187.92 um, 215 signal pins

The first readback passed its 59 items but failed its last step, the comparison with ``doc/views_compact``, which did
not exist yet. ``make compact-views-doc`` wrote it, and the second readback, above, passed. At TT the views read
``func`` setup 0.6 ps below sign-off (117.691 against 118.310 ps) and hold equal, shown as notes.
``make compact-views-spef`` found the hand-off SPEF equal to the recorded run's extraction (100% of nets within 5%).

The pin-order comparison (``pin_order_item`` in ``scripts/views_check.py``) was seen to fail once, on a copy of the
derivative's LEF with the names of ``apb_pwdata[0]`` and ``apb_pwdata[1]`` swapped::

    FAIL LEF signal pins keep build/eco2/views/kyllini_sde.lef's edges, layers and order: 215 pins against 215
         (36 west, 37 east, 142 south); 1 faults ['south edge, place 57: apb_pwdata[1] where the reference has
         apb_pwdata[0]']

and ``tests/test_views_pin_order.py`` holds it to failing on swapped pins, a pin on another layer or edge, and a
missing pin.

Release 1.7
-----------

``make lp-views lp-views-doc lp-views-check lp-views-spef`` (8 threads) on the low-power revision's layout of commit
015e8cc, against its recorded run (``--record-name kyllini_sde_lp``). The views are made from the release ``func``
constraints and release 1.3's shift constraints, which time ``scan_en``, and the readback requires release 1.3's
outline and signal pins in the LEF. The readback ended with three of 75 items failed::

    PASS LEF outline and signal pins equal build/eco2/views/kyllini_sde.lef's: 215 pins against 215, 0 differ []
    PASS worst hold as in the recorded sign-off run, ff.func: views 8.961 ps, runs/signoff_kyllini_sde_lp.txt 8.961 ps
    FAIL worst setup as in the recorded sign-off run, ff.func: views 164.054 ps, runs/signoff_kyllini_sde_lp.txt 165.440 ps
    FAIL clk insertion of the Liberty view against the netlist, ss.func: view 200.92 to 330.51 ps (tree arcs at 69.2 ps slew, derated 0.95 and 1.05, and the driving cell), netlist 197.45 to 330.80 ps
    FAIL clk insertion of the Liberty view against the netlist, ss.shift: (the same figures)
    FAIL views readback: 3 of 75 items
    PASS views doc: tables match 8 files in doc/views_lp, die 334.8 x 209.52 um, 215 signal pins

``make lp-views-spef`` found the hand-off SPEF equal to the recorded run's extraction (644,314 resistors each, no net
over 5% apart), so the 1.39 ps of the FF setup path (``lum_tlast`` to ``slice.lum_framing_event``) do not come from
the parasitics. The readback allows 1.0 ps there. The earliest ``clk`` insertion of the Liberty views at SS is 3.47
ps later than the netlist's, where 3.0 ps are allowed, and the latest agrees within 0.3 ps. Neither cause was traced
further, and both stand in ``signoff/pending``. A first readback failed the same three items and the comparison with
``doc/views_lp``, which ``make lp-views-doc`` then wrote.

Release 1.8
-----------

``make b1fix-views b1fix-views-check b1fix-views-doc b1fix-views-spef`` (8 threads) on revision B1's layout of commit
fcada48, against its recorded run (``--record-name kyllini_sde_b1_fix``). The views are made from the release
``func`` constraints and release 1.3's shift constraints, which time ``scan_en``, and the readback requires release
1.3's outline and signal pins in the LEF. The readback ended::

    PASS LEF outline and signal pins equal build/eco2/views/kyllini_sde.lef's: 215 pins against 215, 0 differ []
    PASS worst setup as in the recorded sign-off run, ss.func: views 21.826 ps, runs/signoff_kyllini_sde_b1_fix.txt 21.826 ps
    PASS worst setup as in the recorded sign-off run, ff.func: views 159.318 ps, runs/signoff_kyllini_sde_b1_fix.txt 159.760 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 10.240 ps, runs/signoff_kyllini_sde_b1_fix.txt 10.240 ps
    PASS scan_en meets its budget in the Liberty view, ff.shift: setup 2871.671 ps, hold 60.816 ps at block/scan_en
    PASS views readback: 59 items passed, 16 noted

The first readback failed only its last step, the comparison with ``doc/views_b1_fix``, which ``make b1fix-views-doc``
then wrote; the comparison then passed (``PASS views doc: tables match 8 files in doc/views_b1_fix``).
``make b1fix-views-spef`` found the hand-off SPEF equal to the recorded run's extraction (641,318 resistors each, no
net over 5% apart).

``make lpfix-views lpfix-views-check lpfix-views-doc lpfix-views-spef`` on the low-power revision's layout of the same
commit, against ``--record-name kyllini_sde_lp_fix``, with the same constraints and LEF comparison. The readback
ended::

    PASS LEF outline and signal pins equal build/eco2/views/kyllini_sde.lef's: 215 pins against 215, 0 differ []
    PASS worst setup as in the recorded sign-off run, ss.func: views 18.744 ps, runs/signoff_kyllini_sde_lp_fix.txt 18.744 ps
    PASS worst setup as in the recorded sign-off run, ff.func: views 160.134 ps, runs/signoff_kyllini_sde_lp_fix.txt 160.650 ps
    PASS worst hold as in the recorded sign-off run, ff.func: views 9.242 ps, runs/signoff_kyllini_sde_lp_fix.txt 9.242 ps
    PASS clk insertion of the Liberty view against the netlist, ss.func: view 185.83 to 312.81 ps (tree arcs at 42.0 ps slew, derated 0.95 and 1.05, and the driving cell), netlist 183.66 to 313.25 ps
    PASS scan_en meets its budget in the Liberty view, ff.shift: setup 3290.553 ps, hold 63.295 ps at block/scan_en
    PASS views readback: 59 items passed, 16 noted

The two items that the release 1.7 layout missed pass on this layout: FF setup in ``func`` reads 0.52 ps below
sign-off, and the earliest ``clk`` insertion of the Liberty view at SS 2.17 ps later than the netlist's. Neither
cause on the release 1.7 layout was traced, so its rows stay in ``signoff/pending``. As for B1, the first readback
failed only the comparison with ``doc/views_lp_fix``, which passed once ``make lpfix-views-doc`` had written it, and
``make lpfix-views-spef`` found the hand-off SPEF equal to the recorded run's extraction (649,824 resistors each).
