Slice stage-1 skid entry
========================

After the ``framing`` and ``tags`` bench cases were extended, the coverage check of the sign-off command leaves two
branches of ``rtl/slice.sv`` untaken::

    rtl/slice.sv:221  slice  elsif  if (stage1_free & skid_valid) begin
    rtl/slice.sv:229  slice  if     if (~stage1_free & beat_keep) begin

Both belong to the skid entry in front of slice stage 1, which would hold a guide beat that the port takes while
stage 1 holds a first beat that does not advance. It never loads.

Cause
-----

Only a first beat can stall stage 1, since every other beat advances. ``lum_tready`` is a register that is set only
when ``hold_next`` is 0. A first beat that has stalled in stage 1 for a cycle sets ``hold_next``, so the port takes
nothing in the next cycle. A first beat taken in the cycle before can only stall if ``port_waits`` was 0 for a
matching tag, which needs the look-ahead ``head_record_next`` to be wrong. That happens only when a record is taken
straight from the read data (``bin_direct``) and a matching first beat follows at once. If the earlier guide tile is
still open, the second first beat closes it instead of matching, and if it was a one-beat tile, its release flushes
the record and ``port_waits`` is 1.

Run
---

A property check of ``slice`` alone, with its clock gates replaced by plain clocks, reset in the first cycle,
``scan_en`` at 0 and every other input free, proved that ``skid_valid`` and ``~stage1_free & beat_keep`` are never
true. Cover properties under the same setup reached a first beat held at stage 1 while a beat waits at the port, and
two copies with a term of ``hold_next`` or ``port_waits`` removed failed within 5 cycles. 15 million cycles of random
simulation never loaded the entry either. The harness stayed in the scratch build folder and is not part of the
repository, and the proof was not repeated on the netlist.

Not done
--------

The entry's registers are kept in the frozen RTL. Removing them, with ``skid_valid_next`` in ``port_free``, is a
candidate for the next RTL revision, and needs a new layout and sign-off run.
