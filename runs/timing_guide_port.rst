Guide port paths into tile control
==================================

The first whole sign-off run (at commit 2f217ca, layout from that commit's netlist) failed setup in ``func`` at SS by
17.8 ps on 16 endpoints, all starting at ``lum_tuser``::

    fail setup/func/SS: -0.017787 ns (at least 0), lum_tuser[3] to slice.stage1[1]$_DFF_P_/D;
         16 of 35947 endpoints miss, by 0.133 ns in all

The endpoints were ``slice.stage1``, ``slice.stale_release``, ``tile_control.table_state`` and
``tile_control.slice_pointer``. The guide port's 460 ps budget leaves about 380 ps of the period, and a start beat
inside a guide tile released the result table combinationally, so the path ran from the pin through the tag compare
in slice (x = 307 um) to tile control's table state (x = 97 um). The same run also failed ``electrical``: 37 ports met
logic with no buffer, since the flow had no port buffering step.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Change
     - Stage judged
     - Worst setup, func, SS
     - Outcome
   * - table count takes the release a cycle late (tile_control)
     - sign-off
     - -17.8 ps (was -97.0 ps in the flow's own report)
     - kept; the counter's adder left the path
   * - port buffers, guide start and tag bits timed 60 ps tighter in the flow SDC
     - final layout, flow report
     - -30.4 ps, now on decide, slice and blur paths; TNS -915 ps
     - kept; the port budget is the flow's to tighten
   * - table ownership registers fenced beside slice (inclusive region)
     - clock tree
     - -213 ps with the 60 ps margin (was -126 ps)
     - dropped; the registers' other inputs then crossed the die
   * - repair allowed more area per period
     - clock tree
     - -116 ps with the 60 ps margin
     - kept
   * - release from a flop in slice, guide pins at the east end of the south edge
     - final layout, flow report
     - -18.3 ps, none from a port; TNS -382 ps
     - kept

With the release registered, no failing path starts at a port. The price is one cycle on a framing error: a first
beat that arrives inside another guide tile now takes 8 cycles to its depth beat instead of 7, while every beat of a
well-formed guide stream still takes 5. The interface states both figures.

What is left
------------

The last flow report misses by 18.3 ps on 21 endpoints inside the design: the blur filter's result registers, which
take the bank read data, the crossbar and a 16-bit add in one cycle (-18.3 ps), slice's weight step (-16.6 ps), and
the depth FIFO's write side (-9.5 ps). These are the next work. The blur path needs either the add split into the
write cycle or a pin-channel placement of the lanes' first adder stage.
