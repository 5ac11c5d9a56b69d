Compact derivative
==================

The compact derivative ``kyllini_sde_compact`` runs the release 1.1 sources at 841.7 ps in an outline sized at 65%
starting utilization counting macros: a die of 300.024 by 187.92 um (56,380 um2, goal at most 57,600 um2), against
release 1.3's 334.8 by 209.52 um (70,147 um2). Its first layout, with the release settings and the derivative's
outline and pins, met every target, and it is the adopted layout.

Each attempt is a full flow from the floorplan at 8 threads (``make compact-final compact-timing``), judged at
placement and global route on the flow's logs and on the table of endpoints by class (``scripts/path_classes.py``
with the ``func`` sign-off SDC at SS), then on sign-off's timing groups.

Outline and pins
----------------

``make compact-outline`` ran the release outline script at 65% on the derivative's netlist (50,943 cells, 9,832.8
um2 with scan flops) and wrote ``flow/compact_outline.tcl``::

    # 65.0% of a 293.112 x 183.600 um core, ratio 1.596; die ratio 1.597
    set die_area {0 0 300.024 187.920}

The floorplan script reported the regions::

    regions: west 31.6, bank columns 96.5, engine 21.1, east 22.7 + table 16.72 + channel 8.0 um, south band 7.6 um

and the pin script mapped release 1.3's pins onto the new edges in their order, with no pin moved off its nearest
track::

    pins: 36 on the west edge scaled by 0.8947 from flow/outline.tcl, 0 moved to the next track
    pins: 37 on the east edge scaled by 0.8947 from flow/outline.tcl, 0 moved to the next track
    pins: 142 on the south edge scaled by 0.8939 from flow/outline.tcl, 0 moved to the next track

The release 1.0 floorplan built with the changed pin script was identical to the one built before the change, so the
release layouts do not move.

Attempt 0: release settings in the compact outline
--------------------------------------------------

Placement (``make compact-place``) gave a worst setup of -17.2 ps in the flow's SDC, against -24.1 ps for release 1.0
on the same stage, and no endpoint under 0 ps in the ``func`` sign-off SDC. The floorplan check passed (utilization
65.0%, M7 bands 33.0% of the core width, 17,833 of 17,833 scan flops on chains), as did the placement gate.

Global route ended with 21 gcell edges one track over the adjusted capacity, each with free tracks (release 1.1: 34),
at 23.9% of the routing resources against 17.7% for release 1.1, and 979 mm of wire. The edges lie at macro pin
edges in the channels (``kyllini_sde_compact_congestion.png``)::

    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (98.0, 30.8) (100.3, 33.1) um: 124% of what detailed routing can fill; 8.7% of the
                    die is above 100%.

Setup at global route was -26.1 ps in the flow's SDC (release 1.0: -30.2 ps), with the guide port +1.2 ps and every
other class above +24 ps in the ``func`` sign-off SDC. The tables by layer and by class are in :doc:`../doc/plan`,
section "Compact derivative". Detailed routing ended with 0 violations. The routed layout missed by 10.9 ps in the
flow's SDC, which the scripted ECO on the routed database (``flow/scripts/eco.tcl``, repair on the extracted wires)
mended, after which the flow's final report met setup by 31.4 ps and hold at FF by 7.2 ps.

Leakage recovery took the cells' TT leakage from 0.1284 to 0.0485 mW before the ECO, and from 0.0517 to 0.0490 mW
after it. The final layout has 92.7% RVT and 4.2% SLVT cells.
