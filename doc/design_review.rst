Design review
=============

The plan was reviewed against the requirements before design work began, and again after a second reading of the plan
raised four more cases (S1 to S4). Each finding below was worked through a concrete case, the plan was changed, and the
change is in the specification (:doc:`plan`). The last column names the bench run (``+test=NAME``), assertion or layout
run that covers the finding. A finding whose test or run has not passed yet is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Merge reads slot k on bank k mod 4 and writes 5 cycles later. A one-cycle input gap between two runs makes the
       second run's reads of slots 0 to 3 meet the first run's writes of slots 4 to 7 on the same banks.
     - high
     - The bank of each merge read comes from a free-running two-bit cycle counter, and the write follows its read by
       5 cycles, which is not a multiple of 4.
     - ``gaps`` (random gaps of 1 to 3 cycles at every beat), the bank-port assertions, ``workload``
   * - R2
     - With a read lag of 5, a blur lane that moves to a line whose first vertex has the other bank bit 0 reads and
       writes one bank in the same cycle. Stalling there would take blur to about 17,400 cycles at 8 iterations.
     - high
     - Serpentine walk. Both lanes take the next line in reverse whenever going forward would repeat the bank bit 0 of
       the previous read. The lag is now 7 (a sample register after the crossbar, for timing), which is odd as well;
       a lag of 6 was simulated once and the bank-port assertion stopped the ``iterations`` run.
     - Bank-port assertions over every tile at 8 iterations, and the measured tile rate in ``workload``
   * - R3
     - Supply via stacks from an M9 strap land on reserved M7 tracks at every rail, leaving the chip about 27% of M7
       instead of a third.
     - high
     - Reserved M7 bands over one third of the core width are created as obstructions before the power grid, and via
       stacks stand only between bands.
     - Floorplan check (no block shape on a band), LEF abstract with the bands open
   * - R4
     - A single hand-off register takes run j+1 at h+8 while slots 5 to 7 of run j are still being added, so run j+1's
       sums land in run j's vertices.
     - medium
     - Two-entry hand-off queue, and each read carries its own bin's sums and count down the merge pipeline.
     - ``merge`` (neighbouring cells differ only in the bins of slots 5 to 7), ``workload``
   * - R5
     - The platform's models of both SRAMs are an empty black box or OR new data into the word, so the clear leaves X
       and merge stores old | (old + sum).
     - medium
     - Behavioural models of both macros with the same pins, overwrite on write and one cycle of read latency, named as
       the macros' models in the sign-off configuration.
     - Every bench run on RTL and netlists (a merge result depends on overwrite)
   * - R6
     - With ``dep_tready`` low through reset, a gated output register never loads its reset value; a ready that rises
       in reset accepts a beat on the reset edge.
     - medium
     - The clock gate wrapper ORs the unit reset into its enable, registered ready and valid outputs are held low in
       reset, ``pready`` is low until the APB logic is out of reset.
     - ``core_reset`` with the sink stalled, ``apb_reset``, the four-state reset simulation
   * - R7
     - ``rst_n`` alone at guide beat 6,000 leaves the source with 10,384 beats of the tile, which slice would take as
       the next tile.
     - medium
     - ``lum_tuser[0]`` marks the first guide beat of a tile, and the guide port drops beats until one carries it after
       a reset or framing error.
     - ``core_reset``, ``framing`` (``lum_tlast`` early and late)
   * - R8
     - ITERATIONS is written as 2 and ``rst_n`` pulses alone. The core copy returns to its default and the next tile is
       blurred with the wrong count.
     - medium
     - The APB side repeats the settings transfer whenever one completes, and no tile enters blur until one transfer has
       completed since the core reset.
     - ``iterations``
   * - R9
     - Two rows of banks leave a 35 um middle band of about 1,000 horizontal tracks for about 1,860 crossbar wires.
     - medium
     - Two vertical bank columns around an engine column, crossbar on M5 and M6 over the banks, only the used record
       bits routed.
     - Global route after placement (overflow on M4 to M6)
   * - R10
     - In shift mode the ICG passes no edge in the timer when its test enable is held at 1, so a flow that holds
       ``scan_en`` repairs no hold behind clock gates.
     - medium
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes hold it by case analysis.
     - Sign-off hold in ``shift`` at the fast corner, scan shift simulation
   * - R11
     - A core reset between a status request and its capture on the APB side clears the data register mid-capture.
     - low
     - The data-hold registers of both crossings have no reset and load only when a transfer starts.
     - ``status``
   * - R12
     - Macro input hold of 50 ps on 2,404 inputs needs about 12,000 delay cells if the input registers are clocked
       with the macros.
     - low
     - SRAM clock pins are clocked earlier than their input registers, paid for by the read path's slack, and the
       remaining hold buffers are counted in the cell count and Vt shares.
     - Hold-buffer count after the clock tree, Vt shares
   * - S1
     - Three tiles are in flight, so after ``rst_n`` alone the pixel port resumes at tile 13 and the guide port at tile
       11. Slice pairs them, and every later tile is two off with valid bits set. A lost header gives an offset of one.
     - high
     - A 4-bit tile tag in the pixel header (bits 15:12) and in ``lum_tuser[4:1]``. Slice drops tables older than the
       guide tile and answers guide tiles older than the table with invalid depth.
     - ``tags``, ``core_reset``
   * - S2
     - An early ``pix_tlast`` leaves partial sums in the buffer. A second tile splatted into it wraps the 9-bit counts.
     - medium
     - Every started tile passes through blur and decide with its results forced invalid, so its last pass clears the
       buffer and each header yields one result table.
     - ``framing``
   * - S3
     - Slice blends a valid bin with an invalid one, and the plan gives neither the value nor the valid bit.
     - medium
     - With weight 0 the lower bin alone is used. Otherwise both valid bins are blended, a single valid bin is used
       alone, and the pixel is invalid when neither is valid.
     - ``extremes`` (guide sweep over sparse cells), model unit tests
   * - S4
     - A four-cycle ``rst_n`` pulse while the APB side is about to capture a status transfer lets the core start a new
       transfer that reloads the data register during that capture.
     - low
     - After ``rst_n`` the status request stays low until the 256-cycle buffer clear is done (about 21 ``pclk``
       periods) and the synchronized acknowledge is low. The APB side waits 4 ``pclk`` cycles after ``presetn`` in
       the same way.
     - ``status``

Release 1.1 change
------------------

Release 1.1 changes slice and tile control so that a first guide beat inside another guide tile reaches its depth
beat in 7 cycles (:doc:`plan`, section "Slice latency"). The change was reviewed in the same way before it was
written, from the requirements and these documents alone. The review worked every row of the tables "Tiles and tags"
and the guide rows of "Framing errors" in :doc:`interface` cycle by cycle, but not the pixel rows. Findings that the
design already answers are kept with the reason, since the description of the change left those parts out.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A read of the old table's next cell is still pending when a first beat inside the tile is taken. Routed to
       the next table in the cycle of the release, it reads a wrong address there, and the next table's first cell
       comes a cycle later (8 cycles).
     - high
     - None needed. Every release that a guide beat causes also restarts the record fetch at cell 0, word 0, and
       cancels the reads in flight. The release after the last cell of a table comes when no read of that table is
       left. An assertion in slice holds that a read in the cycle of a release has address 0.
     - ``framing``, ``tags`` (assertion in every run)
   * - E2
     - A first beat inside a tile whose tag is newer than the next table's (diff 1 to 7): both words of that table
       are read before the compare, and the beat could leave stage 1 with a record of a table it does not belong to.
     - high
     - None needed. The compare is made in the cycle after the release, two cycles before the first word returns,
       and a newer tag releases that table too and cancels both reads. The beat then waits for the following table.
     - ``framing``, ``tags`` (depth beats compared with the model)
   * - E3
     - Data that returns after a table was released unused could be taken as the first cell of the next table.
     - medium
     - None needed. The release that follows a mismatch cancels the reads in flight. The release after the last
       cell keeps them, since they belong to the next table.
     - ``tags``
   * - E4
     - The documents said that a framing first beat releases "the old table", which is wrong when that table was
       released early, when the beat is taken in the cycle of that early release, and when the tile is answered
       invalid.
     - low
     - Slice releases a table only while the current tile holds it, and a release in the same cycle as the early
       release is the same pulse. The text in :doc:`interface` now says so.
     - ``framing``, ``tags``
   * - E5
     - :doc:`interface`, :doc:`plan` and :doc:`integration` still gave 8 cycles, and the wait of a first beat for
       the first cell of its table was missing from the causes of ``lum_tready`` low.
     - low
     - Text changed in all three. The latency of a beat that waits for a table is given from the cycle in which the
       table becomes ready.
     - Review of the documents

Release 1.3 change
------------------

Release 1.2 timed ``scan_en`` in ``shift`` in the hand-off views, which the sign-off modes of releases 1.0 and 1.1
hold constant, and found one finding that R10's fix had left open. Release 1.3 mends it in the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - Timed at the scan ports' budget, a ``scan_en`` change counted from the mean ``pclk`` arrival reaches the
       registers behind the blur lanes' clock gates, clocked about 120 ps later on ``clk``, over the shortest
       branches of its tree: hold at FF missed by 13.9 ps on 256 ``SE`` pins. The flow's SDC excepts ``scan_en``
       from hold (R10) and the sign-off modes hold it by case analysis, so neither the layout's hold repair nor
       sign-off saw these paths.
     - medium
     - Release 1.3: a delay cell at the head of each of the two ``scan_en`` branches short of 8 ps at FF (HB3xp67
       and HB1xp67), placed beside the branch buffer on the release 1.1 layout. The release 1.3 ``shift``
       constraints time ``scan_en`` at its budget, so sign-off judges it.
     - Whole sign-off run of release 1.3 (``runs/signoff_kyllini_sde_eco2.txt``, hold in ``shift`` at FF), its
       configuration failing on the release 1.1 layout (``runs/signoff_eco2_on_release_1.1.txt``),
       ``make eco2-views-check`` (``scan_en`` in the netlist and the ``shift`` Liberty views), ``runs/eco2_scan_en.rst``

Speed grade ``kyllini_sde_fast``
--------------------------------

The grade's section of the specification (:doc:`plan`, "Speed grade ``kyllini_sde_fast``") was reviewed before its
first full layout by a reviewer who had no part in it and got only the requirements and the documents. The table
keeps the findings, G1 to G5. The reviewer found no fault in the IR drop at the higher frequency, the SRAM read
path, scan shift, hold at FF, the Vt cap and floor, leakage, or the tile rate and slice latency, which are counted
in cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The guide port needs 56 ps at the tree and about 20 ps more for routing, and the useful skew at the
       capturing registers is capped at 70 ps, of which the early clock under OCV keeps 66.5 ps. The review took
       the mean clock arrival to be the port registers' mean, which would move 23 to 29 ps with them. The mean of
       the port budgets is taken over every register of ``clk`` (about 17,800), so it moves by about 0.2 ps, but
       the skew is bounded more tightly by sign-off's window for port registers (G2).
     - high
     - The skew stays within the window, and the rest comes from the repair: the grade's leakage recovery may not
       add to the total negative slack (``LEAKAGE_TNS_GUARD``), so the paths that the skew and the repair meet stay
       met, and the grade's synthesis takes the longest search and the speed goal. The RTL is unchanged.
     - Attempts 1 to 4 of the run record "Speed grade" (``runs/fast_grade.rst``); whole sign-off run of the grade
   * - G2
     - The plan gave no limit for the skew at port registers. Sign-off holds every register on a port path within
       5% of the period of the mean arrival, 37.9 ps at 757.5 ps, and a 70 ps delay takes a guide register well
       past it. ``lum_tready`` is driven by one of the delayed registers, so its output path loses the same delay.
     - medium
     - ``PORT_SKEW_WINDOW`` (30 ps) bounds the delay at every corner; ``lum_tready`` and every other output is
       timed at its budget in the flow and in sign-off.
     - Sign-off ``clocks`` and ``slack``; ``make fast-checks`` (``check-port-skew``)
   * - G3
     - The grade's bound on the reset inputs and the crossings is 757 ps, and :doc:`integration` shares out 840 ps
       between the chip and the block for release 1.3. The chip figures of the release grade leave the grade 83 ps
       over its bound.
     - medium
     - :doc:`integration` gives the grade's bound and the block's own share, measured on the grade's layout.
     - ``make fast-views-check`` (reset and crossing bounds in the views); sign-off ``sdc`` and ``slack``
   * - G4
     - :doc:`interface` gives the settings and status lag as about 70 core cycles. That figure comes from ``pclk``
       periods and is 78 cycles at 757.5 ps.
     - low
     - :doc:`integration` gives the lag of the grade in ``clk`` cycles and in time. The grade's bench runs with
       ``clk`` at 757.5 ps (``+period_ns=0.7575`` in ``fast/design.json``), and its status and settings windows
       are counted in time, not in ``clk`` cycles.
     - The 11 bench runs at 757.5 ps in the grade's sign-off (``bench``, ``gatesim``, ``coverage``, ``mutants``)
   * - G5
     - The floorplan stage derives the outline from the netlist, so a larger netlist would move the die over the
       71,640 um2 goal and every pin with it.
     - low
     - The grade keeps the release 1.3 outline script as it is (``make -o flow/outline.tcl``) and its
       utilization is checked against the same target.
     - ``make fast-placed-check``; sign-off ``frozen`` (outline, pins, pin order) and ``goals``

Compact derivative ``kyllini_sde_compact``
------------------------------------------

The derivative's section of the specification (:doc:`plan`, "Compact derivative ``kyllini_sde_compact``") was
reviewed by a reviewer who had no part in it and got the requirements, the documents and the data of the first
layout. The first layout (attempt a0 of ``runs/compact.rst``) had already been routed and signed off when the
review ran, since a full layout takes minutes. No finding called for a change of the layout. The table keeps the
findings, C1 to C6. The reviewer also worked through, without a fault, the outline arithmetic, the region widths and
their cell densities (44% west, 47% engine column, 38% and 47% in the channels, 22% in slice at placement), the
pins' edges, layers and order against release 1.3, macro grid, orientation and halos, the M7 bands, the clock tree
(port registers within 13.6 ps of the mean at SS), hold at FF with ``scan_en`` timed, the scan chains (15 of 1,182 or
1,183 flops on ``clk`` and 92 on ``pclk``), the Vt mix and power.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The outline script rounds the height to 2.16 um and takes the width from the area, so near 183 um one height
       step moves the ratio by about 2.4%. A netlist of 9,429 to 9,556 um2 or of 10,253 to 10,381 um2 (3% below,
       4% above the derivative's 9,833) gives a core and die more than 1% off 1.6 to 1, which the floorplan check
       fails. The goal of 57,600 um2 is only exceeded from 10,591 um2. The plan also said that rounding moves the
       height by one row pitch, where it moves it by up to 1.08 um.
     - low
     - The outline is generated once from the derivative's netlist and committed. The plan now gives the netlist
       areas for which the outline holds, and corrects the rounding figure.
     - ``make compact-placed-check`` in CI; sign-off ``goals`` (``die_area_um2``)
   * - C2
     - The derivative lowers the south band's minimum to 5 um but keeps the 6 um soft blockages at the channel
       mouths. Today they cover 6.0 of the band's 7.584 um under the channels. A netlist of 8,740 to 9,428 um2
       would give a 181.44 um core, a 5.42 um band, and blockages reaching below the core.
     - low
     - None for this netlist. The plan states the margin, and a new netlist takes a new outline, whose floorplan
       is checked again.
     - ``make compact-placed-check``; the floorplan log's region line
   * - C3
     - The plan estimated the static drop near 2.2% by scaling release 1.3's drop with the power density, and
       placed the drop in the standard-cell rails. Sign-off measured 1.77% on VDD and 1.70% on VSS, the worst
       nodes at the SRAMs' supply pins (``buffer[1].bank[0]``, ``result_table[0]``). The worst standard-cell nodes,
       1.54% and 1.49%, lie on rails fed from one end between an M7 stripe and a bank halo. The macros' 18 mW did not
       move, so the power density argument overstated the rise.
     - low
     - The plan now gives the measured figures and where the drop lies. The grid is unchanged.
     - Sign-off ``ir`` on the derivative's layout (``runs/signoff_kyllini_sde_compact.txt``)
   * - C4
     - The plan said that the crossbar's demand does not change with the outline and stays within two thirds of
       the supply. Its own table has stack 2 at 1,851 crossing nets, 66.9% of 2,765 tracks. The narrower engine
       column pushed logic into the channels: the east channel holds 68% more cell pins than in the release
       placement, and its cells fill 61% of its free rows (65 to 72% between y = 10 and 80 um), with
       ``PLACE_DENSITY`` at 0.62. The overflow edges were also misplaced in the text: the 11 west-channel edges lie
       along bank 2 of buffer 1 only, and 6 vertical edges lie 6 to 8 um inside the channels.
     - low
     - The plan now says where the engine logic went, gives the channel density, and names the means for a larger
       netlist (a density screen in the east channel, or a wider engine column). The layout routed with no
       violation.
     - ``scripts/route_supply.py`` and the global route congestion report of each attempt
   * - C5
     - The floorplan section said that the channel cells at each corridor mouth are held to 40% density. The soft
       blockages of ``flow/scripts/keepouts.tcl`` have no density limit, and the mouths hold 1 to 6% of cell area
       in both the release and the derivative.
     - low
     - The text now says that the mouths are kept nearly free of cells.
     - ``make compact-placed-check`` (soft blockages at the mouths)
   * - C6
     - :doc:`integration` described the supply pins by one strap count, where the derivative has 14 VDD and 15 VSS
       straps on M9 (release 1.3: 16 of each), and had no section on the derivative's outline, pins and drop.
     - low
     - :doc:`integration` has a section on the derivative with its outline, strap counts, pins and drop, from its
       views (``doc/views_compact``).
     - ``make compact-views-check`` and ``make compact-views-doc``

Spare cells and the metal-only ECO
----------------------------------

The specification of revisions B and B1 (:doc:`plan`, "Spare cells and metal-only ECOs", and the DEPTH_STALL and
REVISION fields of :doc:`interface`) was reviewed by a reviewer who had no part in it and got the requirements, those
documents and the kit's cell views. A first insertion trial ran while the review was under way, and the layout of
revision B that is signed off was built after the fixes below. The reviewer also worked through, without a fault, the
region widths from the macro positions, the group count, the tie nets' fanout (25, or 31 in the groups beside the APB
registers, with no fanout or capacitance limit on the tie cell), and the port register's slack after the 380 ps
budget of ``dep_tready``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - "Within about 70 core cycles" is one handshake of the status crossing, not the worst case. A stall one cycle
       after a transfer starts waits for that handshake's four legs (two synchronizations into each clock) and then
       its own transfer, about 126 core cycles plus the two new register stages. A testbench bound of 70 fails on
       correct RTL, and the STATUS text of the earlier releases has the same fault.
     - high
     - :doc:`interface` gives the bound as 12 ``pclk`` cycles plus 10 core cycles (about 150 core cycles) for
       DEPTH_STALL, and 12 plus 8 for the other bits, and says that a read before then may return either value.
     - ``+test=depth_stall`` of the revision B1 bench
   * - M2
     - The held bits were planned as an AND-OR and one inverter each. With the kit's inverted flip-flop output fed
       back, ``AO22(s, a, ~s, QN)`` gives the complement of the held value, so the bit toggles every cycle while
       the select is low. Each held bit needs a third cell, and a group's two flip-flops and one mux need three
       inverters where the group had two.
     - medium
     - Each held bit is an AND-OR and an inverter on the register's output, which feeds back the true value, with
       the select taken in both polarities from the crossing's existing nets. Each group holds four inverters.
     - Sign-off ``equiv`` of revision B1 against the resynthesized patched RTL
   * - M3
     - The mapper takes cells by kind. The south part of B1 needs two AND-ORs, at least four inverters for the two
       muxes and three more inversions, so it draws on a third group 65.6 um away, beyond the plan's own 52 um
       limit, and a second change of the same size finds no AND-OR near the APB registers.
     - medium
     - The two groups beside the APB registers carry a second AND-OR, two more inverters, two more NORs and one
       more AND-OR-invert and OR-AND-invert with their ``pclk`` flip-flops. B1's south cells all map into those two
       groups, and the spare report on B1 measures what is left near them.
     - ``build/metal/pnr/metal_spares.txt`` of the revision B1 ECO stage (run record)
   * - M4
     - The detour model let the spare buffer drive the whole 105 um. In a detour an x1 cell drives at least one leg
       at about 6.4 ps/fF, so at 52 um a detour through a spare gate costs about 150 ps, not 84. The full-path
       distance is about 490 um, not 440, and the die's half perimeter is 544 um, not less.
     - medium
     - The plan's model now has one x1 leg and one buffered leg, a budget of 150 ps, and spare buffers about 70 um
       apart on longer new nets, which the ECO stage inserts. The spare report fails above 52 um.
     - ``make spare-report``; sign-off ``timing`` of revision B1 (the port register's buffered net)
   * - M5
     - A spare flip-flop on a clock leaf adds its pin and a stub of up to about 33 um (4.8 fF). That delays the
       leaf's other sinks by about 8 ps at SS and 3.5 ps at FF, which costs setup on paths launched from the leaf
       and hold on paths into it, with no cell of release 1.3 allowed to change. "No added skew" held only between
       the spare and the flip-flop after it.
     - medium
     - The plan states the effect. A first build put three pairs on one leaf in slice, with 107 um of stubs, and
       the worst setup path, launched from that leaf, fell from +31.6 to +15.0 ps. A leaf now takes one pair at
       most, and a gated leaf counts 30 um farther. Sign-off times revision B in both modes at every corner, and the
       release 1.3 figures stand beside it.
     - Sign-off ``timing`` of revision B (``runs/signoff_kyllini_sde_spare.txt``)
   * - M6
     - At the first edge with ``rst_n`` low, ``dep_tvalid`` can still be 1 before that edge, so the rule "set at an
       edge with ``dep_tvalid`` = 1 and ``dep_tready`` = 0" says set, while the reset table said no such edge sets
       it. A stall shortly before ``rst_n`` falls may still be carried by a transfer under way, and stalls while
       ``presetn`` is low wait and set STATUS afterwards. None of this was stated.
     - medium
     - :doc:`interface` counts only edges with ``rst_n`` high, allows either outcome for a stall within the status
       bound before ``rst_n`` falls, and states that events pend across ``presetn`` and arrive after it.
     - ``+test=core_reset`` and ``+test=apb_reset`` of the revision B1 bench
   * - M7
     - Nothing checks that the nets that B adds and B1 changes stay off M1, the power layers and the reserved M7
       bands. The frozen check on base layers compares cells, not wires, and B's frozen placement might count the
       removed fill cells as removed start cells.
     - medium
     - B routes its nets and B1 its changed nets on M2 to M7. B1's ``[frozen]`` keeps base layers and holds V7,
       M8, V8 and M9 unchanged. M1 cannot be held, since every new connection to a cell pin lands a V1 via on it;
       the changed nets of B1 carry 312 V1 vias and no M1 wire. The own M7 band check runs on both layouts. B's frozen check passed with
       placement kept and no exception, since the refilled fill cells take the names and places of those they
       replace wherever no spare stands.
     - Sign-off ``frozen`` of revisions B and B1; ``make spare-checks`` and ``make metal-checks`` (M7 bands)
   * - M8
     - The new crossing bit runs between spare instances, whose names match no entry of the crossing list, and
       equivalence must match a register that the ECO may store inverted.
     - low
     - The B1 configuration lists the two spares that hold the crossing's new bit by name under the crossings of
       the status crossing, and the change list names each spare after the register that it implements.
     - Sign-off ``crossings`` and ``equiv`` of revision B1
   * - M9
     - The plan's 630 cells left out the ``pclk`` flip-flops, and "ahead of the nearest ungated flip-flop" chose the
       chain where the text also said "whichever chain passes nearest".
     - low
     - The plan counts every cell (738, 1.2%) and gives one rule: the nearest scan flip-flop of the clock, with a
       gated leaf counted 30 um farther.
     - ``make spare-report`` (cells by kind, region and clock)
   * - P1
     - The low-power layout used the release flow constraints, whose hold false path from ``scan_en`` leaves the
       test enables of 39 new clock gates and the scan enables of 3,044 newly gated flip-flops without hold repair,
       while sign-off times ``scan_en`` in ``shift``. The first sign-off run of the revision missed hold at FF by
       40.8 ps on 961 ``scan_en`` endpoints.
     - high
     - The revision is laid out with the flow constraints that time ``scan_en`` (those of the compact derivative,
       the release's with ``scan_en`` timed).
     - Sign-off ``slack`` of ``kyllini_sde_lp``, ``shift`` hold at FF and TT; ``make lp-scan-en``
   * - P2
     - A macro clock gate adds its delay to the macro's clock, which comes off the lead that meets macro input hold,
       and the plan gave neither the hookup of the gate nor the cost. In the first layout the gate stayed by the port
       logic as ICGx1 and drove the macro pin over a long wire: the macros trailed their input registers by up to
       50 ps and hold at their inputs missed by 130 ps after the clock tree. "SRAM timing" also had the lead paying
       from the wrong path.
     - medium
     - The clock tree stage moves each macro's gate to the macro pin, sizes it ICGx4 and hangs its clock pin on the
       tree by the release's macro hookup. The SRAM timing text is corrected.
     - The clock tree stage's leads (``build/lp/pnr/logs/4_1_cts.log``), sign-off hold at the macro inputs, hold
       buffers at the macros in the run record
   * - P3
     - The plan counted 114 increment flops per bin while ``increment`` has 112, and a beat whose costs are all 0 must
       still open the run gate through its count, or ``run_counts`` misses the hits.
     - medium
     - The plan names both groups, 112 cost bits and the 2-bit count, and the gate enables OR all 114.
     - Sign-off ``rtl`` against the release 1.1 sources (``make lp-rtl-against-1.1``), in which no splat register is
       among the points not proved, and the bench case ``+test=gaps +case=counts``
   * - P4
     - 3,044 flip-flops behind new gates take a later clock, which moves the mean clock arrival that the port budgets
       count from, and the plan budgeted none of it.
     - medium
     - The plan notes the shift, and the port skew check and sign-off's port budgets judge it on the layout.
     - ``make lp-checks`` (port clock skew), sign-off ``slack`` port items
   * - P5
     - The limit is met only through the macro gates, whose 20.4 mW rests on the typical-only fakeram view. Without
       them the estimate is 81 mW, and the merge pipeline, the next standard-cell means, reaches only 78 mW.
     - medium
     - The plan and the README mark the revision's power as an estimate and give the break-even saving of the macro
       gates, 8.9 mW.
     - The run record's power table, with the macros' Liberty power apart
