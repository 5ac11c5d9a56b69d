Routed layout of the second netlist
===================================

The synthesized netlist of 49,900 cells (16,881 registers) was taken from
placement through the clock tree, global and detailed routing, leakage
recovery, fill and the ECO to ``build/pnr/final.odb``, its DEF, GDS, LEF
abstract and SPEF, on 8 threads. The whole flow ran in about 5 minutes with at
most 3.0 GB, and a second run from the clock tree gave the same figures.

=====================  =========  ===========  ==============================================
Stage                  Run time   Peak memory  Result
=====================  =========  ===========  ==============================================
3_3_detail_place       33 s       0.9 GB       setup -175.1 ps after repair
4_1_cts                86 s       1.9 GB       2,855 hold buffers, setup -155.9, hold +9.9 ps
5_1_global_route       34 s       1.8 GB       14 tracks over, 3,062 hold buffers
5_2_detail_route       25 s       2.5 GB       no violation, 812,946 um, 715,319 vias
5_3_leakage            101 s      2.2 GB       SLVT 3.8%, RVT 91.1% of cells
6_1_fill               2 s        0.9 GB
6_2_eco                15 s       3.0 GB       122 hold buffers, no route violation
=====================  =========  ===========  ==============================================

No wire, via or supply shape of the block lies on a reserved M7 band (52,626
M7 shapes and vias checked on the routed layout), and the LEF abstract has no
M7 obstruction on a band (2,927 M7 rectangles checked). The GDS holds every
cell of the DEF (1,021,177 with fill) from the platform's GDS of the three
flavours. The platform has no GDS of the fakeram macros, so they stay empty
cells, black boxes under their LEF.

Timing
------

Each row is one session with the mode's own constraints, the final SPEF and
one corner's libraries, as sign-off reads them.

=================  ==================  =============  =====================
Mode and corner    Check               Worst slack    Total negative slack
=================  ==================  =============  =====================
func, SS           setup               -97.0 ps       -3,756 ps
func, FF           hold                +8.4 ps        0
shift, SS          setup               +592.2 ps      0
shift, FF          hold                +8.4 ps        0
=================  ==================  =============  =====================

Setup fails on 312 endpoints in ``func``. The worst 21 start at ``lum_tuser``,
whose 460 ps input budget leaves 380 ps, and end at ``tile_control.tiles_released``
about 230 um away, across the die::

    460.00  717.64 v input external delay
      8.70  726.34 v lum_tuser[3] (in)
      ...   (through remapped logic and a string of six rebuffering inverters)
    tile_control.tiles_released[13]$_DFF_P_/D    1008.24  1105.28  -97.04 (VIOLATED)

That path needs a register at the guide port, which the layout cannot add. The
rest miss by 33 ps at most: read data from the bank ports into ``blur`` (91
endpoints, -32.9 ps), ``slice`` internal paths (-22.1 ps) and ``splat_merge``
(-17.0 ps). Repair stops short of them while the worst end is out of reach, so
the layout tool's own settings now close the ends within reach
(``tools/pnr_settings.tcl``); that took the routed total from -2,684 to -1,322
ps on this floorplan. The ECO, on extracted parasitics, repaired the 12 hold
misses that routing left (-7.8 ps to +8.3 ps) but changed setup by 0.0 ps,
since repair on a routed layout resizes only a few cells. A global-route
setup margin of 30 ps, tried once, gained 10 ps of routed slack, within the
spread between runs, and was not kept.

Hold buffers in the final layout number 6,276: 4,786 on scan shift paths,
1,456 on functional paths and 33 at macro inputs.

Not run: ``signoff`` (the IR drop, antenna, DRC and LVS checks, and its own
timing), and a DRC deck on the GDS. Hold in ``func`` also times the scan
paths, since the timer here does not apply the scan enable's case analysis to
the flops' SI arcs, so the two fast-corner rows are alike.
