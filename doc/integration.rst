Kyllini-SDE integration
=======================

.. include:: views/figures.inc

``kyllini_sde`` is the bilateral-grid stereo depth engine as a flat hard macro on ASAP7, with ten SRAM macros
inside. It takes a pixel stream on its west edge and a guide stream on its south edge, and delivers depth on its east
edge, all on the core clock ``clk``. Its settings and status are reached over APB on ``pclk``. The ports and their
protocols are specified in :doc:`interface`.

The macro is a rectangle of |die_width| by |die_height| um (|die_area| um2, |die_ratio|:1), with its origin at the
lower left corner. The core of |core_width| by |core_height| um starts at (|core_x|, |core_y|) um. Every figure of
this document that comes from the layout is generated from the hand-off views into ``doc/views`` by
``scripts/views_doc.py`` (see `Rebuilding the views`_). The views are built by ``make views`` into ``build/views``.

Release 1.1
-----------

Release 1.1, commit 1d07789, is an ECO on the routed layout of release 1.0 (``runs/eco1_patch.rst``). It changes one behaviour at the
ports: a first guide beat that arrives inside another guide tile now reaches its depth beat in 7 cycles when its
result table is ready, as every other beat does (:doc:`interface`, section "Depth stream"). Nothing else that the
chip sees changes. The outline, the pins and their order, the supply straps, the reserved M7 bands and the clock tree
are those of release 1.0, and the sign-off configuration of release 1.1 holds them frozen against the release 1.0
layout. The LEF abstract's outline and pins are identical to release 1.0's, byte for byte. Its obstructions differ by
a few rectangles on M3 to M7 and on the implant layers, where the ECO placed cells and routed nets again, so a chip
floorplan made with the release 1.0 abstract takes release 1.1 unchanged. The ECO added 19 cells and removed 5 in
slice, tile control and the result table crossbar, and routed 26 nets again. The GDS, netlist, SPEF and Liberty views
are therefore new and must replace those of release 1.0.

Release 1.2
-----------

Release 1.2 changes the hand-off views of the release 1.1 layout and nothing in the layout itself. The ``shift``
constraints time every register (see `Scan`_), there is a Liberty view for each mode and corner (see `Liberty
views`_), and the SPEF comes from the extractor of the sign-off flow, so that a flat chip run reproduces the block's
sign-off slack (see `Hand-off views`_). The reset pins' bound is given as a chip constraint under `Clocks and
resets`_. The files of release 1.1 must be replaced by these, with the new Liberty file names.

Release 1.3
-----------

Release 1.3 is an ECO on the routed layout of release 1.1 (``runs/eco2_scan_en.rst``). Release 1.2 timed ``scan_en``
in ``shift`` for the first time and found a hold miss at FF behind the blur lanes' clock gates. Release 1.3 adds two
delay cells at the heads of the two ``scan_en`` branches that reach those registers, routes the three nets at them
again and changes nothing else: outline, pins and their order, supply straps, reserved M7 bands, clock tree and the
place of every existing cell are those of release 1.1, and its sign-off configuration holds them frozen against the
release 1.1 layout. Its ``shift`` constraints (``constraints/kyllini_sde_eco2.shift.sdc``) time ``scan_en`` at the
scan ports' budget, so that the block's sign-off judges it, and ``scan_en`` needs nothing from the chip beyond its
budget (see `Scan`_). The LEF abstract's outline and pins are those of release 1.1. The GDS, netlist, SPEF, LEF and
Liberty views are new and replace those of releases 1.1 and 1.2. The layout figures and port timing below are
measured on the release 1.3 views.

Speed grade ``kyllini_sde_fast`` (release 1.4)
----------------------------------------------

The speed grade ``kyllini_sde_fast`` has the function and ports of releases 1.1 and 1.3 at a core clock of 757.5 ps
(1.320 GHz). It is synthesized and laid out afresh (``runs/fast_grade.rst``), so its GDS, netlist, SPEF and timing
views are its own, but it fits the same slot of the chip: its outline, its pins and their order are those of release
1.3, and its sign-off configuration holds them frozen against the release 1.3 layout. The supply straps, the reserved
M7 bands, the 16 scan chains and their ports, the port budgets in ps and the scan shift at 5 ns are the same as well,
and so are the constraints given under `Constraints`_, with the grade's clock and bound in them. Its views are made
by ``make fast-views`` into ``build/fast/views`` under the same file names as release 1.3's, so the chip takes one
grade's set as a whole. ``make fast-views-check`` reads them back and compares the LEF's pins with release 1.3's.

What changes for the chip is listed below. Power and IR drop rest on the SRAMs' typical-only views and are estimates,
from the grade's whole sign-off run (``runs/signoff_kyllini_sde_fast.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Speed grade
   * - ``clk`` period
     - 841.7 ps (1.188 GHz)
     - 757.5 ps (1.320 GHz)
   * - Bound on ``rst_n``, ``presetn`` and the crossings' ``set_max_delay``
     - 840 ps
     - 757 ps
   * - Power at the workload, TT
     - 85.0 mW
     - 92.8 mW
   * - Static IR drop at TT, VDD and VSS (limit 3% each)
     - 1.75% and 1.53%
     - 1.98% (13.9 mV) and 1.62% (11.3 mV)
   * - Settings and status lag through the crossings
     - the bounds in ``pclk`` and ``clk`` cycles of :doc:`interface`, section "Registers"
     - the same bounds, with ``clk`` cycles of 757.5 ps
   * - Registers that capture ``lum_*``
     - on the balanced tree
     - up to 30 ps after the mean clock arrival, within sign-off's 5% window for port registers

The grade's reset bound is shared between the chip and the block as for release 1.3 (see `Clocks and resets`_), with
757 ps in place of 840 ps, so a chip run on the grade's Liberty views applies to each instance ``I``::

    set_max_delay 591 -ignore_clock_latency -to [get_pins I/rst_n]
    set_false_path -hold -to [get_pins I/rst_n]
    set_max_delay 721 -ignore_clock_latency -to [get_pins I/presetn]
    set_false_path -hold -to [get_pins I/presetn]

.. include:: views_fast/resets.inc

The pin tables under `Pins`_ and `Pin list`_ hold for the grade unchanged: ``make fast-views-doc`` writes them from
the grade's abstract identical to release 1.3's, and the readback compares the grade's LEF with release 1.3's.

The worst slack of each port group in ``func``, from the grade's flat view and, in parentheses, from its Liberty view,
and its clock insertion delay, are:

.. include:: views_fast/port_timing.inc

.. include:: views_fast/insertion.inc

Compact derivative ``kyllini_sde_compact`` (release 1.5)
--------------------------------------------------------

The compact derivative ``kyllini_sde_compact`` has the function, ports, clock and constraints of releases 1.1 and
1.3 in a smaller outline, for a slot of the chip that cannot take release 1.3 (``runs/compact.rst``). It is
synthesized and laid out afresh, so its GDS, LEF, netlist, SPEF and timing views are its own. Its views are made by
``make compact-views`` into ``build/compact/views`` under the same file names as release 1.3's, so the chip takes
one set as a whole, and ``make compact-views-check`` reads them back and compares the LEF's pins with release 1.3's.

What stays the same: every port, each pin on the same edge and layer and in the same order along that edge as in
release 1.3, the constraints given under `Constraints`_ (clock, port budgets, reset bound of 840 ps and crossings),
the 16 scan chains and their ports, the reserved M7 bands at the same pitch, supply straps of the same width and
pitch on M9, and the release 1.3 function and latency. Its sign-off configuration holds the ports and the pin order
frozen against the release 1.3 layout.

What changes for the chip is listed below. Power and IR drop rest on the SRAMs' typical-only views and are estimates,
from the derivative's whole sign-off run (``runs/signoff_kyllini_sde_compact.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Compact derivative
   * - Outline (die, the LEF's size)
     - 334.8 by 209.52 um (70,147 um2)
     - 300.024 by 187.92 um (56,381 um2)
   * - Core
     - 327.888 by 205.2 um at (3.456, 2.16) um
     - 293.112 by 183.6 um at (3.456, 2.16) um
   * - Pin positions
     - as under `Pins`_
     - release 1.3's, scaled by 0.895 along the west and east edges and 0.894 along the south edge, each on a
       track of the pin layer; the table below lists them
   * - ``VDD`` and ``VSS`` straps on M9
     - 16 each
     - 14 ``VDD`` and 15 ``VSS``, 1.6 um wide at 20.736 um, from y = 2.151 to 185.769 um
   * - Reserved M7 bands
     - 31 bands, 32.7% of the core width
     - 28 bands, 33.0% of the core width, at the same 10.368 um pitch from the core's west edge
   * - Power at the workload, TT
     - 85.0 mW
     - 85.7 mW
   * - Power density
     - 1.21 mW per 1,000 um2 of die
     - 1.52 mW per 1,000 um2 of die
   * - Static IR drop at TT, VDD and VSS (limit 3% each)
     - 1.75% (12.2 mV) and 1.53% (10.7 mV)
     - 1.77% (12.4 mV) and 1.70% (11.9 mV)

A chip floorplan made for release 1.3 takes the derivative by moving the pins of each edge along it in proportion,
since the order and layers are kept. The straps and bands of the chip grid above the block must be placed for the
derivative's outline. The pins by port, in order along each edge, with the first and last pin centre of each port,
are:

.. include:: views_compact/pins.inc

The worst slack of each port group in ``func``, from the derivative's flat view and, in parentheses, from its
Liberty view, and its clock insertion delay, are:

.. include:: views_compact/port_timing.inc

.. include:: views_compact/insertion.inc

The reset bound is shared between the chip and the block as for release 1.3 (see `Clocks and resets`_), with the
derivative's own share:

.. include:: views_compact/resets.inc

Spare cells and revision B1 (release 1.6)
-----------------------------------------

Revision B, ``kyllini_sde_spare``, is the release 1.3 layout with 45 groups of spare cells in free sites
(``runs/spare_metal.rst``). Its function, ports and registers are those of release 1.3, and no cell of release 1.3
moved or changed. Revision B1, ``kyllini_sde_metal``, is B with a change made in the metal layers alone: spare cells
of B are rewired to add STATUS bit 3, DEPTH_STALL, and INFO bits 11:8, REVISION = 1 (:doc:`interface`, section
"Registers"). Software can tell B1 from every other layout by REVISION, which reads 0 there. B1 is the revision to
integrate, and its views are made by ``make metal-views`` into ``build/metal/views`` under release 1.3's file names
and read back by ``make metal-views-check``, whose LEF comparison requires release 1.3's pins and outline.

What stays the same: the outline, every pin's shape, edge, layer and order, the supply straps on M9, the reserved M7
bands, the 16 scan chains and their ports, the clock ports and the port budgets, and the register map apart from the
two new fields. The sign-off configurations hold ports, pins, pin order and outline frozen, B's against release 1.3
and B1's against B, with every cell of B in its place.

What changes for the chip:

* the register map: STATUS bit 3 and INFO bits 11:8, as above. DEPTH_STALL follows ``dep_tready`` and reaches STATUS
  within the status bound of :doc:`interface`.
* the GDS, netlist, SPEF and Liberty views, which are new. The LEF's obstructions differ where spare cells stand and
  where B1's nets run, and its pins and outline do not.
* the ``func`` constraints of B1 (``constraints/kyllini_sde_metal.func.sdc``), which add the spare holding the status
  crossing's bit 19 to the crossing's held data; the hand-off SDC is written from them.
* the scan chains, which hold 94 spare flip-flops more (17,927 in all). The chain lengths are in the flow's scan
  report, and a tester pattern must be generated from B1's netlist.
* power and drop, by less than the estimates' precision (a figure table is in ``runs/spare_metal.rst``).

The worst slack of each port group in ``func``, from B1's flat view and, in parentheses, from its Liberty view, and
its clock insertion delay, are:

.. include:: views_metal/port_timing.inc

.. include:: views_metal/insertion.inc

Low-power revision ``kyllini_sde_lp`` (release 1.7)
---------------------------------------------------

``kyllini_sde_lp`` is the release 1.1 function with more clock gating (:doc:`plan`, section "Power recovery"),
synthesized and laid out afresh in release 1.3's outline, with spare cell groups by the revision B rules. It takes
release 1.3's slot on the die. Its views are made by ``make lp-views`` into ``build/lp/views`` under release 1.3's file
names and read back by ``make lp-views-check``, whose LEF comparison requires release 1.3's pins and outline.

What stays the same: the function, the register map and every port's behaviour, the latency and tile rate, the
outline, every pin's shape, edge, layer and order, the supply straps on M9, the reserved M7 bands, the 16 scan chains
and their ports, the clock ports, the port budgets and the ``func`` constraints. The sign-off configuration holds
ports, pins, pin order and outline frozen against release 1.3.

What changes for the chip:

* power at the workload, about 61 mW against release 1.3's 85.0 mW, most of it from clock gates on the macros' clock
  pins. The figure rests on the SRAM macros' typical-only views and is an estimate (``runs/power_recovery.rst``). The
  supply current drawn by the block per cycle now follows the traffic more closely, since idle macros and registers
  take no clock edge.
* the GDS, netlist, SPEF and Liberty views, which are new. The LEF's obstructions differ, and its pins and outline do
  not.
* the timing at the ports and the clock insertion delay, within the budgets, as in the tables below.
* the scan chains, which hold a different order of 17,927 flip-flops, 94 of them spare; a tester pattern must be
  generated from this revision's netlist.

The worst slack of each port group in ``func``, from the revision's flat view and, in parentheses, from its Liberty
view, and its clock insertion delay, are:

.. include:: views_lp/port_timing.inc

.. include:: views_lp/insertion.inc

The Liberty views' earliest ``clk`` insertion at SS reads 3.5 ps later than the netlist's, and setup at FF in
``func`` 1.4 ps below sign-off, both outside the readback's tolerances (``signoff/pending``).

Pixel-port repair (release 1.8)
-------------------------------

Release 1.8 lays out revision B1 (``kyllini_sde_b1_fix``) and the low-power revision (``kyllini_sde_lp_fix``) afresh
with the pixel-port repair (``runs/pixel_port.rst``). These two are the revisions to integrate. Their pixel port follows
the rules of :doc:`interface`, section "Pixel stream", including the case of a header inside a tile. Releases 1.0 to
1.7, revision B and the layouts of B1 and the low-power revision in releases 1.6 and 1.7 take a header after a tile's
last data beat whatever the buffers hold, and then hold its data beats until blur frees a buffer. After a header that
ends a tile they hold a data beat for one or two cycles.

What stays the same: the function, the register map (REVISION reads 1 in B1 and 0 in the low-power revision), the
latency and tile rate, the outline, every pin's shape, edge, layer and order, the supply straps on M9, the reserved M7
bands, the 16 scan chains and their ports, the clock ports, the port budgets and the constraints of release 1.3. The
sign-off configurations hold ports, pins, pin order and outline frozen against release 1.3.

What changes for the chip:

* ``pix_tready``, as above. A source that presents beats back to back now sees at most the header wait, never a data
  beat, except after a header inside a tile (a framing error) that finds no buffer free.
* B1's ``func`` constraints, which are the release constraints again (``constraints/kyllini_sde.func.sdc``), since no
  spare flip-flop holds the status crossing's bit 19 any more.
* the GDS, netlist, SPEF and Liberty views, which are new. They are made by ``make b1fix-views`` and
  ``make lpfix-views`` into ``build/b1_fix/views`` and ``build/lp_fix/views`` and read back by ``make b1fix-views-check``
  and ``make lpfix-views-check``.
* the scan chains, whose order is new; a tester pattern must be generated from each revision's netlist.

The worst slack of each port group in ``func``, from the flat view and, in parentheses, from the Liberty view, and
the clock insertion delay, are for revision B1:

.. include:: views_b1_fix/port_timing.inc

.. include:: views_b1_fix/insertion.inc

and for the low-power revision:

.. include:: views_lp_fix/port_timing.inc

.. include:: views_lp_fix/insertion.inc

Both readbacks pass every item (``runs/views_readback.rst``, Release 1.8).

Pins
----

Signal pins lie on the west, south and east edges, on M4 on the vertical edges and on M5 on the south edge. The north
edge has none. The table below groups the pins by port, in order along each edge, with the first and last pin centre
of each port. Every pin is listed in `Pin list`_.

.. include:: views/pins.inc

The scan ports are spread along the whole south edge between the other ports, ``scan_in[i]`` beside
``scan_out[i]``, with chain 15 westmost.

Supplies
--------

``VDD`` and ``VSS`` are pins on M9, |strap_count| vertical straps each, |strap_width| um wide and |strap_pitch| um
apart, from y = |strap_bottom| to |strap_top| um. The ``VSS`` straps start at x = |vss_first| um and the ``VDD``
straps at x = |vdd_first| um (left edges). The chip's power grid connects to them from above.

The block's share of the static IR budget is 3% of the supply on each rail at the typical corner (0.7 V), which is
21 mV, as set in :doc:`plan`, section "Layers and power". The chip's grid above the M9 straps has its own share. The
whole sign-off run of release 1.3 (``runs/signoff_kyllini_sde_eco2.txt``) found the following drop inside the block,
the same as releases 1.0 and 1.1 to the figures shown. It rests on the SRAM macros' typical-only power views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - Rail
     - Budget
     - Sign-off static drop, TT
   * - ``VDD``
     - 3% (21 mV)
     - 1.75% (12.2 mV)
   * - ``VSS``
     - 3% (21 mV)
     - 1.53% (10.7 mV)

These two figures belong to that layout and are not regenerated by ``make views-doc``. They must be taken again from
the sign-off run of any later layout.

Reserved M7 bands
-----------------

One third of M7 is left to the chip's north to south routes. There are |band_count| bands, |band_width| um wide at a
pitch of |band_pitch| um, the first from x = |band_first| um and the last from x = |band_last| um, each the full
height of the macro. No shape of the block lies on a band, and the LEF abstract has no obstruction there, so the
chip's router may use every M7 track inside a band. ``make views`` ends with ``make check-m7-bands`` on the abstract
in ``build/views``, which fails if a band is covered. Outside the bands the abstract's obstructions follow the block's
own shapes on M1 to M9. M8 holds only horizontal supply straps and M9 only the supply pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period or kind
     - Notes
   * - ``clk``
     - 841.7 ps (1.188 GHz)
     - core clock, balanced tree inside the block
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB clock, asynchronous to ``clk``
   * - ``rst_n``
     - active low
     - asynchronous at the pin, released on ``clk`` through a two-flop reset synchronizer
   * - ``presetn``
     - active low
     - asynchronous at the pin, released on ``pclk`` through a two-flop reset synchronizer

Both clocks enter through a single pin each and need no balancing with each other, because every path between them
passes a two-flop synchronizer. Each reset pin reaches only the presets of its own synchronizer and is bounded at
840 ps from the pin in place of a recovery check, with no removal check. The chip must hold both resets inactive
while scan shifts. The least length of each reset, the order of the resets at power-up and the rule that ``pclk`` runs
whenever the core runs are given in :doc:`interface`, section "Resets".

The bound is a ``set_max_delay`` from the pin to points inside the block with no clock, and a Liberty pin can carry
only arcs to an output or checks against a clock pin, so the views cannot hold it. ``write_timing_model`` writes the
synchronizer's recovery against ``clk`` or ``pclk`` in its place, as a ``setup_rising`` arc, which the bound replaces.
A flat chip run takes the bound from the hand-off SDC. A chip run on the Liberty views must apply it to each
instance ``I`` itself, with the part of the 840 ps that the block does not use at SS, where it uses the most (table
below, from the flat view at each corner with the SDC's driving cell)::

    set_max_delay 715 -ignore_clock_latency -to [get_pins I/rst_n]
    set_false_path -hold -to [get_pins I/rst_n]
    set_max_delay 805 -ignore_clock_latency -to [get_pins I/presetn]
    set_false_path -hold -to [get_pins I/presetn]

.. include:: views/resets.inc

The insertion delay of each clock at each corner is given below, from the clock pin to the registers and SRAM clock
pins. "Netlist and SPEF" is the flat view in static timing with the SDC of the corner, whose driving cell and 5%
derates are counted. "Liberty view" is the block's Liberty view under the same driving cell without derates, and
"tree arcs alone" its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at the clock pin's slew. The derates
account for most of the difference (see `Liberty views`_).

.. include:: views/insertion.inc

Scan
----

``scan_en`` is 0 in functional operation and 1 while shifting. There are 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``. The reset synchronizers are in no
chain.

To shift, the tester holds ``rst_n`` and ``presetn`` high, sets ``scan_en`` to 1 and runs both clocks at 5 ns. Each
chain takes ``scan_in[i]`` and moves one bit on each rising edge of its clock, and ``scan_out[i]`` changes after the
rising edge. A chain may invert the shifted data, since the ASAP7 scan flip-flops have only an inverted output. The
length and inversion of each chain come from the layout and are listed by ``make check-scan``, which shifts a pattern
through every chain of the final netlist in simulation. The capture cycle with ``scan_en`` at 0 is timed by the
``func`` constraints.

The ``shift`` constraints of releases 1.0 and 1.1 hold ``scan_en`` at 1 by case analysis. In OpenSTA with the kit's
Liberty that constant makes the condition of the clock gate's conditional ``CLK`` to ``GCLK`` fall arc true, and the
timer then disables the gate's unconditional arc, which is the only one that passes the rising edge. The registers
behind the 39 clock gates would then get no clock, and a ``shift`` session would leave them untimed without a
warning. The ``shift`` constraints of release 1.3 (``constraints/kyllini_sde_eco2.shift.sdc``) therefore leave
``scan_en`` free and give it the scan ports' 1 ns budget against both clocks, as the hand-off views of release 1.2
did. Every register is then timed, and so is ``scan_en`` at each scan flip-flop and clock gate. Both data inputs of a
scan flip-flop are timed, as in the block's sign-off, which disables only the conditional arcs of ``D``. The readback
counts the timed ``D`` and ``SI`` pins of every register in each session and fails on any that is not timed
(``runs/views_readback.rst``).

Timed at its budget, ``scan_en`` missed hold at FF by 13.9 ps on the release 1.1 layout, at registers behind the
blur lanes' clock gates, whose clock arrives about 120 ps after the ``pclk`` edge that the budget counts from
(``runs/eco2_scan_en.rst``). Release 1.3 delays the two branches of the ``scan_en`` tree that reach them, and its
sign-off times ``scan_en`` in ``shift``: the worst ``scan_en`` hold is +12.7 ps at FF, +40.3 ps at TT and +83.8 ps at
SS, and its setup has more than 2.8 ns to spare at every corner. The chip needs to hold ``scan_en`` only to its
budget, a minimum input delay of 0 ps from the mean clock arrival given under `Constraints`_. The worst slack of each
port group in ``shift``, from the flat view and, in parentheses, from the ``shift`` Liberty view, is:

.. include:: views/port_timing_shift.inc

Port budgets
------------

The budgets below are the time outside the block, counted from the mean clock arrival at the block's registers, as
in :doc:`plan`, section "Timing budgets". The hand-off SDC writes each as a plain number at each corner (see
`Constraints`_).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``pix_*``
     - ``clk``
     - 340 ps in and out
     - 1 ns
   * - ``lum_*``
     - ``clk``
     - 460 ps in and out
     - 1 ns
   * - ``dep_*``
     - ``clk``
     - 380 ps in and out
     - 1 ns
   * - ``apb_*``
     - ``pclk``
     - 5 ns in and out
     - 1 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 100 ps in and out
     - 1 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 6 ns in and out
     - 1 ns
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - 0 by case analysis
     - 1 ns

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF. The table below gives the worst
slack of each port group at these budgets in ``func``, setup and hold, from the flat view with its SPEF and, in
parentheses, from the Liberty view with the chip's 5% derates applied to it.

.. include:: views/port_timing.inc

Constraints
-----------

The constraints of the block count each budget from the register nearest the mean clock arrival, a figure that only
the layout gives. The hand-off SDC, one file for each mode and corner, is plain SDC written by
``scripts/plain_sdc.py`` from ``constraints/kyllini_sde.func.sdc`` and ``constraints/kyllini_sde_eco2.shift.sdc``,
the source files that the release 1.3 sign-off reads. The clocks, case analysis, drive, load, derates and exceptions
are those of the source. (The views of releases 1.0 and 1.1 are made from ``constraints/kyllini_sde.shift.sdc``,
without its case analysis on ``scan_en`` and with the lines of ``constraints/kyllini_sde.shift.handoff.sdc`` added.) Each port delay is the budget plus
the measured arrival at an input, and the budget minus it at an output. A ``-max`` delay takes the reference
register's late arrival and a ``-min`` delay its early one, which is how the source's ``-reference_pin`` delays are
timed. A comment above the first delay of each clock gives the mean arrival, the reference register and both
arrivals, as ``flow/scripts/clock_arrivals.tcl`` measured them on the final layout with the corner's libraries.
The table below gives the arrival that each budget counts from, by mode and corner. An input's delays are its budgets plus
the late (``-max``) and early (``-min``) arrival, and an output's are its budgets less them.

.. include:: views/arrivals.inc

The generator accepts only SDC commands, object queries and the clock arrival of the source's helper. Any other
command or substitution stops it, so that nothing outside SDC reaches the hand-off files.

Liberty views
-------------

There is one Liberty view for each mode and corner, ``kyllini_sde_<corner>.<mode>.lib``, with the library name
``kyllini_sde_<corner>_<mode>``. Each is written in a session of its own by ``flow/scripts/timing_view.tcl``, from
the final database with the hand-off SPEF, the corner's libraries and the plain SDC of the mode and corner without its
``set_driving_cell`` line, because the model would otherwise count the driving cell into every arc. Clocks are
propagated. With several corners loaded in one session every view would get the slow corner's clock-to-output times.
The ``func`` views have ``scan_en`` at 0 and carry no arc on it. The ``shift`` views time ``scan_in``, ``scan_out``
and ``scan_en`` against ``clk`` and ``pclk`` at 200 MHz with the 1 ns budgets, and the other ports at their ``shift``
budgets.

Each arc is given twice, and the group with an ``sdf_cond`` holds the early times. The arcs are the block's own delays
without the on-chip variation derates of the SDC, so the chip applies its derates (5% early and late on cells and
nets) to the block's arcs as to any cell. With them the view's output slacks agree with the flat view's within 1 ps,
and its input slacks are the same or lower, as the tables under `Port budgets`_ and `Scan`_ show. The readback fails
if a view is more than 1 ps more optimistic than the flat view at any port, or leaves a port check out. Setup and hold are given against the rising edge of ``clk`` or ``pclk`` at the block's
pin, and the clock tree appears as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - How it is made
   * - ``kyllini_sde.gds``
     - all
     - the layout flow's stream of the final layout with the standard cells merged. The SRAM macros are empty cells,
       because the platform ships no layout of them.
   * - ``kyllini_sde.lef``
     - all
     - the layout flow's abstract of the final layout, with the reserved M7 bands open
   * - ``kyllini_sde.v``
     - all
     - ``write_verilog`` of the final database, without supply pins, and without fill and tap cells, which have no
       function
   * - ``kyllini_sde.spef``
     - all
     - OpenROAD's extraction of the final DEF with the platform's rules and via resistances
       (``flow/scripts/extract_handoff.tcl``)
   * - ``kyllini_sde_ss.func.lib``, ``kyllini_sde_ss.shift.lib``
     - SS, 0.63 V, 100 C
     - ``write_timing_model`` with the SS libraries alone, one session a mode
   * - ``kyllini_sde_tt.func.lib``, ``kyllini_sde_tt.shift.lib``
     - TT, 0.70 V, 25 C
     - as for SS, with the TT libraries
   * - ``kyllini_sde_ff.func.lib``, ``kyllini_sde_ff.shift.lib``
     - FF, 0.77 V, 0 C
     - as for SS, with the FF libraries
   * - ``kyllini_sde_ss.func.sdc``, ``kyllini_sde_tt.func.sdc``, ``kyllini_sde_ff.func.sdc``
     - each its own
     - the functional constraints as plain SDC
   * - ``kyllini_sde_ss.shift.sdc``, ``kyllini_sde_tt.shift.sdc``, ``kyllini_sde_ff.shift.sdc``
     - each its own
     - the scan shift constraints as plain SDC

One SPEF serves every corner. The platform's extraction rules hold a single RC model, and the corners differ in their
cells alone. The sign-off command likewise times SS, TT and FF on one extraction of the layout. The hand-off SPEF is
made by the same extractor with the same rules, model and via resistances as sign-off's, from the final DEF, and
agrees with sign-off's extraction of the same layout net for net (``make views-spef``, ``runs/handoff_spef.rst``).
The layout tool's own extraction (``flow/scripts/extract.tcl``), which the flow's timing reports use, reads 6% more
total capacitance and is not handed off.

Rebuilding the views
--------------------

The views and this document's layout figures are rebuilt from the final layout as follows. The commands below
take the release 1.0 layout in ``build/pnr``. The figures of this document are those of release 1.3, made by the
same commands with the ``eco2-`` prefix (``make eco2-views``, ``make eco2-views-check``, ``make eco2-views-doc``)
from its layout in ``build/eco2/pnr`` into ``build/eco2/views``, compared with the recorded release 1.3 sign-off run.
The ``eco-`` prefix makes those of release 1.1 from ``build/eco/pnr``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make views``
     - writes the files above into ``build/views``, rebuilding any layout stage that is out of date first, and ends
       with the M7 band check of the layout and of the abstract
   * - ``make views-check``
     - reads every view back in fresh sessions, the LEF and GDS in KLayout, and the netlist, SPEF, Liberty and SDC
       in OpenSTA, one session for each mode and corner. It compares them with each other and with the recorded
       sign-off run, notes the flow's timing reports beside them, writes ``build/views/check/results.json``, and
       for release 1.3 fails if ``doc/views`` no longer matches the views.
   * - ``make views-doc``
     - writes the tables and figures of ``doc/views`` from the LEF, the DEF and the readback
   * - ``make views-spef``
     - compares the hand-off SPEF with the extraction of a sign-off run of the same layout
       (``build/signoff/<name>/parasitics/SS.spef``), and fails if the total capacitance differs by more than 1% or
       fewer than 95% of the nets agree within 5%

On a new layout the three run in that order, and the changed files in ``doc/views`` are committed with it. The IR
figures under `Supplies`_ are taken from the new sign-off run by hand.

Known limits
------------

- The SRAM macros have a typical view only. Their paths are timed with a 10% derate at every corner, and every figure
  that involves them (macro timing, power, IR drop, leakage) is an estimate. They are empty cells in the GDS, and DRC
  and LVS take them as black boxes under their LEF.
- A first guide beat that arrives inside another guide tile while no result table is ready waits, with ``lum_tready``
  low, until a table is ready, and its depth beat follows 7 cycles after that (:doc:`interface`, section "Depth
  stream"). A stitcher that aligns depth to luma on a fixed delay loses that alignment for such a tile.
- The pixel port of every layout before release 1.8 takes a header with no free buffer after a tile's last data
  beat, and then holds that tile's data beats (see `Pixel-port repair (release 1.8)`_).
- The Liberty views leave out the exceptions with ``-through`` or ``-to``, so the crossings' bounds are not in the
  model, and the resets' bound is the chip constraint under `Clocks and resets`_. The model may be tighter than the
  block at the crossings.
- Nothing is open in ``signoff/pending`` for the last whole sign-off run.

Pin list
--------

.. include:: views/pin_list.inc
