Surviving control mutants
=========================

The mutation check of the fifth whole sign-off run caught 30 of 30 mutants and 18 of 20 control mutants, one more
being proved equivalent by the check itself. Two control mutants survived::

    survivor 90 (control): rtl/slice.sv:142: slice.head_record stuck at 1
    survivor 96 (control): rtl/tile_control.sv:146: 'splat_done && merge_pointer == 1'(i)' stuck at 0 as the
        condition of 'buffer_state[i] <= BUFFER_FULL;', in the logic of tile_control.buffer_state

Both were then simulated against the unchanged design to find a stimulus that shows them at the ports. None was
found, and both look equivalent. The probes, the side-by-side benches and the property harness stayed in the
scratch build folder and are not part of the repository.

Mutant 96
---------

In the mutated netlist the write of ``BUFFER_FULL`` stands, and only its priority over the write of ``BUFFER_BLUR``
changes for buffer 1. The two designs differ only in a cycle in which buffer 1 ends its splat and is admitted to
blur at once. Admission needs ``BUFFER_FULL``, which only the buffer's own end of splat sets, so admission comes one
cycle after it at the earliest.

- A probe in the 11 bench runs saw every end of splat with its buffer in ``BUFFER_SPLAT`` and never with an
  admission of the same buffer.
- 24 random runs (15.5 million cycles) drove the RTL and the mutated netlist with the same inputs and compared every
  output each cycle: no difference.
- A property check of ``tile_control`` alone proved, for every reachable state, that a buffer ending its splat is in
  ``BUFFER_SPLAT`` and is not being admitted. It assumed that headers are taken only on a free buffer and that each
  started tile ends its splat exactly once, in order. These two assumptions were read from ``pixel_input`` and
  ``splat_merge`` and seen in simulation, not proved.

Mutant 90
---------

``head_record`` is 0 with the table not held and the record full only in the few cycles between the release of a
table on its last cell and the consumption or discard of that cell. A start beat at an open port in that window is
stale and flushes the record, which gives both designs the same decision. The port is closed in that window only
when a guide tile's ``lum_tlast`` falls inside it, for one cycle, in which the record is flushed and the table is
not yet shown. The ``framing`` bench case drives that path.

- A probe in the 11 bench runs found no cycle in which the mutant would decide differently.
- 24 random runs (15.1 million cycles), aimed at that window with short tiles, start beats late in a tile, stale and
  newer tags, gaps and ``dep_tready`` stalls, met the window 2,833 times with the port open and 26 times with it
  closed, with no difference at the outputs. The same benches caught the known-caught mutants 5, 21, 27, 29, 93,
  101 and 104 within a few thousand cycles.
- A property check did not finish in 20 minutes and is not a proof.

Not checked
-----------

No gate-level run was made for either mutant, and mutant 90 has no proof. Both stay listed as survivors.
