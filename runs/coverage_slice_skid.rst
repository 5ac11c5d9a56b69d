Slice stage-1 skid entry
========================

After the ``framing`` and ``tags`` bench cases were extended, the coverage check of the sign-off command left two
branches of ``rtl/slice.sv`` untaken::

    rtl/slice.sv:221  slice  elsif  if (stage1_free & skid_valid) begin
    rtl/slice.sv:229  slice  if     if (~stage1_free & beat_keep) begin

Both belonged to the skid entry in front of slice stage 1, which would hold a guide beat that the port takes while
stage 1 holds a first beat that does not advance. It never loaded, and commit 2efbac3 removed it. ``port_free`` lost
the skid term, and slice now asserts that no beat is taken while stage 1 holds
(``assert (~(beat_keep & ~stage1_free))``, ``rtl/slice.sv`` line 643).

Cause
-----

Only a first beat can stall stage 1, since every other beat advances. ``lum_tready`` is a register that is set only
when ``hold_next`` is 0. A first beat that has stalled in stage 1 for a cycle sets ``hold_next``, so the port takes
nothing in the next cycle. A first beat taken in the cycle before can only stall if ``port_waits`` was 0 for a
matching tag, which needs the look-ahead ``head_record_next`` to be wrong. That happens only when a record is taken
straight from the read data (``bin_direct``) and a matching first beat follows at once. If the earlier guide tile is
still open, the second first beat closes it instead of matching, and if it was a one-beat tile, its release flushes
the record and ``port_waits`` is 1.

Proof on the new RTL
--------------------

The property checks are in the repository (``formal/slice.sby``, ``formal/README.rst``) and ``make proofs`` runs
them. ``make proofs`` at commit 3e3f952 gave:

.. list-table::
   :header-rows: 1

   * - Task
     - Setup and bound
     - Result
   * - ``slice_hold``
     - ``slice`` alone, clock gates as plain clocks, reset in the first cycle, ``scan_en`` at 0, every other input
       free; the new assertion only; ``abc pdr``, unbounded
     - proved
   * - ``slice_hold_no_wait``
     - the same on a copy with ``hold_next = port_waits``
     - fails at step 5, as expected
   * - ``slice_hold_no_match``
     - the same on a copy without the tag-match term of ``port_waits``
     - fails at step 3, as expected
   * - ``slice_rules``
     - as ``slice_hold`` with the guide port and table rules of ``formal/README.rst``; all 11 slice assertions and
       the depth FIFO's, with 36 invariants; k-induction at depth 10
     - proved
   * - ``slice_rules_cover``
     - as ``slice_rules``; cover, depth 24
     - every cover reached

The covers reach a table release at step 3, a first beat held at stage 1 at step 4, the same with a beat waiting at
the port at step 4, a record taken straight from the read data at step 6, and a record consumed by a beat other
than the first at step 14.

The same mutation check run (``runs/mutants_survivors.rst``) took every line and branch of the new RTL: 910 of 910
lines and 314 of 314 branches.

Not checked
-----------

The proofs are on the RTL, not on the netlist.
