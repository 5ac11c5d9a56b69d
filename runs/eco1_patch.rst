Release 1.1 ECO on the release 1.0 layout
=========================================

Release 1.1 changes the read of the next result table (``eco/rtl.patch``, :doc:`../doc/plan`, Slice latency). The
change goes into the routed release 1.0 database by the stages of ``tools/eco.mk``: ``7_1_eco_patch``
(``flow/scripts/eco_patch.tcl``), ``7_2_eco_repair`` (``flow/scripts/eco_repair.tcl``) and ``7_3_eco_fill``. Stage
7_1 first writes the start database as DEF and stops unless its SHA-256 equals ``runs/release_1.0_final_def.sha256``.
The patch comes from ``scripts/eco_diff.py``. Every figure below is from the flow's own timer on the extracted layout,
with the guide inputs at their 460 ps budget as sign-off times them, unless it says sign-off.

The start check was tried once on another database, the release 1.0 stage ``6_2_eco``, and stopped the stage::

    Error: eco_patch.tcl, 22 eco: the start database is not the recorded release layout (DEF sha256 9d683acc...,
    recorded 6ca98182...)

Finding the change
------------------

The changed RTL was synthesized with the release 1.0 settings into a flat netlist of 50,943 cells (51,092 for release
1.0). Synthesis restructured logic far from the change: compared by structure, with buffers and drive strengths left
out, 9,302 of the 38,301 register, clock gate and macro inputs had a different cone. Compared by function, on 4,096
random values of the register outputs and inputs, 25 differ: the address, chip enable and clock gate enable registers
of both result table ports, four slice registers of the record fetch (``read_valid[0]``, ``request_pending``,
``request_half``, ``table_addr[0]``) and ``tile_control.slice_pointer_delay[0]``. These are the registers that the
change should reach.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells added, removed
     - WNS after 7_1
     - WNS after 7_2
     - Outcome
   * - cones of the 25 registers rebuilt from the flat netlist, nets reused by function of the 1.0 netlist
     - 32, 39
     - -103.5 ps
     - -103.5 ps
     - The flat netlist computes slice's read enable in the crossbar from the two table selects, so the new logic
       runs from slice to tile control and back (about 250 um). A new XNOR 79 um from ``slice.release_wait`` loaded
       its output with 13 fF (210 ps slew), which slowed ``slice.lum_tready`` by 134 ps. The repair, held to the
       patched cells and nets, gained nothing.
   * - the same from a second synthesis with slice and tile control kept apart (``tools/synth_eco_source.tcl``)
     - 69, 39
     - -310.4 ps
     - not run
     - The rebuilt cones are those of the separate synthesis, whose slice logic shares few nets with the layout's,
       so the patch added 8 gates behind an existing deep path.
   * - change points: an existing net is driven by new logic where that gives the new function at the changed
       registers and changes no other endpoint; functions of the 1.0 netlist; new loads on nets with under 150 ps
       of slack get a buffer beside the driver
     - 22 and 10 buffers, 27
     - +26.1 ps
     - +30.9 ps
     - Sign-off ``equiv`` failed on 23 registers. The repair of release 1.0 had changed which function some named
       nets carry: ``_055252_`` is the release register's complement in the 1.0 netlist, but in the layout its
       inverter takes the already inverted output of ``rebuffer4677`` and now drives only a scan input.
   * - change points on the functions of the layout itself, read from the start DEF
     - 5 and 10 buffers, 5
     - -10.3 ps
     - +12.6 ps
     - ``equiv`` passed. Four of the buffers sat on slice nets whose new loads were beside the driver and only added
       delay (``request_half`` ended 12.6 ps from its limit through ``eco1_isolation_3``).
   * - the same, with a buffer only where the new loads lie 20 um or more from the driver
     - 5 and 4 buffers, 5
     - +7.6 ps
     - +30.8 ps
     - ``equiv`` and the rest passed. ``frozen`` found 13 cells of the start layout moved by one site: the repair's
       legalization had moved them. Stage 7_2 now locks every cell of the start layout around the repair, and the
       rerun moved none.

Result
------

The patch (``build/eco/patch.txt``, from ``make eco-patch``) drives three nets of the layout from new logic:

- ``_022463_``, slice's read enable, from an AO33 that selects the next table's ready flag in the cycle of the release
  (``read_valid[0]``, ``request_pending``, ``table_addr[0]``);
- ``net3658``, the head pointer as the result table crossbar and the return delay line read it, from an XOR of the
  pointer and the release (both ports' address, chip enable and clock gate enable registers,
  ``slice_pointer_delay[0]``);
- ``_055423_``, the next state of ``request_half``, from an inverter and an OA21.

Tile control gains an AO33 for ``next_table_ready``. The patch adds and removes no register, so no scan chain is
stitched again and the clock tree gets no new leaf; ``frozen`` holds the clock tree to release 1.0's. Four of the reused nets have under 150 ps of slack and new loads
20 um or more away, and got a buffer beside their driver. The five gates that drove the replaced nets were swept.
Stage 7_2 added ten buffers on the patched nets. Sign-off's ``frozen`` check of the whole run:

=====================================  ========
Figure                                 ECO
=====================================  ========
``cells_added``                        19
``cells_removed``                      5
``cells_resized``                      0
``cells_moved``                        0
``nets_rerouted``                      64
=====================================  ========

The ports, pins, pin order, outline and clock tree are those of release 1.0, and no placed cell of release 1.0 moved.
The five removed cells are named in ``signoff/kyllini_sde_eco1.removed.toml``.

=================================================  ================  ================
Whole sign-off run (``--record``)                  Release 1.0       Release 1.1
=================================================  ================  ================
setup, func, SS                                    +31.6 ps          +31.6 ps
hold, FF                                           +2.6 ps           +2.8 ps
hold, SS                                           +23.7 ps          +23.5 ps
setup, shift, SS                                   +600.4 ps         +600.4 ps
placed cells                                       59,046            59,060
wire length                                        810.2 mm          810.6 mm
power at the workload (estimate)                   84.955 mW         84.956 mW
IR drop, VDD and VSS (estimate)                    1.75%, 1.53%      1.75%, 1.53%
slice latency, worst over the bench runs           8 (1.0 bench: 5)  7
=================================================  ================  ================

The worst setup path is the same splat path in both. ``make eco-paths`` lists the slack through every added cell in
the flow's timer (conservative by about 7 ps on adder chains, ``tools/README.rst``). The closest is the OA21 of
``request_half``, at +31.3 ps setup, behind the guide port's start bit:

.. code-block:: text

   cell                         master                   setup_ps    hold_ps
   eco1_slice._3718_            AO33x2_ASAP7_75t_R          133.0       91.0
   eco1_slice._6322_            OA21x2_ASAP7_75t_SL          31.3       44.0
   eco1_tile_control._407_      XOR2x2_ASAP7_75t_R          262.8      101.8
   eco1_tile_control._409_      AO33x2_ASAP7_75t_R          133.0      129.1
   rebuffer18437                BUFx6f_ASAP7_75t_SL          36.6      106.9

The release 1.0 bench measured latency only in runs with the sink always ready and printed its figure only in the
workload run, so its worst over all runs was never reported. The release 1.1 bench on the release 1.0 RTL fails the
framing and status runs at 8 cycles; on the release 1.1 RTL every run passes and the worst is 7.

The stages were run at 8 threads only. A second run of ``make eco-synth eco-final`` from the same sources gave
byte-identical netlists and patch, and the release run on a clean clone of commit 1d07789 gave the same patch and a
final DEF byte-identical to the recorded run's.

Testbench of release 1.1
------------------------

The patched bench (``eco/tb.patch``) measures a beat only if ``dep_tready`` was high at every edge since the pipeline
was last empty, since one held beat delays every beat behind it. Every run now measures and prints
``FIGURE slice_latency``. On the release 1.0 RTL the framing run fails with ``depth beat taken 8 cycles after the
first beat of guide tile 2, limit 7 (first beat inside a tile)``, and the status run on its new cut tile. Its known
limits:

- A first beat that waits for its table is held to a bound from the later of the end of the table's pixel tile and
  the depth beat of the interrupted tile's first beat: 1,688 cycles per blur iteration plus 512. The 512 cycles for
  the merge drain, the settings transfer and decide are the bench's margin, since the plan gives no figure for them.
  Observed waits were about 12,497 cycles at 8 iterations (bound 14,016) and 1,596 at 1 iteration (bound 2,200).
- The 8-cycle beat of release 1.0 is caught only where the table is certainly ready: framing guide tile 2 and the
  status run's tile cut after 3,000 beats. The tags case's tile cut after 300 beats falls inside the bound.
- First beats that release a table unused or carry an older tag are held to 7 cycles, as the specification allows,
  though both releases take 5 there, so a slip from 5 to 7 would pass.
- No run has a first beat inside a tile that also releases the next table unused, or a first beat inside a tile with
  a ready table in the tags run.
- The runs with a random sink keep it ready for their first 64 depth beats, so gaps and extremes measure 64 and 66
  beats.
- Two checks were not seen to fail, since no input makes them fail without an RTL change: a guide beat taken while a
  first beat waits, and a beat answered from a table whose pixel tile has not ended.
