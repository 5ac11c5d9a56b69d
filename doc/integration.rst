Kyllini-SDE integration
=======================

``kyllini_sde`` is a flat hard macro on ASAP7 of 335.016 by 213.84 um, with its origin at the lower left corner and
ten SRAM macros inside. Its ports are specified in :doc:`interface`. The views that the chip needs are built by
``make views`` into ``build/views`` and are listed under `Hand-off views`_.

Pins
----

Signal pins lie on three edges. The north edge has none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - west
     - M4
     - ``pix_tdata``, ``pix_tlast``, ``pix_tready``, ``pix_tuser``, ``pix_tvalid``, from y = 7 to 207 um
   * - east
     - M4
     - ``dep_tdata``, ``dep_tlast``, ``dep_tready``, ``dep_tuser``, ``dep_tvalid``, from y = 7 to 207 um
   * - south
     - M5
     - ``apb_*`` from x = 4 to 153 um, then ``pclk``, ``presetn``, ``clk``, ``rst_n`` and ``scan_en`` from x = 156 to
       172 um, and ``lum_*`` from x = 270 to 328 um, at the east end below slice
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` in pairs between the others across the whole edge, chain 15 westmost, then chains
       0 to 14 from west to east

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, 16 vertical straps each, 1.6 um wide and 20.736 um apart, from y = 4.311 to
209.529 um. The ``VSS`` straps start at x = 4.656 um and the ``VDD`` straps at x = 15.024 um (left edges). The chip's
grid connects to them from above. The block's own static drop is budgeted at 3% of the supply (:doc:`plan`, section
"Layers and power").

Reserved M7 bands
-----------------

One third of M7 is left to the chip's north to south routes. The bands are 3.456 um wide at a pitch of 10.368 um, 31
of them, the first from x = 10.368 to 13.824 um and the last ending at the core's east edge, each the full height of
the macro. No shape of the block lies on a band, and the LEF abstract has no obstruction there, so the chip's router
may use every M7 track inside a band. Outside the bands the abstract's obstructions follow the block's own shapes on
M1 to M9. M8 holds only horizontal supply straps and M9 only the supply pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period or kind
     - Notes
   * - ``clk``
     - 841.7 ps
     - core clock, balanced tree inside the block
   * - ``pclk``
     - 10 ns
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - active low
     - asynchronous at the pin, released on ``clk`` through a two-flop reset synchronizer
   * - ``presetn``
     - active low
     - asynchronous at the pin, released on ``pclk`` through a two-flop reset synchronizer

Each reset pin reaches only the presets of its own synchronizer, and is bounded at 840 ps from the pin in place of a
recovery check. The clock tree's insertion delay at each corner is given by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty views.

Scan
----

``scan_en`` is 0 in functional operation and 1 while shifting. There are 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``. In shift mode both clocks run at
5 ns, the scan ports have 1 ns outside the block, and both resets must be held inactive.

Hand-off views
--------------

``make views`` writes the files below from ``build/pnr/final.odb`` and the files the layout flow derives from it,
rebuilding any stage that is out of date first. It ends with the M7 band check of the layout and of the abstract in
``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - How it is made
   * - ``kyllini_sde.gds``
     - all
     - the layout flow's stream of the final layout with the standard cells merged. The SRAM macros are empty cells,
       because the platform ships no layout of them.
   * - ``kyllini_sde.lef``
     - all
     - the layout flow's abstract of the final layout, with the reserved M7 bands open
   * - ``kyllini_sde.v``
     - all
     - ``write_verilog`` of the final database, without supply pins, and without fill and tap cells, which have no
       function
   * - ``kyllini_sde.spef``
     - all
     - extraction of the final layout with the platform's rules. They hold one RC model, so the same file serves every
       corner.
   * - ``kyllini_sde_ss.lib``
     - SS, 0.63 V, 100 C
     - ``write_timing_model`` with the SS libraries alone (see below)
   * - ``kyllini_sde_tt.lib``
     - TT, 0.70 V, 25 C
     - as for SS, with the TT libraries
   * - ``kyllini_sde_ff.lib``
     - FF, 0.77 V, 0 C
     - as for SS, with the FF libraries
   * - ``kyllini_sde.func.sdc``
     - all
     - the functional sign-off constraints, copied
   * - ``kyllini_sde.shift.sdc``
     - all
     - the scan shift sign-off constraints, copied

Each Liberty view is written in a session of its own, by ``flow/scripts/timing_view.tcl``, from the final database
with the SPEF and with clocks propagated. With several corners loaded in one session, every view would get the slow
corner's clock-to-output times. The constraints are a build-time copy of ``kyllini_sde.func.sdc`` without its
``set_driving_cell`` line, because the model would otherwise count the driving cell into every arc. The views are
therefore of functional mode, and they include the on-chip variation derates of the SDC (5%, and 10% on the SRAM
macros, whose typical view serves every corner). Each arc is given twice, and the group with an ``sdf_cond`` holds the
early times.

Both SDCs source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which counts the port budgets from the mean
clock arrival at the block's registers.
