Views readback
==============

``make views`` and ``make views-check`` on the layout of commit f2583f0 (die 335.016 x 213.84 um), 3 threads. The
check reads the LEF and GDS in KLayout and the netlist, SPEF, Liberty and SDC views in OpenSTA 3.1.0, one fresh
session for each mode and corner, and compares them with each other and with the flow's timing reports
(``build/pnr/reports``, rebuilt on the same extraction) and ``runs/timing_*.txt``. It ended with 35 items passed and
6 noted, in 7.4 minutes.

The hand-off SDC had been a copy of the constraints, which source the sign-off helper for ``at_mean_arrival``. It is
now written by ``scripts/plain_sdc.py`` for each mode and corner, with each port delay a number: the budget plus or
minus the late (``-max``) or early (``-min``) arrival at the reference register. The first version measured that
arrival in the layout tool, whose timer picked other reference registers than OpenSTA's, and the plain SDC then
timed the ports up to 0.35 ps apart from its source in ``func`` and 3.7 ps apart in ``shift``. The arrivals are now
measured by OpenSTA on the netlist and SPEF views, and the two agree to 0.001 ps. Given a source with a helper call
that is not ``at_mean_arrival`` (``tests/cases/plain_sdc_unknown_helper.sdc``), the generator stops and writes
nothing::

    FAIL plain SDC tests/cases/plain_sdc_unknown_helper.sdc: line 13: 'mean_clock_arrival' is no SDC object query,
    and plain SDC cannot carry it

The Liberty views written from the plain SDC are identical to those written before from the copied SDC, since the
model sets its own delays at the ports. One SPEF serves every corner: ``rcx_patterns.rules`` holds one RC model, and
sign-off's extraction of this layout was one file for SS, TT and FF as well. ``extract.tcl`` now stops on rules of
more than one model.

.. list-table::
   :header-rows: 1

   * - Compared
     - Corner, mode
     - Reference
     - Views
     - Result
   * - LEF size, GDS extent
     - all
     - DEF die 335.016 x 213.84 um
     - 335.016 x 213.84 um, both at the origin
     - agree
   * - LEF pins, GDS labels
     - all
     - 215 netlist ports
     - 215 pins on the die edge, 215 labels on their LEF pin; VDD and VSS on 32 M9 straps
     - agree
   * - unannotated drivers
     - all
     - none with a load
     - 437 drivers without a load (unused half-adder and SRAM outputs), 0 with one
     - agree
   * - plain SDC against its source
     - SS, TT, FF, func and shift
     - source SDC with the helper
     - every port's setup and hold slack within 0.001 ps
     - agree
   * - worst setup
     - SS func
     - 28.97 ps (``func_slow.rpt``, ``timing_func_slow.txt``)
     - 29.126 ps
     - agree within 0.16 ps (timer versions)
   * - worst hold
     - FF func
     - 11.16 ps (``func_fast.rpt``, ``timing_func_fast.txt``)
     - 11.157 ps
     - agree
   * - ``clk`` insertion
     - SS func, FF func
     - 162.46 to 272.82 ps, 93.40 to 174.11 ps
     - 162.39 to 272.84 ps, 93.42 to 174.05 ps
     - agree within 0.1 ps
   * - ``pclk`` insertion
     - SS func, FF func
     - 69.38 to 86.43 ps, 44.52 to 56.01 ps
     - 69.42 to 86.44 ps, 44.50 to 55.98 ps
     - agree
   * - ``clk`` insertion and worst hold
     - SS shift, FF shift
     - 272.82 ps max, hold 11.16 ps (``shift_*.rpt``)
     - 264.99 ps max, hold 12.735 ps
     - differ, noted (below)
   * - Liberty clock tree arcs with 5% derates
     - SS, TT, FF
     - netlist ``clk`` 162.4 to 272.8 ps at SS
     - 165.1 to 273.1 ps at SS; within 2.8 ps at every corner for both clocks
     - agree
   * - Liberty port slack with 5% derates
     - SS, TT, FF func
     - netlist port slack
     - never more than 0.18 ps more optimistic; up to 15.0 ps more pessimistic (``pix_tdata[29]`` hold at SS)
     - agree, the view is conservative

The Liberty views' clock-to-output and clock tree arcs are the block's delays without the SDC's derates. Without
derates in the chip's session the view's output slack came out 20 to 24 ps higher than the netlist's at SS, for
setup and hold alike. With the chip's 5% applied to the view, as ``doc/integration.rst`` asks, outputs agree within
0.8 ps. Input setup and hold arcs are pessimistic by up to 15 ps on a few pins. The worst of each port group is
within 1 ps, except the pixel inputs' setup and hold (up to 1.0 ps), the guide inputs' hold (6.7 ps at SS, 2.2 ps at
TT) and the APB inputs' setup (up to 11.6 ps, at 4.4 ns of slack). ``rst_n`` and ``presetn`` have no arcs in the
view, because the model leaves out their ``set_max_delay`` bounds (``-to`` and ``-through`` exceptions are dropped).

In ``shift`` the flow's timer and OpenSTA differ: OpenSTA finds the longest ``clk`` insertion 7.8 ps shorter at SS
and 8.7 ps at FF, the mean arrival 2.4 ps earlier at SS, and the worst hold 1.6 ps better at FF, while ``func`` agrees.
The cause was not found. Sign-off times with OpenSTA, so the plain ``shift`` SDC follows OpenSTA, and the check
records these rows without judging them.

Not checked: the GDS against the sign-off DRC and LVS (sign-off's own checks), chip-level use of the views, and the
views of the new layout, which must be built and read back again (``doc/integration.rst``, "Rebuilding the views").
The SPEF is the flow's extraction. Sign-off's extraction of the same layout, read once for comparison, has 6% less
total capacitance on the same 68,375 nets, with a median difference of 13% per net; the worst setup slack of the two
differs by 1.6 ps (28.97 against 30.58 ps).
