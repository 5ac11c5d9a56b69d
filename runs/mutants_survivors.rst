Surviving control mutants
=========================

The mutation check was run on the RTL of commit 2efbac3, which removed the stage-1 skid entry of slice, with main
merged up to commit 014d8ce::

    signoff run signoff/kyllini_sde.toml --only lock,design,bench,coverage,mutants -j 4

All five checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Lines
     - 100 % (910 of 910)
   * - Branches
     - 100 % (314 of 314)
   * - Mutants
     - 100 % (30 of 30 caught)
   * - Control mutants
     - 90 % (18 of 20 caught, and mutant 97, a constant in a synchronizer, proved equivalent by the check)

Two control mutants survive::

    survivor 90 (control): rtl/slice.sv:142: slice.head_record stuck at 1
    survivor 95 (control): rtl/tile_control.sv:146: 'splat_done && merge_pointer == 1'(i)' stuck at 0 as the
        condition of 'buffer_state[i] <= BUFFER_FULL;', in the logic of tile_control.buffer_state

Mutant 95 was numbered 96 before the skid entry was removed. The check's own equivalence proof of mutant 95 reached
its bound of 8 time frames without a result.

Both mutants are equivalent to the design. The property checks of ``make proofs`` (``formal/README.rst``) prove that
neither can change an output under the assumptions given below, so no bench case can catch them. They stay
survivors in the mutation check, which counts only what the bench catches and what the check proves itself.

Mutant 95
---------

In the mutated netlist the write of ``BUFFER_FULL`` to buffer 1 stands, and the later write of ``BUFFER_BLUR`` no
longer has the end of splat in its enable. The two designs therefore differ only in a cycle in which buffer 1 ends
its splat and is admitted to blur.

Task ``splat_prove`` proves this cycle unreachable. It reads ``pixel_input``, ``cost``, ``splat_accumulate``,
``splat_merge``, ``blur`` and ``tile_control`` wired as in the top level, and proves by k-induction at depth 6, with
17 invariants:

- ``header_free``: a tile starts only on a free buffer and after the buffer clear.
- ``done_open`` and ``open_limit``: an end of splat comes only for an open tile, and at most two are open, so no
  tile ends its splat more than once and the ends come in the order of the starts.
- ``done_splat`` and ``done_unadmitted``: at an end of splat the buffer at the merge pointer is in splat, and it is
  not admitted to blur in the same cycle.

The earlier check of ``tile_control`` alone assumed that headers are taken only on a free buffer and that each
started tile ends its splat exactly once, in order. The first is now ``header_free``. Of the second, the order and
"at most once" are proved. That every started tile does end its splat is a liveness property, which the mutant
does not depend on, and it is not proved.

Assumptions: reset in the first cycle and free later, one reset for every unit registered from the core reset as in
the top level, ``scan_en`` at 0 and the clock gates as plain clocks. Decide, slice and the SRAMs are left out. Their
outputs (``decide_done``, ``table_release``, the bank read data) are free inputs, as are the pixel port, the
settings and the status inputs. The assertions of the six units are not part of this run.

Mutant 90
---------

``head_record`` feeds four terms, which reach the rest of slice only through ``port_waits``, ``advance`` and
``take_presented``. Task ``slice_rules`` proves that in every reachable state these three equal their values with
``head_record`` at 1 (``waits_same``, ``advance_same``, ``take_same``), so the mutant takes the same next state and
drives the same outputs in every cycle.

The proof is by k-induction at depth 10 (it closes at 6), with 36 invariants on the record fetch, on the cell in the
record against the beats of a held table that have passed stage 1 and the cycles since its fetch began, on the
credits, and on the guide tile position and table state. The same run proves the 11 assertions of ``slice`` and the
one of ``depth_fifo``, among them ``~consume | record_full``, on which the earlier property check did not finish.

Assumptions: ``slice`` alone, its clock gates as plain clocks, reset in the first cycle and free later, ``scan_en``
at 0, a guide beat that is not taken stays on the bus unchanged, and a shown table stays shown with its tag until
slice releases it. The two rules do not apply in the cycle after a reset. The table rule is proved for tile control
as ``table_kept`` in ``splat_prove``. The guide rule is the AXI4-Stream rule for the guide source.

Negative runs and simulation
----------------------------

``make proofs`` at commit 3e3f952 ended PROOFS PASS and LOCKSTEP PASS in 82 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``splat_prove``
     - RTL
     - pass, k-induction
   * - ``splat_no_clear``
     - free-buffer flag without the buffer clear
     - fails at step 5 (``header_free``), as expected
   * - ``splat_done_idle``
     - end of splat inverted
     - fails at step 3 (``done_open``, ``done_splat``), as expected
   * - ``slice_rules``
     - RTL
     - pass, k-induction
   * - ``slice_rules_off_cell``
     - ``head_record`` decoded from cell 0
     - fails at step 5 (``advance_same``), as expected
   * - side by side, mutant 90
     - seeds 1 to 8, 5,154,550 cycles
     - no difference
   * - side by side, mutant 95
     - the same stimulus
     - no difference
   * - side by side, ``head_record`` from cell 0
     - seed 1, 70,489 cycles
     - 52,154 cycles differ, as expected

The side-by-side runs met the window of mutant 90 (a full record with the table released and ``fetch_cell`` not 1)
in 936 cycles with the guide port open and 10 with it closed. An end of splat and an admission fell in the same
cycle 8 times, always on different buffers.

Not checked
-----------

The proofs and the side-by-side benches use the RTL form of each mutant. The form of mutant 95 was read from the
write enables of ``buffer_state[1]`` in the check's mutated netlist. No gate-level run was made for either mutant.

Release 1.1
-----------

The release 1.1 sources (``make eco-sources``) were checked with the ECO's configuration in the whole recorded run
(``runs/signoff_kyllini_sde_eco1.txt``): lines and branches 100 %, mutants 100 % (30 of 30) and control mutants 95 %
(19 of 20). The only survivor is mutant 90 again, now at line 144 of the patched slice::

    survivor 90 (control): build/eco/src/rtl/slice.sv:144: slice.head_record stuck at 1

The patch adds no register and does not change the terms that read ``head_record``. Mutant 95 of release 1.0, the
tile control condition, was drawn again, and the check's own analysis proved it equivalent this time. ``make eco-proofs`` runs the property checks and side-by-side benches above on the
patched sources, in ``build/eco/proofs``: ``slice_rules`` proves the three ``head_record`` terms unchanged and the 12
assertions of the patched slice, the new one included (a read in the cycle of a release is the first word of cell
0), and the negative runs fail as expected. The side-by-side bench of mutant 90 matched the design at every output
over eight seeds (331,021 to 1,065,081 cycles each), and the copy that must differ did.

::

    slice_hold                 DONE (PASS, rc=0)          1 s
    slice_hold_no_wait         DONE (FAIL, rc=0)          1 s
    slice_hold_no_match        DONE (FAIL, rc=0)          1 s
    slice_rules                DONE (PASS, rc=0)          2 s
    slice_rules_cover          DONE (PASS, rc=0)          1 s
    slice_rules_off_cell       DONE (FAIL, rc=0)          1 s
    splat_prove                DONE (PASS, rc=0)          1 s
    splat_no_clear             DONE (FAIL, rc=0)          1 s
    splat_done_idle            DONE (FAIL, rc=0)          1 s
    PROOFS PASS

Before this run the target printed ``no result`` for a task that left no log and still ended ``PROOFS PASS``. It now
fails then (``formal/proofs.mk``).
