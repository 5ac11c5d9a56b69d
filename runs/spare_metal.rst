Release 1.6: spare cells (revision B) and a metal-only ECO (revision B1)
========================================================================

Revision B, ``kyllini_sde_spare``, adds 45 groups of spare cells to the routed release 1.3 layout without moving or
changing any of its cells (``tools/spare.mk``, ``flow/scripts/spare_insert.tcl``). Revision B1,
``kyllini_sde_metal``, then adds STATUS bit 3 (DEPTH_STALL) and INFO bits 11:8 (REVISION = 1) by rewiring 30 of those
spares, with every cell of B, fill included, in its place (``tools/metal.mk``, ``flow/scripts/metal_eco.tcl``). The
plan is :doc:`../doc/plan`, section "Spare cells and metal-only ECOs". Sign-off figures come from the recorded
whole runs ``signoff_kyllini_sde_spare.txt`` and ``signoff_kyllini_sde_metal.txt``. Power, IR drop and paths that
touch the SRAM macros rest on their typical-only views and are estimates.

First build of revision B
-------------------------

The first build (commit 7d1d046) had 730 cells in the mix of the reviewed plan and passed every sign-off check. Two
things in it were not good enough.

Setup at SS fell from +31.6 ps (release 1.3) to +15.0 ps, on ``slice.pick_weight[3]`` to
``slice.output_fifo.out_data[4]``. The launch register sits on ``clknet_leaf_212_clk``, which the successor search
had given to three groups (``spare_g30``, ``g31`` and ``g44``): six spare clock pins and 107 um of stubs, the longest
68.8 um from the south band. The leaf's sinks were clocked later, and the path launched from it lost 16.6 ps.

The first mapping of B1 took every NOR2, AOI21 and OAI21 of the two groups beside the APB registers. On B1 the spare
report then failed: ``apb_registers.prdata[22]`` stood 63.3 to 64.4 um from the nearest unused NOR2, AOI21 and OAI21,
over the plan's 52 um, so a second change at the registers would have had to reach into the next groups.

Fix: a clock leaf takes one spare pair at most, and the two groups beside the APB registers carry 4 NOR2, 2 AOI21 and
2 OAI21 (commit c6acf09, 738 cells). The rebuilt B is the one signed off.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells added
     - Setup SS
     - Hold FF
     - Longest clock stub
     - Spare report on B1
   * - first (7d1d046)
     - 730
     - +15.0 ps
     - +3.0 ps
     - 68.8 um, three pairs on one leaf
     - fails, 63.3 to 64.4 um near the APB registers
   * - rebuilt (c6acf09)
     - 738
     - +25.2 ps
     - +2.7 ps
     - 69.9 um, one pair a leaf
     - passes, 48.7 um at most

First sign-off run of revision B1
---------------------------------

The first whole run of B1 (layout of the first B) failed three checks, and passed ``equiv``, ``rtl``, ``bench``,
``gatesim``, ``coverage``, ``lvs`` and ``placement``:

::

    FAIL  design       13 of 14 items passed, 188 s
            fail bench/runs: 16 runs (at most 12)
    FAIL  frozen       5 of 17 items passed, 341 s
            fail layer/M2: 63 changes: _017752_ (VIA23 new at 75.033 5.175), ...
    FAIL  slack        39 of 42 items passed, 834 s
            fail setup/func/SS: -0.39469 ns (at least 0), spare_g36_dff_0/QN to spare_g36_pdff_1/D; 1 of 37952 endpoints miss

* The bench had the five new behaviours as five new runs, and the sign-off command takes twelve runs at most. The
  no-backpressure, reset and REVISION checks were folded into the existing runs, and the stall, clear and set-wins
  sequences became one new run, ``+test=depth_stall`` (``eco/metal_tb.patch``).
* The ``[frozen]`` key ``layers`` names layers that must not change, not those that may, so listing M2 to M7 failed
  on every rerouted net. The next run listed M1, V7, M8, V8 and M9 and failed on M1 alone (57 nets): each new V1 via
  at a cell pin puts its lower enclosure on the pin's M1. The changed nets hold 312 V1 vias and no M1 wire, since the
  router's lowest layer is M2. The table now holds V7, M8, V8 and M9, and ``base_layers`` keeps every cell.
* The spare that holds the status crossing's bit 19 (``spare_g36_dff_0``) matched none of the crossing's names in
  the constraints, so its path to the ``pclk`` register was timed as a synchronous path between two asynchronous
  clocks. ``constraints/kyllini_sde_metal.func.sdc`` is the release func SDC with that spare added to the crossing's
  held data, under the same 840 ps bound and hold exclusion as bits 0 to 18. No bound was loosened.

Revision B1's ECO
-----------------

The change list (``eco/metal_change.tsv``) has 26 cells. The mapper put the port register and its three gates in
group 32 of slice, the pending bit, both held bits and their gates in group 36, and STATUS bit 3 and both read data
bits in group 37. The port register's output runs 260 um to tile control, so four spare buffers (groups 26, 21, 15
and 38) carry it, each about 70 um on. 51 nets were routed again, on M2 to M7, with no rule violation and nothing on
the reserved M7 bands. Worst slack through the used spares in ``func`` (``make metal-paths``, the flow's timer, slow
and fast corners, ``metal_eco_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Domain
     - Cells
     - Worst setup
     - Worst hold
   * - ``clk``
     - port register, pending bit, held bit 19 and 4 buffers
     - +105.1 ps (held bit 19 mux)
     - +22.4 ps (port register)
   * - ``pclk``
     - destination bit 19, STATUS bit 3, ``prdata[3]`` and ``prdata[8]`` logic
     - +644.1 ps (the crossing bound of 840 ps)
     - +21.0 ps (STATUS bit 3 clear)

Bench
-----

The B1 bench predicts STATUS bit 3 from ``dep_tvalid`` and ``dep_tready`` at each ``clk`` edge, so every existing run
keeps its STATUS checks and now checks bit 3 too, and expects INFO to read ``CANDIDATES | 0x100``. The new run
``+test=depth_stall`` drives single, short and held stalls, clears, writes that must not clear, and a sweep that
makes sets and clears meet (3 meetings of 32 single stalls and 9 of 40 clears of a held stall in the sign-off run).
``merge`` checks that a run without backpressure never sets the bit, ``core_reset`` and ``apb_reset`` check it across
each reset with first-cycle accesses, and ``registers`` reads REVISION. The command's limit of twelve runs is why the
checks are folded into existing runs. All twelve pass on the RTL and on both netlists. The mutant draw put no mutant
on the new logic (30 of 30 and 19 of 20 control caught, survivor 90 as before), so the new checks were also run
against hand-made faults in scratch copies: bit 3 never set, stuck at 1, clear beating set, REVISION 0, ``dep_tvalid``
ignored and bit 3 not reset by ``presetn`` each fail at least one run. The worst status latency seen was about 121
core cycles, inside the bound of :doc:`../doc/interface`.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Revision B
     - Revision B1
   * - Setup at SS, TT, FF (``func``)
     - +31.6, +127.1, +166.2 ps
     - +25.2, +127.0, +165.9 ps
     - +25.2, +127.0, +165.9 ps
   * - Hold at FF and SS, ``func`` and ``shift``
     - +2.8, +23.5 ps
     - +2.7, +23.3 ps
     - +2.7, +23.3 ps
   * - ``scan_en`` hold at FF (``make spare-scan-en``, ``make metal-scan-en``)
     - +12.7 ps
     - +8.6 ps, at ``spare_g16_dff_0/SE``
     - +8.5 ps, at the same pin
   * - Placed cells
     - 59,062
     - 59,800 (738 spare and tie cells)
     - 59,800 (30 spares in use)
   * - Scan flip-flops, chains
     - 17,833, lengths 92 to 1,183
     - 17,927, lengths 96 to 1,197
     - 17,927, lengths 96 to 1,197
   * - TT leakage of the standard cells (``make checks``)
     - 0.0354 mW
     - 0.0355 mW
     - 0.0355 mW
   * - Power at the workload, TT (estimate)
     - 85.0 mW
     - 85.1 mW
     - 85.1 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.75%, 1.53%
     - 1.75%, 1.53%
     - 1.75%, 1.53%
   * - Skew at the port registers, ``clk`` and ``pclk`` (own check)
     - 9.1, 1.0 ps
     - 9.2, 1.1 ps
     - 7.4, 1.1 ps
   * - Mean ``clk`` arrival at the port registers, SS (sign-off)
     - not recorded
     - 242.1 ps
     - 242.1 ps
   * - ``frozen``
     - against release 1.1
     - 738 cells added, none removed, resized or moved, 366 nets rerouted
     - no cell added, removed, resized or moved, 65 nets rerouted
   * - Largest distance to an unused spare of each kind (spare report)
     - none
     - 34.0 um (AOI21)
     - 48.7 um (buffer)

Every own check passed on both layouts: scan shift through all 16 chains with the spare flip-flops in them, reset,
Vt (SLVT 2.8%, RVT 93.8%), leakage, utilization (52.5%), port skew, M7 bands (32.7%, no shape on a band) and the
spare report, which also failed as it must on a copy of B with one spare input floating
(``make spare-report-fault``).

Not checked
-----------

The bench checks the status bound with 140 core cycles plus a ``pclk`` period, from the worst case measured (about
121 cycles). A stall shortly before ``rst_n`` falls is reported but not judged, since either outcome is allowed.
Sign-off DRC samples 143 of 714 windows, as for every release.
