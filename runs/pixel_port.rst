Release 1.8: the pixel-port repair in revision B1 and the low-power revision
============================================================================

Release 1.8 repairs the pixel port of the two revisions that are delivered for integration, revision B1 and the
low-power revision. Each is the release 1.1 sources with its own patch (``eco/metal_rtl.patch``,
``eco/power_rtl.patch``) and ``eco/pixel_port_rtl.patch`` on top, synthesized and laid out afresh in release 1.3's
outline and pins with spare groups (``tools/fix.mk``), under the levels ``kyllini_sde_b1_fix`` and
``kyllini_sde_lp_fix``. The port rule is :doc:`../doc/interface`, section "Pixel stream". Figures come from the two
recorded whole sign-off runs (``signoff_kyllini_sde_b1_fix.txt``, ``signoff_kyllini_sde_lp_fix.txt``) and the own
checks that ``make signoff-1.8`` ran after them. Power, IR drop and paths that touch the SRAM macros rest on their
typical-only views and are estimates.

Fault
-----

In releases 1.0 to 1.7 the pixel input registers ``pix_tready`` from the state of the beat in its input register,
one beat behind the port. That state does not see the beat taken at the same edge, so after a tile's last data beat
``pix_tready`` stayed 1 for one more cycle and a header presented then was taken whatever the buffers held. The header
then waited in the input register, the next data beat filled the skid register and ``pix_tready`` fell, so data beats
of the new tile were held. The same happened while ``splat_buffer_free`` still showed a buffer that a tile start one
or two cycles earlier had taken, which ``start_delayed`` covered by holding the second start, and after a header that
ended a tile, which needed a second cycle to start its own. In the bench the release 1.1 sources fail the new run
first with::

    BENCH FAIL pixel_port: pix_tready 0 inside pixel tile 1, 2 cycles after the tile started: data beat 1 held

With the error limit raised, the same run also shows the holds after a tile that ends on its data beat 0 and after a
header-only tile, headers taken with no buffer free whose beats are then held for about 1,570 and 19,940 cycles, and
BASE_RANGE reaching STATUS 164 ns after its header, beyond the status bound of 136.7 ns.

Repair
------

``pix_tready`` is now registered from the beat that the port takes at the same edge. After a header or a tile's last
data beat (``pix_tlast``, or beat 16,383) it is 1 only if a header would start its tile at once. That is decided by
a register, ``start_ready``, which counts the free buffers that tile control shows (the splat pointer's buffer and a
new output for the other one) less the tile starts of this and the last cycle, which tile control shows two cycles
late. It takes the place of ``start_delayed``. A header inside a tile ends the tile and starts its own in the same
cycle. Since no beat is taken while a header waits, the skid register is gone. BASE_RANGE is raised in the cycle
after its header is taken. Two assertions in the pixel input hold the input register free whenever a beat is taken
and ``pix_tready`` at 1 inside a tile. Synthesis gives 30 fewer registers than release 1.1 (17,807 against 17,837 in
revision B1's netlist).

Checks
------

``eco/pixel_port_tb.patch`` adds the bench test ``pixel_port`` (case ``tests/cases/pixel_port.json``), which checks
``pix_tready`` at every edge of every tile, and ``+then=``, which runs it after a core reset in the same simulation as
a revision's twelfth run, so that both revisions keep the twelve runs that sign-off allows.

.. list-table::
   :header-rows: 1

   * - Sources, run
     - Without the repair
     - With the repair
   * - release 1.1 bench, 11 runs
     - pass
     - pass, 16,385 cycles a tile, slice latency 5
   * - low-power revision, ``+test=gaps +case=counts +seed=12 +then=pixel_port``
     - FAIL at the first held beat, the counts part passing
     - pass, 347,675 cycles
   * - revision B1, ``+test=depth_stall +seed=12 +then=pixel_port``
     - FAIL at the first held beat, the DEPTH_STALL part passing
     - pass, 314,113 cycles
   * - ``make b1fix-proofs``, ``make lpfix-proofs``
     - not run
     - PROOFS PASS, LOCKSTEP PASS

The proofs run ``make proofs`` on each revision's sources with ``eco/pixel_port_formal.patch``, which wires the new
output in the splat path's harness and adds the task ``splat:port``. That task proves the pixel input's two assertions
with the splat path's own (among them that a tile starts only into a free buffer that is not being cleared). Its
negative, ``splat:port_held``, runs on a copy whose ``pix_tready`` ignores the due data beat and must not prove: the
induction step fails at the ``pix_tready`` assertion, and the base case finds no trace within its depth of 6 cycles,
since a tile can start only after the 256-cycle buffer clear. The side-by-side runs of mutants 90 (``slice.head_record``
stuck at 1) and 95 (a tile-control buffer state) find no difference on either revision's sources.

Layouts
-------

Both layouts were built once by the release rules, with no setting changed, and signed off by
``make signoff-1.8 SIGNOFF_ARGS=--record``. Both ended SIGNOFF PASS with every own check passing, the spare reports and
their expected failure on a copy with a floating spare input among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - B1, metal-only ECO (1.6)
     - B1 repaired (1.8)
     - Low-power (1.7)
     - Low-power repaired (1.8)
   * - setup at SS
     - +25.2 ps
     - +21.8 ps
     - +22.8 ps
     - +18.7 ps
   * - hold at SS, FF
     - +23.3, +2.7 ps
     - +28.9, +10.2 ps
     - +21.5, +9.0 ps
     - +32.7, +9.2 ps
   * - ``scan_en`` hold at FF
     - +8.5 ps
     - +60.8 ps
     - +26.6 ps
     - +63.6 ps
   * - placed cells, spare cells among them
     - 59,800, 738
     - 61,228, 738
     - 63,140, 738
     - 62,752, 738
   * - static IR drop per rail, TT
     - 1.75%, 1.53%
     - 1.75%, 1.52%
     - 1.48%, 1.01%
     - 1.25%, 1.02%
   * - power at the workload
     - 85.1 mW
     - 85.6 mW
     - 60.9 mW
     - 61.0 mW
   * - mutants, control mutants caught
     - one control survivor (90) in the recorded log
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

Revision B1's layout is no longer a metal-only change of revision B, so its ``[frozen]`` table holds release 1.3's
ports, pins, pin order and outline, as the low-power revision's does. The metal-only ECO of revision B1
(``tools/metal.mk``, ``flow/scripts/metal_eco.tcl``, ``eco/metal_change.tsv``) and the release 1.7 layout stay in the
tree and run with ``make signoff-b1`` and ``make signoff-1.7``, outside ``make signoff`` and CI.

Views were made and read back for both layouts, every item passing (``views_readback.rst``, Release 1.8).

Not run
-------

- The sign-off ``rtl`` check of the low-power revision against the release 1.1 sources was not run again.
- The release run was ``make signoff-1.8 SIGNOFF_ARGS=--release`` on a clean clone (``release_1.8_run.txt``), which
  rebuilt both layouts byte for byte and signed both off; the whole ``make signoff`` of all eight levels was not run,
  and the clone was not beside the lock folder, so sign-off's ``lock`` check was not applicable there.
