Blur sample register, depth FIFO and routed repair
=================================================

The third whole sign-off run, on the layout of commit 8d6690e, missed setup in ``func`` at SS by 3.4 ps on four blur
result registers fed over the crossbar (``timing_blur_crossbar.rst``). Three changes closed it.

Cause
-----

The crossbar paths left a read-data register of a bank port in the pin channel, crossed the bank on M5 and M6, and
passed the buffer select, the lane's bank select and the 16-bit add of the filter in one cycle. With those paths
gone, the next ones came from ``dep_tready``: the output ready of the depth FIFO gated the write enable of all 280
entry bits, and 42 endpoints stood within 15 ps of zero (+0.6 ps at SS in a sign-off run with only the timing
checks).

On the routed layout of both RTL changes, the flow's final report still read -12.0 ps. The eco stage ran one repair
round, which stopped on the guide start and tag inputs (``lum_tuser``, ``lum_tvalid``). The flow's SDC holds those
inputs 60 ps under their budget, so that placement leaves them margin, and the eco round found them out of reach and
resized 3 cells::

    before the eco:  worst slack max -12.5
    after the eco:   worst slack max -12.5

Fixes
-----

- ``rtl/blur.sv`` (commit 3eb6a99): the sample is registered in the engine after the crossbar, and the result is
  held one more cycle for the write, so the read-to-write lag stays odd at 7. A lag of 6 stops the ``iterations``
  bench run on the bank-port assertion, which shows that the lag is checked.
- ``rtl/depth_fifo.sv`` (commit b02c518): every input beat is written to the entries, and ``dep_tready`` enables only
  the output register, which takes the oldest entry or the bypassed beat. The 11 bench runs pass unchanged, and
  ``gaps`` drives backpressure at the depth port.
- ``flow/scripts/eco.tcl`` and ``flow/config.mk`` (commit f2583f0): the eco times the guide inputs at their budget of
  460 ps, as sign-off does, and runs the router's routed repair (up to three rounds and more while each gains) with
  a 30 ps setup aim and a 3 ps hold aim, then fails on any wiring fault. The aim covers the difference of about
  10 ps between the flow's extraction and sign-off's on the crossbar paths.

The eco stage was judged at three setup aims on the same routed database (flow extraction, eco stage's own
report, SS):

.. list-table::
   :header-rows: 1

   * - Setup aim
     - WNS after the eco
   * - 5 ps
     - +5.7 ps
   * - 15 ps
     - +17.0 ps
   * - 30 ps (kept)
     - +22.5 ps

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup at SS, flow
     - Setup at SS, sign-off
     - Hold at FF, sign-off
     - Cells (synthesized)
   * - commit 8d6690e (third whole run)
     - -13.4 ps
     - -3.4 ps
     - +3.6 ps
     - 50,410
   * - lag 7 and the new FIFO, one eco round
     - -12.0 ps
     - not run
     - not run
     - 51,272
   * - commit f2583f0, routed repair (fourth whole run)
     - +29.0 ps
     - +30.6 ps
     - +9.8 ps
     - 51,272

The flow's final report of the kept layout (``timing_func_slow.txt``)::

    worst slack max 28.97
    tns max 0.00
      slice.lum_tready$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1029.65 1000.69   28.97 (MET)

The eco stage's DRC report is empty and the wiring check finds no fault. The fourth whole run failed only because
``signoff/pending`` still held the setup row, which nothing failed under any more. The row was removed and the
fifth and sixth runs (``signoff_kyllini_sde.txt``) read the same layout again and passed.

Extraction difference
---------------------

The eco's aim of 30 ps was set from the crossbar paths, on which sign-off read about 10 ps better than the flow's
extraction. On the kept layout the worst paths end in the slice, and the two agree more closely there: the flow reads
+29.7 ps at ``slice.stale_release`` and +29.0 ps at ``slice.lum_tready``, and sign-off reads +30.6 ps at
``slice.stale_release`` (from ``lum_tuser[3]``) as its worst endpoint. The startpoints of the flow's and sign-off's
worst paths to that register were not compared one by one.
