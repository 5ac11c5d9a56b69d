Leakage recovery on the routed layout
=====================================

Leakage recovery runs twice on the routed layout, each time with extracted parasitics. A cell of the LVT or SLVT
flavour moves to RVT where the least setup slack at any of its pins (a register's own D pin included) allows, in
rounds from the most slack down, and an SLVT cell with less than 50 ps moves to LVT instead. Clock tree cells, clock
gates and cells on no constrained path stay as they are. A round that breaks setup or hold against its floor gives
back the cells on the failing paths, and the whole round if that is not enough. The flavours share their footprint
and pins, so a swap needs no routing. The rounds are in ``flow/scripts/vt_recovery.tcl``.

- Stage 5_3, after detailed routing, in rounds from 200 ps down to 15 ps. Its floors are the slacks it starts from,
  less 1 ps.
- Stage 6_3, after the eco, in rounds from 80 ps down to 8 ps (``FINAL_LEAKAGE_SLACK_STEPS``). Its floors are the
  eco's own setup and hold, less 1 ps, and a cell's slack counts from the setup floor.

Why a second stage
------------------

On the layout of commit edc2d8c the final DEF held 3.6% LVT and 2.4% SLVT cells, against 2.2% and 2.2% after stage
5_3. A timing session on the final database, with the guide inputs at their sign-off budget as the eco times them,
sorted the 3,875 fast cells that were left:

=========================================  =====  =====  ======================================================
Fast cells of the final layout (edc2d8c)   LVT    SLVT   Reason
=========================================  =====  =====  ======================================================
clock tree buffers and clock gates         586    304    left out by rule
tie cells                                  262    0      no timing arc, so taken as unconstrained
data cells the eco made faster             956    149    the eco's setup repair swapped them back
data cells that stage 5_3 left             513    1,105  less than 15 ps of slack at stage 5_3
=========================================  =====  =====  ======================================================

Most cells that the eco swapped back had 0 to 30 ps at stage 5_3, so they were the cells of its last two rounds.
A lower last round at stage 5_3 would mostly hand the eco more cells to undo. The eco aims at 30 ps and ended at
39.6 ps, and every data cell had at least that much slack at its pins, which stage 5_3 could not see because it runs
before the eco and times the guide inputs 60 ps tighter. Stage 6_3 therefore recovers on the eco's result and keeps
the eco's whole margin over its 30 ps aim, because the flow's extraction and sign-off's differ by up to about 10 ps
on some paths. Its rounds start at 80 ps, since nearly every candidate is within 50 ps of the floor, and end at 8 ps.
Tried once on the layout of edc2d8c, it moved 663 more cells and cut the cells' TT leakage by 6.4% (0.0362 to
0.0339 mW). The slack and electrical checks of sign-off passed on the result, with setup at SS +42.5 ps (+44.2 before)
and hold at FF +8.5 ps (+5.5 before).

Released layout
---------------

The figures below are from the layout of commit 34ff00c: the stage logs (``build/pnr/logs/5_3_leakage.log`` and
``6_3_leakage.log``), ``make check-vt`` and ``make check-leakage`` on the final DEF and database, and the whole
sign-off run recorded in ``runs/signoff.csv``. Cell counts leave out taps, fill and the macros and include the clock
tree and the hold and repair buffers.

==========================================  ==================  ==================  ==================
Figure                                      Before stage 5_3    After stage 5_3     Final (after 6_3)
==========================================  ==================  ==================  ==================
RVT cells                                   49,186 (83.3%)      55,093 (93.3%)      55,322 (93.7%)
LVT cells                                   6,004 (10.2%)       1,989 (3.4%)        2,041 (3.5%)
SLVT cells                                  3,850 (6.5%)        1,958 (3.3%)        1,683 (2.9%)
TT leakage, standard cells                  0.0568 mW           0.0376 mW           0.0353 mW
TT leakage with the macros (estimate)       1.3458 mW           1.3266 mW           1.3243 mW
==========================================  ==================  ==================  ==================

The eco between the two stages brought the cells back to 0.0384 mW (2,170 LVT and 1,998 SLVT cells), and stage 6_3
moved 720 cells (14, 73, 167, 314 and 152 in its rounds), 8.1% of the cells' leakage. Over both stages the cells'
leakage fell by 38%. The shares hold the specification's limits (SLVT at most 35%, RVT at least 30%) before recovery
as well, so recovery serves leakage alone. The macros' leakage, 1.289 mW, comes from their typical-only Liberty view
and dominates the total.

Timing at sign-off on the released layout, in ps:

==========  ========  ========  ========  ========  ========  ========
Mode        Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
==========  ========  ========  ========  ========  ========  ========
``func``    +31.6     +126.0    +166.0    +23.7     +14.4     +2.6
``shift``   +600.4    +683.6    +726.1    +23.7     +14.4     +2.6
==========  ========  ========  ========  ========  ========  ========

The worst hold at FF is the scan input ``scan_in[10]`` to the first flop of its chain, and the worst setup at SS is
in ``splat_accumulate``.

Not checked: the stage 5_3 rules were moved into the shared file without a run that compares the old and new script
on one database, and the 262 LVT tie cells, which have no timing, stay LVT. The power report of the stages reads no
activity, which leakage does not need.
