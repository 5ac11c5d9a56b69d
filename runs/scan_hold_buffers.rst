Scan chains stitched by clock gate
==================================

The 17,767 scan flops of ``clk`` form chains 0 to 14 and the 92 flops of ``pclk`` chain 15. The stitcher runs after
global placement. It cuts each domain into strips of equal count from west to east, and each strip becomes one chain,
walked north along its western half and back south along its eastern half. On the signed-off layout (f2583f0) that
order left 7,294 hold buffers, 4,722 of them on scan paths, and one scan link in five carried at least one. The SI
hold time (5 to 9 ps at FF) and the few microns of wire are alike on every link, so neither explains which links need
a buffer.

Cause
-----

Of the 17,859 flops, 11,950 sit behind one of 39 clock gates and 5,817 of ``clk`` on the ungated tree. A gate hangs
on a mid-level buffer of the tree, and its own subtree of two or three levels follows, so a gated flop and its
ungated neighbour are clocked from different branches. The old order did not look at the gates, and 6,905 of the
17,843 flop-to-flop links joined two gates or a gate and the ungated tree. Each inserted hold buffer was traced
back to its scan link, and the leaf nets and gates of the two flops were compared. Slack is from the CTS database
of the old order with its hold buffers taken out, in ``shift`` at FF with placement parasitics, and the last column
counts the hold-buffered links of the final layout.

==================================  ======  ==============  ===============  ====================
Link                                Links   Slack < 0 ps    Slack < 10 ps    Hold-buffered, final
==================================  ======  ==============  ===============  ====================
same leaf net                       7,786   0               4                6
one gate (or ungated), two leaves   3,152   0               18               75
gated to ungated                    3,239   57              1,006            1,826
two gates                           3,666   184             1,125            1,860
scan-in port to first flop          16      16              16               16
==================================  ======  ==============  ===============  ====================

Links between gates make up 39% of the links and 97% of the hold-buffered ones (3,686 of 3,783 links, and 4,602
of the 4,724 hold buffers met on the way back from the SI pins). With the repair's 10 ps margin a third of them need
a buffer at the clock tree stage and more than half after global route. A typical case has an ungated launch and a
gated capture, 39 ps later::

    0.4  131.5 ^ splat_merge.read_record[123]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   36.5  168.0 v splat_merge.read_record[123]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   13.6  121.3 ^ buffer[0].bank[0].port.read_data_gate.icg/GCLK (ICGx8DC_ASAP7_75t_SL)
    1.8  170.5 ^ buffer[0].bank[0].port.read_data[109]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    8.0  178.5   clock uncertainty
   -7.6  170.9   clock reconvergence pessimism
    7.2  178.1   library hold time
         -10.1   slack (VIOLATED)

Fix
---

``flow/scripts/scan_stitch.tcl`` keeps the strips but stitches each strip one clock gate at a time. The flops of a
strip are grouped by the nearest gate above their clock pin (or the clock port where there is none), each group is
walked as before, and the groups follow in order of their mean x. The stitch log now counts the links between gates::

   scan: 17859 flops on 16 chains, 4 kept off chain ends, 108 links between clock gates

Chain lengths stay at 1,184 and 1,185 (92 on ``pclk``). The scan links add up to 60.9 mm between flop centres
against 61.9 mm before, and the longest grows from 127 to 189 um, where a strip moves on to the next gate. Both
layouts below come from ``make NUM_CORES=4 pnr-final pnr-timing``. The old order was rebuilt from 3ed2d46 in its own
folder and matches the signed-off layout exactly.

======================================  ====================  ====================
Figure                                  Old order (3ed2d46)   By gate (5c58d94)
======================================  ====================  ====================
links between clock gates               6,905                 108
hold buffers after the clock tree       3,805                 1,464
hold buffers, final                     7,294                 2,173
  on scan paths                         4,722                 256
  on other data paths                   2,538                 1,877
  at macro inputs                       34                    40
hold buffer area                        589.2 um2             176.6 um2
design area (cells and macros)          36,694 um2            36,336 um2
global route, edges over capacity       41                    6
TT leakage (``make check-leakage``)     1.3315 mW             1.3415 mW
  standard cells                        0.0425 mW             0.0525 mW
setup, ``func`` at SS                   +28.97 ps             +20.64 ps
hold, ``func`` and ``shift`` at FF      +11.16 ps             +8.64 ps
setup, ``shift`` at SS                  +621.90 ps            +626.37 ps
route violations, detail and eco        0, 0                  0, 0
======================================  ====================  ====================

Timing is from the flow's final reports (``build/pnr/reports``), and leakage rests on the typical-only SRAM views
(estimate). ``make check-scan CHECK_THREADS=4 SCAN_DB=build/pnr/final.odb`` and ``make placed-check`` pass on the new
layout::

   PASS scan shift: 16 chains, 17859 of 17859 scan flops, lengths 92 to 1185, inversion parity as traced
   utilization 52.0%, M7 bands 32.7% of the core width, 17859 of 17859 scan flops on chains, 16375 M7 shapes

Run-to-run spread
-----------------

Setup, leakage and the data-path hold buffers move from run to run by more than the change above, so each order
was also run with small changes to the walk: the old order mirrored, with the odd flop of a strip in the other half,
and both, and the new order with the gates in descending x, in name order, in order of mean y, and with the odd flop
in the other half. Every run used 4 threads.

==============================  ======================  ======================
Figure, final layout            Old order, 4 runs       By gate, 5 runs
==============================  ======================  ======================
hold buffers on scan paths      4,436 to 5,272          194 to 257
hold buffers on data paths      1,505 to 2,538          1,877 to 3,821
hold buffers in all             6,132 to 7,400          2,173 to 4,080
hold buffer area                495 to 604 um2          177 to 352 um2
design area                     36,601 to 36,694 um2    36,336 to 36,587 um2
TT leakage                      1.3310 to 1.3425 mW     1.3294 to 1.3415 mW
setup, ``func`` at SS           +16.4 to +29.0 ps       +10.4 to +30.8 ps
hold at FF                      +9.8 to +11.2 ps        +6.7 to +10.8 ps
==============================  ======================  ======================

Leakage, setup and hold overlap between the orders. The worst setup path is a guide port path into ``slice`` in
seven runs and a ``decide`` lane path in the other two, one of each order. Four of the five runs by gate have more
data-path hold buffers than any run of the old order. To test whether the order itself causes that, the old order's
CTS database was restitched by gate with its tree and cells unchanged, and hold was repaired again. Scan hold buffers fell from 2,257 to 59 and data-path ones went from 1,511 to 1,528, so the order has
no direct effect on them, and the difference between the full runs was not traced further.

Release layout
--------------

The stitching by gate went into the layout of commit 34ff00c, together with the 1.6 to 1 die, the new freeze and
leakage recovery after the eco, built at 8 threads. Its stitch log counts 103 links between clock gates, and the
whole sign-off run on it passed (``signoff_kyllini_sde.txt``).

======================================  ========================  ========================
Figure, final layout                    edc2d8c (old order)       34ff00c (by gate)
======================================  ========================  ========================
hold buffers, final                     7,284                     2,186
  on scan paths                         5,092                     179
  on other data paths                   2,148                     1,970
  at macro inputs                       44                        37
placed cells                            64,098                    59,046
setup, ``func`` at SS, sign-off         +44.2 ps                  +31.6 ps
hold at FF, sign-off                    +5.5 ps                   +2.6 ps
TT leakage, cells (estimate)            0.0362 mW                 0.0353 mW
======================================  ========================  ========================

The layout of 34ff00c also recovers leakage after the eco, so its leakage and slack do not isolate the stitching.

Not checked
-----------

The scan shift check simulates without delays, so shift hold rests on the flow's reports and on sign-off, which time
hold at FF and SS. On the layout of 5c58d94, 229 scan links still carried hold buffers: 135 join two leaves of the
ungated tree, 46 two leaves of one gate, 17 one leaf, 21 are among the 108 gate crossings and 10 start at a scan-in
port. Ordering by leaf after the clock tree is built was not tried.
