Leakage recovery on the routed layout
=====================================

Leakage recovery runs on the routed layout with extracted parasitics. A cell
of the LVT or SLVT flavour moves to RVT where the least setup slack at any of
its pins (a register's own D pin included) allows, in rounds from 200 ps of
slack down to 15 ps, and an SLVT cell with less than 50 ps moves to LVT
instead. Clock tree cells, clock gates and cells on no constrained path stay
as they are. A round that breaks setup or hold against its starting point
gives back the cells on the failing paths, and the whole round if that is not
enough. The flavours share their footprint and pins, so the swap needs no
routing.

Three faults of the first script were found on its first runs. With the slack
of output pins alone it moved registers whose own setup then failed (setup fell
from +1.7 to -10.8 ps after the first round), and with no test for clock nets
it moved clock buffers, which broke hold by 6 ps. Each round was then given
back in full and nothing was saved. Where setup was already missed, a round
was also given back for a change of 0.01 ps in the worst slack, from the
flavours' slightly different pin loads, and recovery saved 5.4% of the cells'
leakage. Rounds now keep setup and hold within 1 ps of where they started.

=============================  ==================  ==================
Figure (final layout)          Before recovery     After recovery
=============================  ==================  ==================
RVT cells                      48,205 (77.2%)      57,051 (91.1%)
LVT cells                      8,972 (14.4%)       3,191 (5.1%)
SLVT cells                     5,299 (8.5%)        2,356 (3.8%)
TT leakage, standard cells     0.0739 mW           0.0424 mW (-42.6%)
TT leakage, with the macros    1.3629 mW           1.3314 mW
Setup, SS, routed              -89.3 ps            -89.4 ps
Hold, fast corner, routed      -7.8 ps             -7.8 ps
=============================  ==================  ==================

The cell counts leave out taps, fill and the macros, and include the clock
tree and the hold buffers; the shares after recovery are those of the final
layout, after the ECO too. The macros' leakage comes from their typical-only
Liberty view and dominates the total. Setup was already missed before the
recovery, on the guide port paths into ``tile_control``, and hold on 12
endpoints that the ECO then repaired. The SLVT cap (35%) and the RVT floor
(30%) held before the recovery as well, so it served leakage alone. The power
report reads no activity, which leakage does not need.
