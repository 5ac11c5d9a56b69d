First placement of the synthesized netlist
==========================================

The first synthesized netlist (50,752 cells, 16,869 registers) was taken
through floorplan, power grid, scan insertion and detailed placement at the
841.7 ps clock, with the slow corner libraries and ideal clocks.

=============================  ==========================================
Figure                         Result
=============================  ==========================================
Core                           325.944 x 205.200 um, ratio 1.588
Utilization at the floorplan   52.0% (cells with scan flops and macros)
Utilization after placement    53.3%
Scan                           16,865 flops on 16 chains (15 x 1,118 or
                               1,119 on clk, 92 on pclk)
Reserved M7 bands              31 bands of 3.456 um, 32.9% of the width
Setup as placed (SS)           WNS -532.8 ps, TNS -146.8 ns
Setup after repair (SS)        WNS +27.7 ps, TNS 0
Cells by threshold voltage     RVT 77.7%, LVT 15.0%, SLVT 7.2%
Run time, peak memory          29 s, 0.92 GB (8 threads)
=============================  ==========================================

The worst path as placed ran from ``splat_merge.phase[1]`` to
``splat_merge.read_select[2]`` through three slew buffers. Timing repair
after placement met every endpoint. After repair the worst path runs from
``dep_tready`` to ``slice.output_fifo.out_data[26]``, at +27.7 ps.

A global route estimate of the placed design overflowed on M6 over the inner
bank stacks, where the crossbar between the pin channels and the engine
column crosses the banks. A stack from every SRAM supply row to the M7
stripes had left M6 landing pads on about two tracks in six there. The grid
now keeps a stack on every eighth supply row of each net, which joins each
macro at 14 rows for each stripe that crosses it.

=======================  ===================  ===================
Global route estimate    Stack on every row   Every eighth row
=======================  ===================  ===================
M6 capacity (tracks)     1,197,812            1,230,900
Overflow (tracks)        4,207                1,193
Gcell edges over         3,650                1,159
Die area over 100%       1.3%                 1.4%
=======================  ===================  ===================

Each overflow is against the capacity less the platform's 25% global route
adjustment, and every edge still has free tracks. Clock tree, routing, IR
drop and sign-off were not run.
