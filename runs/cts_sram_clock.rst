SRAM clock pins ahead of their input registers
==============================================

The macro inputs need 50 ps of hold (55 ps with the derate of the typical-only
view) at every corner. The plan meets that mostly by clocking each macro ahead
of the registers that drive its inputs. The clock tree stage takes the macro
clock pins off the clock net, builds the trees of ``clk`` and ``pclk``, and
then hangs each macro on the tree again. Hold counts below are endpoints under
0 ps at the fast corner after the tree and before any repair, and the hold
buffers are those that repair added in the clock tree stage, with a 10 ps
margin. All rows used one netlist (50,234 cells) and one placement.

Most write-data and address registers of a bank port sit behind the port's
clock gate, so the first hookup, one stage above each register's leaf net,
landed on the gated clock itself. That is functionally wrong (the macro would
lose edges whenever its write data is idle) and was dropped. Hanging the pin
straight on the ungated net into the gate put up to 80 um of wire and 25 fF of
pin on a leaf of the tree. That slowed every register below it, and the scan
paths out of them then missed hold by up to 77 ps. A single buffer at the
macro pin moved the long wire onto the tree net instead, and the macro still
came 24 ps after its registers::

    0.76  190.08 ^ buffer[0].bank[0].port.write_data[10]$_DFF_P_/CLK
   36.49  214.55 ^ sram_clock_buffer6087/Y (BUFx6f_ASAP7_75t_R)
    2.18  216.73 ^ buffer[0].bank[0].port.bank.macro/clk

The adopted hookup gives each macro a pair of BUFx6f: one beside the driver of
the tap net, so that the tree sees one small load, and one at the macro pin,
so that the long wire between them drives only a buffer input. The pair
starts on the ungated net above the port's clock gates and moves up the tree
until the macro leads the mean clock arrival of its input registers by 30 ps
at the fast corner, keeping the best tap if none gets there.

=====================================  ===========  ==========  ==========  ============
Macro clock hookup                     Macro hold   Scan hold   Data hold   Hold buffers
=====================================  ===========  ==========  ==========  ============
on the gated leaf net                  not timed    not timed   not timed   6,191
on the net into the gate, direct       496          716         49          6,377
one buffer at the macro pin            569          482         54          not run
pair of buffers, moved up the tree     0            517         47          3,524
=====================================  ===========  ==========  ==========  ============

On the later netlist (49,900 cells) the pairs gave leads of 8 to 44 ps at the
fast corner. Both tables and three banks stay under 30 ps (``result_table[0]``
7.7 ps), where the tree above their ports is shallow and a higher tap costs
more wire than it gains. The final layout holds 6,276 hold buffers, and 33 of
them serve macro inputs. The other 6,243 serve scan shift paths (4,786, into
SI pins), functional paths (1,456) and one other pin. Hold at the macro inputs,
routed and extracted at the fast corner, has 16.6 to 34.6 ps of slack, and
hold buffers are counted in the Vt shares.

Not checked: the leads at the slow corner, which the repair sees but which
this record does not list, and the registers' port skew at sign-off.
