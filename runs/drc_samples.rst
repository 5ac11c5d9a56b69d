DRC samples of the release 1.1 layout
=====================================

Sign-off's DRC runs the platform's KLayout deck on a sample of the die's 10 um windows: 143 of 714 on this die, drawn
with a weight on the windows that hold more signal wire. The whole sign-off run of release 1.1 used the default draw.
Four more draws were run on the same GDS (``build/eco/pnr/final.gds`` of the ECO stages, final DEF
``444d9a0f...`` by MD5), each with its own output folder and 8 cores::

    signoff run signoff/kyllini_sde_eco1.toml --only drc --seed S -j 8 --out build/drc_seedS

The runs do not list their windows. ``scripts/drc_windows.py`` finds each window from the clip that the run wrote for
it (``window*.gds``), as the middle of the extent of the clip's small shapes, and ``runs/drc_windows.txt`` lists them
for every draw.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Windows
     - New against the default draw
     - Markers beyond stock classes
     - Stock-class markers (classes)
     - Time
   * - default (whole run)
     - pass
     - 143
     -
     - 0
     - 148,755 (14)
     - 1,197 s
   * - seed 1
     - pass
     - 143
     - 76
     - 0
     - 155,329 (15)
     - 764 s
   * - seed 2
     - pass
     - 143
     - 78
     - 0
     - 153,329 (16)
     - 760 s
   * - seed 3
     - pass
     - 143
     - 72
     - 0
     - 155,675 (16)
     - 608 s
   * - seed 4
     - pass
     - 143
     - 72
     - 0
     - 154,584 (15)
     - 675 s

Together the five draws covered 323 of the 714 windows. Every draw passed: no marker lies in a rule beyond those
that the sign-off command counts as stock (rules that stock blocks break too).

Findings
--------

Two marker classes appear in the new draws and not in the default one. Both are on the sign-off command's list of the
kit's own cell rules, so they are not judged.

- ``GATE.S.1`` (exact horizontal gate pitch of 54 nm): 44 markers in seed 1 and 11 in each of seeds 2 to 4, all in
  window (11, 3), on the row at y = 30.51 um. They lie at the left edges of three ``OA332x1_ASAP7_75t_R`` cells
  (``_076739_``, ``_076687_``, ``_076579_``, flipped) and beside their filler neighbours, over the gate lines only.
  The cells stand on the 54 nm site grid. In the kit's layout, ``OA332x1_ASAP7_75t_R`` draws some of its gates from
  -3.5 to 273.5 nm and others from -5 to 275 nm, while its neighbours draw theirs from -5 to 275.5 nm, so at the row
  edge a gate of the cell ends 1 to 2 nm short of the line beside it and the deck reads an 88 nm pitch over that stub.
  The same cells sit at the same places in release 1.0.
- ``GATE.ACTIVE.S.4``: one marker of 5 by 81 nm in seeds 2 and 3, inside an ``AO211x2_ASAP7_75t_SL`` cell at
  (312.56, 113.43) um, window (31, 11).

Neither is fixed. Both come from the kit's cell layouts, which the project does not change, and the only fix in the
layout would be to keep these cells out of the netlist, which changes both frozen layouts. Release 1.2 keeps the
release 1.0 and 1.1 layouts byte for byte, so the two classes stay listed as open in the README.

Not run: the deck on the whole die. The 391 windows that no draw covered are unchecked.
