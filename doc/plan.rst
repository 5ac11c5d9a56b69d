Kyllini-SDE specification
=========================

Kyllini-SDE is the bilateral-grid stereo depth engine of the 16-camera capture processor. It takes rectified left and
right luma, two pixels a cycle, builds a cost volume on a bilateral grid, blurs it, picks a sub-pixel disparity for
each grid vertex and slices the result back to pixels against a guide luma stream. The method is the bilateral-space stereo of "Exploring
Computation-Communication Tradeoffs in Camera Systems", section "Case study: real-time virtual reality video",
subsections "Depth maps from bilateral-space stereo" and "BSSA accelerator design on FPGAs" (splat, blur, slice). The engine is one hard macro on ASAP7, ``kyllini_sde``, implemented flat with ten SRAM macros, and the die has
four instances of it. Each instance serves four adjacent camera pairs of 3840 by 2160 pixels at 60 frames a second,
interleaved by tile. The core clock ``clk`` runs at 1.188 GHz (841.7 ps), twice the cameras' 594 MHz pixel clock.

Ports, stream formats and registers are specified in :doc:`interface`. This document gives the arithmetic, the tile
pipeline, the memories, clocking and resets, and the floorplan with the derivation of its sizes.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - ``CANDIDATES`` (C)
     - 16 (legal 12 to 16)
     - Disparity candidates per vertex. The search range follows it, the tile rate does not.
   * - Tile
     - 256 x 128 pixels
     - 128 beats of two pixels per row, 16,384 beats per tile
   * - Grid cell
     - 16 x 16 pixels
     - 16 x 8 cells per tile
   * - Luma bins
     - 8
     - bin ``L >> 5``, centres at 16 + 32 b
   * - Vertices per tile
     - 1,024
     - 16 x 8 x 8
   * - Cost field
     - 14 bits
     - a cell has 256 pixels of cost at most 63, so a sum is at most 16,128 < 16,384
   * - Count field
     - 9 bits
     - at most 256 pixels per vertex
   * - Vertex record
     - 14 C + 9 bits
     - 233 bits at C = 16, one 256-bit word; the 23 upper bits are written as 0 and never routed
   * - Run sum
     - 10 bits
     - a run holds 16 pixels of cost at most 63, so a sum is at most 1,008
   * - Run increment
     - 7 bits
     - two pixels of one beat, at most 126
   * - Run count
     - 5 bits
     - at most 16

Arithmetic
----------

Every value is an unsigned integer unless stated, and every operation is exact. The Python model in ``model/``
implements this section, and the testbench compares the design with it bit for bit.

Cost
~~~~

For pixel x of row y and candidate d (0 to C - 1) the cost is ``min(|L[x] - R[max(x - d, 0)]|, 63)``, with L and R the
left and right luma of the same row of the same tile. The right image arrives already shifted by the tile's base
disparity B, so candidate d stands for disparity B + d. A candidate that falls left of the tile's first column takes
that column's right sample. The cost unit keeps the last 16 right samples of the row in a shift register, which
restarts at column 0.

Splat
~~~~~

Each pixel goes to vertex (cx, cy, b) = (x >> 4, y >> 4, L >> 5), which is its nearest vertex, since bin centres lie
at 16 + 32 b. Every cost field S[d] of that vertex grows by the pixel's cost for d, and its count N grows by 1. The
buffer holds zeros before a tile starts, so after the tile S[d] is the sum of the costs of the vertex's pixels.

A run is the 16 pixels of one row inside one cell, which is 8 beats. The accumulate loop is one cycle. The bin decode
and the sum of the two pixels' costs for each bin are computed one stage ahead and registered, so the loop adds a
7-bit increment into a 10-bit run sum with its bin enable. At the end of a run the sums of all 8 bins and their counts
move to a two-entry hand-off queue and the accumulators reload on the next run's first beat. Splat merge then adds
each non-empty bin's sums into the vertex record by read-modify-write (see `Merge schedule`_).

Blur
~~~~

Blur runs ITERATIONS iterations (1 to 8). An iteration is a pass along x (lines of 16 vertices), then along y (lines
of 8), then along the luma axis (lines of 8). A pass replaces every field of every vertex (each S[d] and N) by

   out[i] = (a[i - 1] + 2 a[i] + a[i + 1] + 2) >> 2

from the values before the pass, with a[-1] = a[0] and a[n] = a[n - 1] at the ends of the line. This is the filter
[1 2 1] / 4 rounded half up with edges replicated. A result never exceeds the largest of its inputs, so the fields
keep their widths. The last pass of the last iteration sends each vertex to decide and writes zeros in its place, so
the buffer goes back to splat cleared.

Decide
~~~~~~

For each vertex after the last pass:

#. The vertex is valid when its blurred count N is not zero and its tile is good. A tile is good when its pixel
   stream had no framing error and its base disparity satisfies B <= 4096 - C.
#. d* is the lowest index of the minimum of S[0] to S[C - 1].
#. If d* is 0 or C - 1, the offset is 0. Otherwise, with a = S[d* - 1], m = S[d*] and c = S[d* + 1], the numerator is
   a - c (signed) and the denominator 2 (a - 2 m + c). The denominator is always positive, because a > m by the
   lowest-index rule and c >= m. The offset is 16 (a - c) / (2 (a - 2 m + c)) truncated toward zero, which lies in
   -7 to 8.
#. The disparity is D = 16 (B + d*) + offset, an unsigned 12.4 number. With B <= 4096 - C it stays within 16 bits and
   never goes below 0, because the offset is 0 at d* = 0.
#. An invalid vertex stores D = 0 and valid 0.

Decide writes a result-table word when it has the four bins of one half of a cell (see `Result tables`_).

Slice
~~~~~

Slice works on the cell that contains the pixel and on the two bins around the guide luma L:

* L < 16: lower bin 0, weight 0.
* L >= 240: lower bin 7, weight 0.
* Otherwise p = L - 16, lower bin lo = p >> 5 and weight w = p & 31.

With weight 0 the pixel takes the lower bin's disparity and valid bit. With weight w > 0 and upper bin hi = lo + 1,
the pixel is ((32 - w) D_lo + w D_hi + 16) >> 5 when both bins are valid, the valid bin's disparity when only one
is, and invalid (disparity 0) when neither is. The interpolated value fits 16 bits.

Tile pipeline
-------------

Three tiles are in flight. While tile n + 2 is splatted into one tile buffer, tile n + 1 is blurred and decided from
the other buffer into one result table, and tile n is sliced from the other table. Tile control hands a buffer or a
table to the next stage when its owner finishes and the next stage is free, and carries each tile's base disparity,
tag and good flag with it.

.. list-table::
   :header-rows: 1

   * - Resource
     - States, in order
   * - Tile buffer 0 and 1 (taken alternately by splat)
     - free, splatting, full (merge drained), blurring, free (after the clearing pass)
   * - Result table 0 and 1 (taken alternately by decide)
     - free, deciding, ready, slicing, free

Blur starts on a full buffer when the next result table is free and a settings transfer has completed since the last
core reset. It takes ITERATIONS at that moment, so a new value applies from the next tile that enters blur.

Every header starts a tile, and every started tile passes through blur and decide, even when its pixel stream ends
early or late. Such a tile gives an all-invalid table, and its clearing pass leaves the buffer clean for the next tile.
Each header therefore produces exactly one result table, and slice releases every table exactly once.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles per tile
     - Derivation
   * - Splat
     - 16,385
     - one header beat and 16,384 pixel beats; merge drains while the next tile starts
   * - Blur at 8 iterations
     - at most 13,500
     - 24 passes of 512 cycles (1,024 vertices, two lanes), plus a drain of the write pipeline after each pass
   * - Slice
     - 16,385
     - one guide beat a cycle, and one cycle at each tile boundary in which the first beat is compared with the
       table's tag before it is taken
   * - Required
     - 16,448
     - one tile per 16,448 cycles, measured with sources always valid, the sink always ready and 8 iterations

Splat leaves 63 cycles of margin, so the pixel port must take the next header in the cycle after a tile's last data
beat whenever a tile buffer is free for it (:doc:`interface`, section "Pixel stream"). Blur finishes a buffer well
before splat needs it again.

Slice latency
~~~~~~~~~~~~~

The stitcher aligns depth to luma on a fixed delay, so the latency from an accepted guide beat to its depth beat must
be at most 7 cycles without backpressure. In normal streaming the slice pipeline takes 5 cycles: the input register,
the bin and weight decode, the bin selection with the valid-bin rules, the product of the weight and the difference
of the two disparities, and the rounded sum, which enters the output register. A small output FIFO absorbs
backpressure, and ``lum_tready`` counts the beats in flight, so it never depends on ``dep_tready`` in the same cycle.
The FIFO writes every beat into its entries and reads them in order into the output register; a beat that finds the
entries empty and the output register free goes straight into the output register. ``dep_tready`` therefore enables
only the output register and the read side, never the entries.
Slice releases a matched table once the record of its last run has been read (:doc:`interface`, section "Tiles and
tags"), so the next table's first cell is fetched before the next guide tile starts.

A first beat that arrives inside another guide tile (a framing error) ends that tile, and if the tile still holds its
table, slice releases it. The release leaves slice through a register, which keeps the guide port's paths inside
slice, so tile control shows the next table one cycle after the release and slice hides the old one for that cycle.
Tile control routes a read that slice issues in that cycle to the table after the head (``read_pointer``, the head
pointer exclusive-or the release), and tells slice whether that table is ready (``next_table_ready``). The first cell
of the next table is then read in the cycle of the release, and the beat's depth beat follows in 7 cycles: the two
words of the cell take 3 cycles to return, and the beat leaves stage 1 when the second word is one cycle away. The tag
compare still waits until the next table is shown, which is before the first word returns. A compare that finds a
newer tag (diff 1 to 7) releases that table as well and discards both reads in flight, so no depth beat is ever made
from a table that the beat does not belong to. While no table is ready, the beat waits at stage 1 and its depth beat
follows 7 cycles after a table becomes ready. Such a beat misses the 7-cycle target by a time that depends on when
the table's pixel tile arrives, so it has no fixed bound. The testbench's latency figure (``FIGURE slice_latency``)
and the sign-off goal on it leave these beats out, and the testbench holds each of them to the bound of its table
instead (run record "Release 1.1 ECO on the release 1.0 layout", section "Testbench of release 1.1").

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - Tile buffer 0 and 1
     - fakeram7_256x256, single port
     - 2 x 4 banks
     - vertex records, one splatting and one blurring
   * - Result table 0 and 1
     - fakeram_256x128, single port
     - 2
     - decided vertices, one written by decide and one read by slice

Bank map
~~~~~~~~

Vertex (cx, cy, b), with cx of 4 bits, cy of 3 and b of 3, lives in bank
{cx[1] ^ cy[1] ^ b[1], cx[0] ^ cy[0] ^ b[0]} at address {cy, cx, b[2]}. Stepping one vertex along any axis flips bank
bit 0, and adding 2 to any coordinate flips bank bit 1. In the record, S[d] is at bits 14 d + 13 to 14 d and N at bits
14 C + 8 to 14 C.

Bank port timing
~~~~~~~~~~~~~~~~

Each macro has a bank port in the pin channel beside it. A request presented to the port in cycle t is registered at
the end of t, the macro samples it at the end of t + 1, and the read data is registered at the end of t + 2, so the
engine can use it in cycle t + 3. A read presented after a write to the same address returns the new data. Each port
holds an assertion that it never receives two requests in one cycle.

Merge schedule
~~~~~~~~~~~~~~

Merge issues at most one read a cycle. A read presented in cycle t goes to bank t mod 4 of a free-running two-bit
counter, and the first bin of a run is the one that lives in that bank. Bins b and b ^ 4 share a bank, so the run's 8
bins follow in 8 consecutive cycles, b[2] = 0 first. The write of a vertex is presented exactly 5 cycles after its
read. Since 5 is not a multiple of 4, a read and a write never meet on one bank, whatever the gaps between runs. Bins
with a run count of zero are neither read nor written. Each read carries its own bin's sums and count down the
pipeline, so a run may enter the queue before the last write of the one before. The same vertex is next touched 128
beats later, in the next row, so no read meets a pending write to its own address.

Blur walk
~~~~~~~~~

Each of the two blur lanes reads one vertex and writes one vertex a cycle, and writes each vertex exactly 7 cycles
after reading it. Of the 7, 3 are the request and read-data registers of the bank port and the macro's read, one is
the sample register in the engine, after the crossbar and the bank select, two are the two adds of the filter, and the
last holds the result for the write and for decide. The lanes walk a pair of parallel lines in lockstep, offset by 2
in one coordinate:

.. list-table::
   :header-rows: 1

   * - Pass
     - Line
     - Lane 0
     - Lane 1
   * - x
     - (cy, b), 16 vertices
     - b[1] = 0
     - b ^ 2
   * - y
     - (cx, b), 8 vertices
     - b[1] = 0
     - b ^ 2
   * - luma
     - (cx, cy), 8 vertices
     - cx[1] = 0
     - cx ^ 2

The lanes therefore use opposite values of bank bit 1 in every cycle. Along a line bank bit 0 alternates, and the
write lag of 7 is odd, so each lane reads and writes opposite values of bank bit 0. When a lane moves to its next
line, it walks that line in reverse whenever going forward would repeat the bank bit 0 of its previous read. Lines
have an even length, so the reversed walk restores the alternation with no stall. Four banks then serve two reads and
two writes in every cycle. Between passes blur waits for the last write of the pass, because the next pass reads
along another axis.

Result tables
~~~~~~~~~~~~~

A result word is half a cell. Address {cy, cx, half} holds bins 4 half to 4 half + 3, bin 4 half + j in bits
32 j + 31 to 32 j as the 16-bit disparity (bits 15:0), the valid bit (bit 16) and zeros. Decide writes at most one
word a cycle and every word of a tile, so a table needs no clearing. Slice reads the two words of a cell once every 8
beats, prefetching the next cell while the current one is used.

After a core reset both tile buffers are cleared in 256 cycles, all 8 banks at once, before ``pix_tready`` first
rises.

SRAM timing
~~~~~~~~~~~

A read is 218 ps of access, 240 ps with the 10% derate of the typical-only view, plus wire. Read data is registered in
the pin channel next to its macro and the crossbar to the engines takes the next stage. Write data and addresses leave
registers in that channel too. The macro inputs need 50 ps of hold (55 ps derated) at every corner. The macro clock
pins are clocked earlier than their input registers, so that hold is met mostly by skew. The lead comes out of the
setup of the paths into the macro, from registers in the same channel, and gives the read path as much again. The hold
buffers that remain are counted in the cell count and the Vt shares.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Relation
   * - core
     - ``clk``
     - 841.7 ps (1.188 GHz)
     - 5 ns (200 MHz)
     - asynchronous to ``pclk``
   * - APB
     - ``pclk``
     - 10 ns (100 MHz)
     - 5 ns (200 MHz)
     - asynchronous to ``clk``

The modes are ``func`` and ``shift``. ``scan_en`` is 0 in ``func`` and 1 in ``shift``. Capture runs at the functional
clocks. The design has full scan in 16 chains: chains 0 to 14 in ``clk`` and chain 15 in ``pclk``. No chain mixes
clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Chains are stitched by
location after global placement, and each chain takes the flops of one clock gate at a time, so that few shift paths
run between two gates' subtrees of the clock tree.

Each domain has its own active-low reset, ``rst_n`` for the core and ``presetn`` for APB. Both are asynchronous at the
pin and pass a two-flop reset synchronizer in their own domain. Every flop then uses a synchronous reset from that
synchronizer, replicated by one register stage for each unit to limit fanout. Data registers without a control
meaning have no reset. The ``clock_gate`` wrapper ORs its unit's reset into the functional enable, so a reset always
reaches gated registers. Every clock gate's test enable is ``scan_en``.

A reset of one domain alone leaves the other domain running. The outcome at each port is given in :doc:`interface`.

Clock gates, SRAMs and synchronizers are instantiated only through wrappers: ``clock_gate`` (ICGx1), ``sram_tile_bank``
(fakeram7_256x256), ``sram_result_table`` (fakeram_256x128), ``synchronizer`` and ``reset_synchronizer``. The
platform's simulation models of both SRAMs are unusable (one is an empty black box, the other ORs new data into the
stored word), so the project's own behavioural models in ``tb/models`` stand for the macros in simulation, with the
same pins, overwrite on write and one cycle of read latency.

Crossings
~~~~~~~~~

Settings travel from ``pclk`` to ``clk`` and status from ``clk`` to ``pclk``, each through a four-phase request and
acknowledge handshake whose request and acknowledge pass two-flop synchronizers. The data-hold register of each
crossing has no reset and loads only when a transfer starts, and it is stable while the request is high.

* Settings: the APB side repeats the transfer whenever the previous one completes, so the core's copy of ITERATIONS
  follows a write within the bound given in :doc:`interface`, section "Registers". Tile control admits no tile into
  blur until one transfer has completed since the core's reset. After ``presetn`` the APB side keeps its request low
  for 4 ``pclk`` cycles and until its synchronized acknowledge is low, so that the core side never captures a request
  of the old transfer with reloaded data.
* Status: the core side sends the framing and range events that arrived since the last transfer started, and the count
  of released tables. After ``rst_n`` it keeps its request low until the buffer clear has finished (256 cycles, about
  21 ``pclk`` periods) and its synchronized acknowledge is low, so that a capture still under way on the APB side
  completes with the old data.

Floorplan
---------

Data flows west to east through five vertical regions. The widths below are those of the current outline
(327.9 by 205.2 um), which the floorplan script derives from the netlist.

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West
     - 46.2 um
     - pixel input, cost and splat accumulate; pixel pins on the west edge
   * - West bank column
     - 96.5 um
     - banks 0 and 2 of both buffers around a pin channel of 30 um
   * - Engine column
     - 30.8 um
     - splat merge, the blur lanes and decide
   * - East bank column
     - 96.5 um
     - banks 1 and 3 of both buffers around a pin channel of 30 um
   * - East
     - 57.8 um
     - an 8 um channel, the two result tables (16.72 um) and slice; depth pins on the east edge

Each bank column holds four 256x256 banks, two stacked on each side of a vertical pin channel. Buffer 0's banks face
east into the channel and buffer 1's face west, so one channel holds the ports, read registers and hold buffers of
four banks. Bank bit 0 alternates at every blur step, so each channel serves the two reads or the two writes of a
cycle. The crossbar between the channels and the engines runs on M5 and M6 over the banks, which obstruct only M1 to
M4. The two banks of a stack stand 8 um apart, and the rows in that gap are removed over the banks, so the gap is a
routing corridor at the height where the bank-select logic of a column gathers. Soft blockages 6 um deep keep the
channel nearly free of cells at each corridor mouth and at its south mouth. The first global route of an 18 um channel with stacked banks abutting overflowed on M6
by 1,857 tracks at the junction of the two banks, and routed setup fell to -353 ps (the run record "Crossbar
congestion over the inner banks" has the figures).

The SRAMs stand flush with the north edge of the core, two macros of 84 um and the corridor taking 176 um, which
leaves a band of 29.2 um along the south edge for the guide luma, APB, clock, reset and scan pins and the APB
registers. The guide pins take the east end of the south edge, below slice, because slice decides on a waiting first
beat from its tag bits in their own cycle. The macro pins are on one vertical edge of each SRAM, so the orientation
sets which side faces a channel. Macros are placed by script, by query of their master names, on the manufacturing
grid.

Outline
~~~~~~~

The outline is a rectangle of 1.6 to 1, wider than tall, at 52% starting utilization counting macros. The macros take
8 x 33.25 x 84 + 2 x 16.72 x 84 = 25,153 um2. With a standard-cell area A from synthesis, the core area is
(25,153 + A) / 0.52, its height sqrt(area / 1.6) and its width 1.6 times that. The floorplan script computes the figure
from the netlist. It rounds the height to a multiple of 2.16 um (8 rows), so that the SRAMs flush north land on rows
and tracks, and takes the width as the area over that height, rounded to the placement grid. The netlist of the frozen
RTL (commit 2efbac3) has A = 9,841 um2 with scan flops counted (51,092 cells), which gives a core area of 67,296 um2
and a height of 205.1 um, rounded to 205.2 um. The core is then 327.888 by 205.2 um (67,283 um2, 1.598 to 1). The
margins are 3.456 um at the sides and 2.16 um at top and bottom, in the core's ratio, so that the die, which is the
macro's outline in its LEF, keeps the ratio too: 334.8 by 209.52 um (70,147 um2, 1.598 to 1). The floorplan check
holds core and die to 1.6 to 1 within 1%.

Layers and power
----------------

Signal routing uses M1 to M7. One third of the M7 tracks are reserved for routes of the chip that cross the macro
north to south. They are vertical bands that together cover one third of the core's width, at a pitch set with the
power grid's, created as obstructions before the grid is built. No shape of the block, supply via stacks included,
lies on a reserved band, and the block's LEF abstract leaves the bands open.

M8 and M9 carry the power mesh. It is joined to the M1 and M2 follow-pin rails through via stacks that stand between
the bands, and to each SRAM's supply pins. The static drop must stay within 3% of the supply on each rail at the
typical corner. That budget is the drop inside this block. The chip's grid above it has its own share. For the drop
analysis each 256x256 bank draws 2.0 mW and each 256x128 table 1.0 mW, 18 mW for the ten macros.

Timing budgets
--------------

Timing closes at SS (0.63 V, 100 C) with 5% on-chip variation, 25 ps of setup and 8 ps of hold uncertainty, and hold
also at FF. Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Reason
   * - ``pix_*``
     - 340 ps in and out
     - the rectifier abuts the west edge
   * - ``lum_*``
     - 460 ps in and out
     - the guide DMA sits across the die
   * - ``dep_*``
     - 380 ps in and out
     - the stitcher lies to the east
   * - ``apb_*``
     - 5 ns in and out
     - half the APB period
   * - scan ports
     - 1 ns in ``shift``
     -

Every port is driven by a register and every output is driven by a register, so a port path holds one register and
the wire to the pin, which leaves about 480 ps of the core period for the pixel interface.

The flow's SDC leaves ``scan_en`` free, so that repair sees shift paths, registers behind clock gates included, and
the sign-off modes of releases 1.0 and 1.1 then hold it by case analysis. The flow's SDC also sets a hold false path
from ``scan_en``, so the layout's hold repair never saw the ``scan_en`` paths themselves. From release 1.3 the
``shift`` mode times ``scan_en`` at the scan ports' 1 ns budget against both clocks
(``constraints/kyllini_sde_eco2.shift.sdc``), and the release 1.3 ECO mends its hold at FF
(:doc:`design_review`, finding H1). The Vt mix holds SLVT to at most 35% of the cells and RVT to at least
30%, by cell count after leakage recovery.

RTL freeze
----------

The RTL is frozen at commit 2efbac3. It removed the skid entry in front of slice stage 1, which the coverage report
of the sixth whole sign-off run showed untaken and a property check of the slice proved unable to load (run record
"Slice stage-1 skid entry"). The previous freeze was at commit b02c518. From then on an RTL change needs a reason from
a report, a review finding or a failing test, and its commit names that reason. The outline above is derived from the
netlist of the frozen RTL.

Release 1.1 (commit 1d07789) is a functional ECO on the layout of the frozen RTL. Its RTL change stands as a patch in ``eco/``, which
``make`` applies to a copy of ``rtl/``, so that the frozen RTL and its layout can be rebuilt as they are. The reason
is the slice latency of a first guide beat inside another guide tile (`Slice latency`_). The outline is not derived
again: the ECO keeps the release 1.0 outline, pins and placement.

Speed grade ``kyllini_sde_fast``
--------------------------------

The speed grade ``kyllini_sde_fast`` is the function of release 1.1 (``rtl/`` with the patch in ``eco/``) at a core
clock of 757.5 ps (1.320 GHz), 10% shorter than the release grade's 841.7 ps. It keeps the outline, pins and pin
order of release 1.3, so that either grade fits the same slot of the chip. Every other target stands as above: the
port budgets in ps, 25 ps of setup and 8 ps of hold uncertainty, 5% OCV, SS and FF, ``pclk`` at 100 MHz, shift at
200 MHz, full scan, the Vt mix, 3% static IR drop per rail, M1 to M7 with a third of M7 reserved, the tile rate and
the 7-cycle slice latency. It is synthesized and laid out afresh under ``build/fast``, with the settings of
``flow/fast.mk`` over those of ``flow/config.mk`` and with its own constraints
(``constraints/kyllini_sde_fast.*.sdc``). Its ``shift`` mode times ``scan_en`` as release 1.3's does, and its flow
SDC times ``scan_en`` hold as well, so hold repair sees those paths.

Clock budget
~~~~~~~~~~~~

A register-to-register path at SS loses the setup uncertainty, the capture flop's setup time, its launch flop's
clock-to-output time and the part of the clock skew that OCV and placement leave. The figures below are read from
the worst paths of the grade's first layout (run record "Speed grade", attempt 0) and of release 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - Release grade
     - Speed grade
   * - Period
     - 841.7 ps
     - 757.5 ps
   * - Setup uncertainty
     - 25 ps
     - 25 ps
   * - Setup time of a scan flop (SDFH, SS)
     - 20 to 40 ps
     - 20 to 40 ps
   * - Clock-to-output of a scan flop (SS, RVT to SLVT, by load)
     - 60 to 160 ps
     - 60 to 160 ps
   * - OCV on the clock, 5% of the unshared insertion less CRPR
     - 10 to 25 ps
     - 10 to 25 ps
   * - OCV on the data, 5% of the path
     - 20 to 30 ps
     - 20 to 30 ps
   * - Skew that lands on a path (crossbar launch late, port capture early)
     - up to 58 ps
     - up to 58 ps
   * - Left for logic and wire, worst case of the rows above
     - about 480 ps
     - about 400 ps

The clock tree's insertion at SS runs from 178 ps (the SRAMs, clocked early by design) to 283 ps (registers behind
clock gates) in release 1.3. Port budgets count from the mean clock arrival, so a register that captures an input
and is clocked before the mean loses the difference, and 5% OCV on its early clock against the reference register's
late clock costs about 20 ps more. The port budgets leave the following inside the block after the setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside, release grade
     - Left inside, speed grade
   * - ``pix_*``
     - 340 ps
     - 476.7 ps
     - 392.5 ps
   * - ``lum_*``
     - 460 ps
     - 356.7 ps
     - 272.5 ps
   * - ``dep_*``
     - 380 ps
     - 436.7 ps
     - 352.5 ps

Placed run of the release 1.1 netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-baseline`` places the release 1.1 netlist with the release settings under the grade's flow SDC (the
release floorplan, scan and placement stages, whose repair then aims at 757.5 ps) and times it at SS with the
grade's sign-off SDC for ``func``. The first table is the placed design with ideal clocks, the second the same
design after the clock tree and its repair (``build/fast/baseline/reports/classes_*.txt``, from
``scripts/path_classes.py``). Classes without a row have no endpoint under the limit.

.. list-table::
   :header-rows: 1

   * - Class of path
     - Placed: endpoints under 0 ps
     - Placed: worst
     - Placed: endpoints under +30 ps
     - After the tree: endpoints under 0 ps
     - After the tree: worst
   * - guide port (``lum_*`` into slice)
     - 35
     - -50.3 ps
     - 52
     - 34
     - -56.0 ps
   * - blur lane arithmetic
     - 0
     - +15.6 ps
     - 6
     - 0
     - above +30 ps
   * - splat accumulate
     - 0
     - +27.7 ps
     - 1
     - 0
     - above +30 ps
   * - slice (weight step)
     - 0
     - +29.2 ps
     - 1
     - 0
     - above +30 ps
   * - macro reads into the blur window and the splat merge, decide, depth port, pixel port, crossings
     - 0
     - above +30 ps
     - 0
     - 0
     - above +30 ps

The layout tool's repair meets every class but the guide port at placement, much of it by resizing to LVT and
SLVT: after the tree the release 1.1 netlist has 11.6% SLVT and 25.4% LVT cells. Routing cost the release grade 10
to 30 ps on the crossbar paths, and leakage recovery takes back whatever slack the floor allows, so each class must
gain:

- guide port: 56 ps at the tree, and about 20 ps more for routing;
- depth and pixel ports, blur lane arithmetic, splat accumulate and slice: the 10 to 30 ps that routing costs,
  which the repair margins must hold in hand;
- macro reads and crossings: nothing beyond that margin.

Means
~~~~~

Each class gets the means that its paths call for.

- Guide port. Every failing path runs from ``lum_tvalid`` or ``lum_tuser`` through 12 to 14 SLVT gates to a
  register of slice (``lum_tready``, ``table_addr``, ``fetch_cell``, ``stale_release``, ``stage1``), and the
  capturing registers are clocked about 22 ps before the mean (222 ps against 244.6 ps in attempt 0). The logic is
  already SLVT and sized, so the gain comes from the clock tree: the registers that capture ``lum_*``, ``pix_*`` and
  ``dep_tready`` get a later clock through buffers ahead of their clock pins (``flow/scripts/port_skew.tcl``,
  ``PORT_SKEW_*`` in ``flow/fast.mk``). Each register asks for the delay that splits its slack evenly between the
  input path and its own outgoing paths, at most 70 ps, and the repair after the tree then works on both sides.
  Sign-off holds every register on a port path within 5% of the period (37.9 ps) of the mean arrival, so no
  register is taken more than 30 ps past the mean at any corner, which leaves about 8 ps for the first skew
  buffer's step and for routing. The mean itself is taken over every register of ``clk`` and moves by well under
  1 ps.
- Synthesis at the new period: the grade's flow SDC, which clocks ``clk`` at 757.5 ps and gives the guide start
  and tag bits 60 ps less than their budget, as the release flow does.
- Vt flavours. The cap leaves room: release 1.3 has 2.9% SLVT and 93.7% RVT cells, and the grade's first layout
  4.7% SLVT and 92.6% RVT, against at most 35% SLVT and at least 30% RVT. The repair uses LVT and SLVT where it
  needs them, and leakage recovery takes cells back to RVT only where slack stays above its floor. Recovery's floor
  follows the worst slack, so a class that misses lets recovery slow every other path down to its level (attempt
  0). In the grade a recovery round must also keep the total negative slack (``LEAKAGE_TNS_GUARD``), so that the
  guide port, still short before routing in the flow's tighter SDC, does not lower the floor of the other classes.
- Sizing and repair margins as in release 1.1: 20 ps past zero before routing, 30 ps in the routed ECO.
- Placement of the bank-port and port registers, macro placement and orientation: unchanged, since the macro read
  classes meet at placement with more than 30 ps.
- RTL: no change is planned. The guide port paths are a candidate only if the clock tree and sizing cannot meet
  them, shown by a placed run with those means applied.

The grade closed with the clock tree and recovery means above and the release synthesis settings. Synthesis at the
speed goal was tried and not kept, since it ended no better once routed (run record "Speed grade", attempts 0 to 4).
No RTL change was needed.

Compact derivative ``kyllini_sde_compact``
------------------------------------------

The compact derivative ``kyllini_sde_compact`` is the function of releases 1.1 and 1.3 (``rtl/`` with the patch in
``eco/``) at 841.7 ps, laid out afresh in a smaller outline for a tighter slot of the chip. Its core is sized at 65%
starting utilization counting macros, by the outline method above, and its die must not exceed 57,600 um2. Every
pin stays on the edge and layer that it has in release 1.3, in the same order along that edge, so that the chip's
routing to the block keeps its shape. Every other target stands as for the release. It is synthesized and laid out
under ``build/compact`` with the settings of ``flow/compact.mk`` over those of ``flow/config.mk``. Its sign-off
constraints are those of release 1.3 (``constraints/kyllini_sde.func.sdc`` and
``constraints/kyllini_sde_eco2.shift.sdc``, which times ``scan_en``), and its flow SDC
(``constraints/kyllini_sde_compact.flow.sdc``) times ``scan_en`` hold as the speed grade's does, so that hold
repair sees those paths.

Outline
~~~~~~~

Synthesis of the release 1.1 sources at 841.7 ps gives A = 9,833 um2 with scan flops counted (50,943 cells). The core
area is (25,153 + 9,833) / 0.65 = 53,824 um2, and at 1.6 to 1 its height is 183.4 um, rounded to 183.6 um (85 x
2.16 um). The width is then 293.112 um (53,815 um2, 1.596 to 1). With the release margins of 3.456 um and 2.16 um the
die is 300.024 by 187.92 um, which is 56,380 um2, 1,220 um2 inside the goal and 19.6% less than release 1.3
(``flow/compact_outline.tcl``, generated by ``flow/scripts/outline.py``). The floorplan check holds core and die to
1.6 to 1 within 1% and the utilization to 65% within 2 points. Rounding moves the height by up to 1.08 um and the
die area by at most about 21 um2, so it cannot take the die past the goal, which a netlist would only reach from
A = 10,591 um2. The ratio is less forgiving: near 183 um one height step moves it by about 2.4%, so a netlist of
9,429 to 9,556 um2 or of 10,253 to 10,381 um2 would give an outline that the floorplan check fails (:doc:`design_review`,
finding C1). The outline is therefore generated once from the derivative's netlist and committed.

The height fits the SRAM stacks. Two banks of 84 um and the 8.016 um corridor take 176.016 um, so the stacks still
stand flush with the north edge and leave a south band of 7.6 um, 28 rows. The soft blockages at the channels' south
mouths take 6 um of it, which leaves 1.6 um of rows under the channels. A core one height step lower (181.44 um) would
leave no band under them (finding C2).

Regions
~~~~~~~

The regions keep their order from west to east, since the data flow is unchanged. The bank columns keep their width,
because their supply over the stacks and in the channels is set by the macros and is enough for the crossbar (see
`Routing supply`_), and the logic width that is left, 75.4 um instead of 110.2 um, is shared in the release
proportions.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.3
     - Compact
     - Reason
   * - West
     - 46.2 um
     - 31.6 um
     - the release layout left the north and south ends of this region empty (its layout picture), so the pixel
       and splat logic fits a narrower column of the full height
   * - West bank column
     - 96.5 um
     - 96.5 um
     - two banks of 33.25 um and the 30 um pin channel, which the crossbar's channel demand sets
   * - Engine column
     - 30.8 um
     - 21.1 um
     - splat merge, blur lanes and decide, which also spread into the pin channels beside it
   * - East bank column
     - 96.5 um
     - 96.5 um
     - as the west bank column
   * - East
     - 57.8 um
     - 47.4 um
     - the 8 um table channel and the 16.72 um tables are kept, and slice takes the remaining 22.7 um
   * - South band
     - 29.2 um
     - 7.6 um
     - the height left below the stacks

The south band held little but the south pins' registers and the APB registers. With 7.6 um left, the placer keeps
them next to their pins, with no region of their own: in the first placed run the APB registers lie in the band
below the west bank column and its channel (x from 55 to 85 um), and the guide registers in slice, east of the east
bank column, where the guide pins stand. The south-edge pins are spread over 293 um of core width instead of
328 um.

Pins
~~~~

The pins are first placed on the release outline by the release rules (``flow/scripts/pins.tcl``), and each edge's
pins are then mapped in order onto the new edge by the ratio of the core spans (0.894 on the south edge, 0.895 on the
west and east edges) and put on the nearest free track. A pin that would share a track with its neighbour moves to
the next track, so the order never changes. In the first placed run no pin needed that. On the south edge 12 of the
141 gaps between the 142 pins are under 0.5 um, against 11 in release 1.3, where the release rules put a scan pin
and an APB or guide pin on neighbouring tracks. The 36 pixel and 37 depth pins keep about 5 um. The readback of the views compares the
derivative's LEF with release 1.3's: every signal pin on the same edge and layer, in the same order.

Routing supply
~~~~~~~~~~~~~~

The crossbar runs between the pin channels and the engine column across the inner bank stacks, on M6, which the
banks leave free, and through the 8 um corridors on M2, M4 and M6. ``scripts/route_supply.py`` counts the signal
nets that cross each stack from west to east in a placed DEF, and the tracks of the outline after the global
router's adjustments (0.15 on M5 to M7, 0.10 on M6, 0.25 on M2 to M4, and one third of M7 reserved). Before the
derivative was placed, the demand came from the release placement (``build/pnr/3_3_detail_place.def``) and the
supply from the derivative's floorplan.

.. list-table::
   :header-rows: 1

   * - Bank stack
     - Crossing nets, release placement
     - Crossing nets, first compact placement
     - M6 tracks over the stack
     - Corridor tracks (M2, M4, M6)
     - Use
   * - 0 (west column, buffer 0)
     - 416
     - 460
     - 2,362
     - 403
     - 17%
   * - 1 (west column, buffer 1)
     - 1,671
     - 1,702
     - 2,362
     - 403
     - 62%
   * - 2 (east column, buffer 0)
     - 1,593
     - 1,851
     - 2,362
     - 403
     - 67%
   * - 3 (east column, buffer 1)
     - 125
     - 117
     - 2,362
     - 403
     - 4%

The stack height is set by the macros, not by the outline, so the supply over the stacks is that of release 1.3.
The demand rose where the narrower engine column pushed its logic outwards, by 16% over stack 2, which then uses 67%
of its tracks. The channels keep their 30 um and their 1,419 vertical tracks (M3, M5 and the free two thirds of M7),
but hold more logic: in the first placement the east channel had 68% more cell pins than in the release placement,
and its cells filled 61% of its free rows (65 to 72% between y = 10 and 80 um), near the placement density of 0.62.
The 18 um channels of the first release layout overflowed where the stacked banks abutted, with no corridor. Here the
corridor stays, and the channels, the corridor rows and the soft blockages at the mouths keep their release sizes.
No other means is applied. If a larger netlist overflows, the first means are a density screen in the east channel
and a wider engine column, taken from the west and east regions, which have room at their ends.

Power grid
~~~~~~~~~~

The grid keeps the release pitches: M7 stripes between the reserved bands at 10.368 um, M8 at 21.6 um and M9 at
20.736 um, fed over the M9 straps, of which the narrower die has 14 for VDD and 15 for VSS (release 1.3: 16 each).
About the same power, 85.0 mW in release 1.3, flows through a die 19.6% smaller. The macros' 18 mW stays where it
was, and the standard cells' share of the core rose by about half, but their peak local density only by about 6%.
The plan estimated the drop near 2.2% by scaling with the power density. Sign-off measured 1.77% on VDD and 1.70% on
VSS (release 1.3: 1.75% and 1.53%), the worst nodes at the supply pins of ``buffer[1].bank[0]`` and
``result_table[0]``, and the worst standard-cell nodes at 1.54% and 1.49% on rails that an M7 stripe feeds from one
end only, up to 9.2 um before a bank's halo (finding C3). All these figures rest on the SRAMs' typical-only views
and are estimates. The grid needs no change.

First placed run
~~~~~~~~~~~~~~~~

Attempt a0 of the run record "Compact derivative" took the planned outline through placement and global route with
the release settings. Global route ended with 21 gcell edges one track over the adjusted capacity and none over the
layer's tracks (release 1.0, whose routing releases 1.1 and 1.3 keep: 31 edges by 34 tracks). After the repair at
global route 16 edges remained (release 1.0: 25). Eleven lie along the pins of bank 2 of buffer 1 in the west
channel, 6 in the channels 6 to 8 um from the banks near the corridor mouths, 1 in the west
channel above its corridor, 2 in the table channel and 1 at the engine column's east edge
(``runs/kyllini_sde_compact_congestion.png``, from ``scripts/congestion_map.py``).

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, compact
     - Usage, release 1.0
     - Edges over the adjusted capacity, compact
   * - M2
     - 16.2%
     - 10.8%
     - 3
   * - M3
     - 31.3%
     - 20.9%
     - 4
   * - M4
     - 27.9%
     - 21.1%
     - 0
   * - M5
     - 18.7%
     - 14.5%
     - 2
   * - M6
     - 29.6%
     - 23.2%
     - 12
   * - M7
     - 16.7%
     - 13.2%
     - 0

Placed timing at SS with the ``func`` sign-off constraints, by class of path (``scripts/path_classes.py``, endpoints
under +50 ps; no endpoint was negative):

.. list-table::
   :header-rows: 1

   * - Class of path
     - Placed: endpoints under +50 ps
     - Placed: worst
     - Global route: endpoints under +50 ps
     - Global route: worst
   * - guide port (``lum_*`` into slice)
     - 2
     - +42.8 ps
     - 30
     - +1.2 ps
   * - slice
     - 49
     - +12.4 ps
     - 4
     - +24.0 ps
   * - splat accumulate
     - 6
     - +31.9 ps
     - 0
     - above +50 ps
   * - blur lane arithmetic
     - 4
     - +14.8 ps
     - 0
     - above +50 ps
   * - decide
     - 5
     - +12.7 ps
     - 0
     - above +50 ps
   * - splat merge and others
     - 4
     - +13.7 ps
     - 1
     - +49.9 ps

Placed setup was met with OCV, uncertainty, scan flops and clock gates in, and global route had no edge over a
layer's tracks, so the attempt went on to detailed routing.

Spare cells and metal-only ECOs
-------------------------------

A change found after tape-out must be made in the metal layers alone, so the block carries spare cells. Revision B,
``kyllini_sde_spare``, adds them to the routed layout of release 1.3 with the function of release 1.1 unchanged and no
cell of release 1.3 moved, resized or removed. Revision B1, ``kyllini_sde_metal``, then makes a functional change by
rewiring spare cells of B only, with every base layer of B unchanged. Both keep the limits, outline, pins, power grid
and constraints of release 1.3, which stay buildable and byte-identical.

Revision B1
~~~~~~~~~~~

B1 adds STATUS bit 3, DEPTH_STALL, and INFO bits 11:8, REVISION = 1 (:doc:`interface`). The RTL change is a patch on
the release 1.1 sources (``eco/metal_rtl.patch``), written as the metal ECO builds it:

* A register at the depth port takes ``dep_tvalid & ~dep_tready`` at every edge of ``clk`` and is cleared by the slice
  reset. ``dep_tready`` arrives 380 ps into the cycle at the east edge, so the event is registered there before it
  travels west and south to tile control.
* Tile control keeps the event pending as bit 3 of its events, and the status crossing carries 20 bits instead of 19.
* The APB registers keep STATUS bit 3 with the same set-over-clear rule as bits 0 to 2, and INFO returns the
  constant 1 in bits 11:8 beside CANDIDATES.

The change adds five registers and no clock, crossing or port. The ``clk`` domain gains three: the port register
(``depth_stall_event``), ``tile_control.events_pending[3]`` and ``status_crossing.hold_data[19]``. The ``pclk``
domain gains two: ``status_crossing.destination_data[19]`` and ``apb_registers.status[3]``. The new bit crosses with
the other 19 under the same request and acknowledge, so the crossing scheme is unchanged. The read data registers
``prdata[3]`` and ``prdata[8]`` exist in B already (TILES bits 3 and 8), and only the logic ahead of them changes. The
kit's flip-flops give only an inverted output, so most new registers need an inverter on their output as well. In
cells the change needs five scan flip-flops and 21 combinational cells (``eco/metal_change.tsv``): 3 for the port
register's enable, reset and polarity, 3 for the pending bit's set, clear and reset, an AND-OR and an inverter for each
of the two held bits (a 2:1 mux whose select comes in both polarities from the crossing, and the register's true
output as the held value), 5 for the STATUS bit's set, clear, reset and polarity, 2 for ``prdata[3]`` and 4 for
``prdata[8]``, which OR a new term into the existing logic ahead of the register. The port register is 260 um from
tile control, so its output also runs through spare buffers.

Spare cell plan
~~~~~~~~~~~~~~~

A change of B1's size uses about 30 cells (B1's 26 and four buffers on its long net) in two places: the east edge,
and the crossings and APB registers in the south band. The plan must carry that change, and another of the same size elsewhere, from the groups
near each site. A group therefore holds about half of the combinational cells of such a change, so that two
neighbouring groups carry one change and a region carries a change and a later fix. Each group holds 15 spare cells
and one tie cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Number
     - Function
     - Reason
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - scan flip-flop
     - new registers; two cover a pipeline stage and its enable or a pair of held bits
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - inversion
     - the flip-flops' inverted outputs, and a mux's select and held value, need one each
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - NAND
     - AND terms of enables and resets
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - NOR
     - OR terms, and a synchronous reset on an inverted input
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - AND-OR-invert
     - hold-or-set terms of sticky bits in one cell
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - OR-AND-invert
     - clear-and-reset terms of sticky bits in one cell
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 2:1 mux with an inverter for the select
     - the kit has no mux cell, and enable flip-flops are muxes ahead of plain ones
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - XOR
     - compares, parity and polarity fixes
   * - ``BUFx4f_ASAP7_75t_R``
     - 1
     - buffer
     - drives a new net of up to about 100 um, or isolates a new load on a critical net
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - tie low
     - holds every spare input of the group

The cells are the x1 sizes and the regular threshold voltage, for low leakage, and none is on the flow's don't-use
list. The groups in the south band within 25 um of a ``pclk`` scan register, which covers the APB registers and the
APB side of both crossings, carry two more ``SDFHx1_ASAP7_75t_R`` clocked by ``pclk``, with an ``AO22x1_ASAP7_75t_R``
and two inverters more, so that both held bits of a crossing fit in one group, and with two more NOR and one more
AND-OR-invert and OR-AND-invert, so that a change there leaves some of each for the next one.

Clocks and scan. A group's spare flip-flops of one clock are placed as a pair ahead of the nearest scan flip-flop of
that clock, whichever chain it is on, and a clock leaf takes one pair at most. A flip-flop whose leaf comes through a
clock gate counts as 30 um farther, because a spare there captures only while that gate is open. The pair takes that flip-flop's clock leaf net, its
``scan_en`` net and its scan input net, and the second spare's inverted output becomes that flip-flop's scan input.
The spares are then sinks of their domain's clock tree on the same leaf, so the new chain links see no skew of their
own. The stub and the two clock pins do load the leaf, which delays the leaf's other sinks by a few picoseconds at SS and
less at FF; a leaf that took three pairs in a first build (107 um of stubs) cost the worst setup path 16.6 ps, hence
the limit of one pair. No cell of release 1.3 may be resized
to make up for it, so sign-off's timing of revision B in both modes is the check. ``clk`` spares join chains 0 to 14
and ``pclk`` spares chain 15. The spare report and the scan shift check give the chains' new lengths. D and every combinational input are tied low through the group's tie cell,
and no spare output has a load.

Distribution. The groups stand on a pitch of 36 um in every region that holds standard cells: the west pixel logic,
both bank columns' channels, the engine column, the east region (the channel beside the result tables and slice) and
the south band with the APB registers and the crossings. The regions are found from the macros' placement, each is
divided into columns and rows of at most 36 um, and a group stands at the centre of each. That gives 45 groups: 10 in
the west (two columns of five), five in each channel and in the engine column, 10 in the east (the table channel and
slice, five each) and 10 in the south band. With 15 spares and a tie cell each, and 9 more spares in each of the two
groups beside the APB registers, that is 738 cells (693 spares and 45 tie cells), 1.2% of release 1.3's 59,062
placed cells.

The pitch follows from the delay that an ECO adds to a path at 841.7 ps. At SS a ``BUFx4f_ASAP7_75t_R`` has an
intrinsic delay of about 24 ps and a drive of about 1.6 ps/fF, an x1 gate about 6.4 ps/fF, and the flow's wire model
gives 0.173 fF and 32.3 ohm per um. A net of L um then costs about 24 + 0.28 L + 0.0028 L^2 ps through the spare
buffer and about 1.1 L + 0.0028 L^2 ps more than a local net when an x1 cell drives it. A detour to a group at d um
and back is one x1 leg and one buffered leg. With the budget of an ECO path set at 150 ps (18% of the period, the
margin of a path that was not among the critical ones), both legs fit for d up to about 52 um, and d = 33 um costs
about 100 ps. The pitch of 36 um puts the farthest cell of a region about 33 um from its group's centre, and the spare
report fails above 52 um. A longer new net takes the group's buffer, or a chain of spare buffers about 70 um apart,
which is what the metal ECO stage does. A full path at 841.7 ps could cross about 490 um through one spare buffer,
most of the die's half perimeter of 544 um, so timing alone would allow fewer groups; the pitch is set by the detour
budget. The spare
report measures the largest distance from any placed standard cell to the nearest group holding each kind on the
final layout, and the figures are in the run record.

Insertion. Revision B starts from the routed database of release 1.3, whose DEF must match the recorded checksum.
Fill cells are removed, every cell of release 1.3 is locked, each group's cells are created at the group's centre and
the legalizer moves only them to free sites. The tie nets, the spare flip-flops' clock, ``scan_en`` and scan nets and
the scan input nets that they split are routed incrementally on M2 to M7, and nothing else is. Fill cells are then inserted
again. They are the only cells of release 1.3 that change, because spare cells now stand where some of them stood.

Metal-only ECO method
~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO starts from B's final database and leaves every cell, fill included, in its place with its master.
The change is written as a list of new cells by function, each input given as an existing net of B or the output of
another new cell, and a list of existing pins that move to a new net (``eco/metal_change.tsv``). A script maps each
new cell onto the unused spare of that kind nearest to the pins that it connects, taking cells in the order of the
list so that a cell's neighbours are placed first, and writes the spares used and the nets changed. A spare input
that the change uses leaves the tie net, an output that it uses drives a new net, and nothing is added, moved or
resized. Only the changed nets are routed again, on the signal layers M2 to M7 with their vias, and a V1 via at each
newly connected pin lands on the cell's M1 pin. The reserved M7 bands stay obstructed and the power layers M8 and M9
are not touched. Timing is repaired with spares alone: a new
path that misses is mapped again onto nearer spares, or a spare buffer is put on its long net. Equivalence with the
resynthesized patched RTL proves the rewired netlist, and the frozen check proves that no base layer changed.

Power recovery
--------------

Release 1.3 draws 85.0 mW at the workload (``+test=workload +seed=1``, TT, macros included), of which only leakage was
recovered. The low-power revision ``kyllini_sde_lp`` recovers dynamic power with the function, clock, outline, pins
and power grid of release 1.3, so that it takes release 1.3's slot. Its power limit is 72.2 mW, 15% below release 1.3.

Breakdown
~~~~~~~~~

The breakdown of release 1.3 comes from the sign-off power analysis of its release run (``runs/power_release_1.3.txt``,
written by ``scripts/power_breakdown.py``). The macro figures rest on the typical-only fakeram views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
     - Note
   * - macros, Liberty
     - 33.7
     - 40%
     - 32.0 mW of it is internal power at the clock pin, 1.345 pJ for each edge whether or not ``ce_in`` is high
   * - macros, fixed ``macro_mw``
     - 18.0
     - 21%
     - 2.0 mW for each 256x256 bank and 1.0 mW for each 256x128 table, set by the limits
   * - flip-flops
     - 16.7
     - 20%
     - 11.7 mW at the clock pins (estimated from the cells' clock-pin energy), 5.0 mW data
   * - logic
     - 9.9
     - 12%
     - 
   * - clock tree
     - 6.6
     - 8%
     - 918 buffers and inverters, 0.14 mW more in the 39 clock gates

The ten largest consumers are the ten macros (3.33 to 3.42 mW each). The banks are accessed in 43% of the cycles of
the workload and the result tables in 10%, from the activity of their ports' ``chip_enable`` registers, yet every
macro takes an edge in every cycle. Of the flip-flops, 67% sit behind one of the 39 clock gates of release 1.3, with a
mean enable of 0.21. The largest ungated groups are ``splat_accumulate.run_sums`` (1,280 flops, 2.0 mW),
``splat_merge.stage_data`` (825, 1.9 mW) and ``splat_accumulate.increment`` (896, 1.6 mW). By unit, splat accumulate
takes 6.1 mW (1.6 mW of it in its clock tree), splat merge 6.5 mW, blur 6.5 mW and decide 2.4 mW.

Means
~~~~~

Each means below is an RTL change in ``eco/power_rtl.patch`` on the release 1.1 sources. Every new clock gate is a
``clock_gate`` wrapper with ``scan_en`` as its test enable and its unit's reset ORed into its enable. Savings are
estimated from the breakdown, before layout.

.. list-table::
   :header-rows: 1

   * - Means
     - Registers or nets
     - Saving
     - Timing and area
     - Function
   * - macro clock gates
     - the clock pin of each of the ten macros, behind a gate opened by its port's registered ``chip_enable``
     - 20.4 mW, estimate: 8 x 3.20 mW x 0.57 for the banks and 2 x 3.20 mW x 0.90 for the tables
     - ten gates; the gate adds its delay to the macro's clock. The clock tree stage places the gate at the macro pin,
       sizes it as ICGx4 and hangs its clock pin on the tree by the release's macro hookup, which moves up the tree
       until the macro leads its input registers by 30 ps at FF; hold buffers make up a lead that falls short
     - the macro acts only on an edge at which ``ce_in`` is high, and the gate opens on exactly the register that drives
       ``ce_in``, so no edge that the macro uses is lost
   * - bin gates in splat accumulate
     - per bin, the increment registers (``increment``, 112 flops, and ``count_increment``, 2) and the run registers
       (``run_sums``, 160, and ``run_counts``, 5), 2,232 flops behind 16 gates
     - about 3 mW of the unit's 6.1 mW: a beat hits at most two of the eight bins
     - an OR of the bin's 114 increment and count bits (about 300 cells in all) into the gate enables, off the
       accumulate's one-cycle loop
     - an increment gate is open while its bin is hit or its increment or count is not zero, and a run gate on the
       first beat of a run or while they are not zero, so a closed edge would have reloaded the value held. A beat
       whose costs are all 0 still counts, through ``count_increment``
   * - decide word registers
     - per lane the four 17-bit fields and the word address and data, and the table write address and data, 532 flops
       behind five gates
     - 0.6 mW: the words load once for every four vertices, in the decide phase only
     - five gates; the enables are the registers' own load conditions
     - each register keeps its load condition inside the gated clock, so it loads exactly as before
   * - output FIFO entries
     - the eight 35-bit entries of the slice's depth FIFO, one gate each
     - 0.3 mW
     - eight gates, enabled by the write and the write index
     - as for decide
   * - clock tree below the new gates
     - the leaf buffers under each gate, which the tree builder places behind it
     - included above
     - none beyond the tree builder's own
     - none

The total estimate is about 24 mW, for about 61 mW at the workload, of which the standard cells take about 4 mW and
the macros' clock pins about 20 mW. The macro share rests on the typical-only fakeram view, which charges the full
access energy at every clock edge, so it is an estimate, and so is any power figure of this revision that meets the
limit. Without the macro gates the estimate is 81 mW. The macro gates must save at least 8.9 mW, 43% of their
estimate, for the limit to hold, and no standard-cell means of this plan closes the gap alone: the merge pipeline
below would reach about 78 mW. The macros' fixed ``macro_mw`` of 18 mW is counted at every
cycle by sign-off whatever the macro does, and nothing is claimed against it. The SRAM chip enables are already
registered and high only on an access (43% and 10% of the cycles), so they stay as they are.

Means not taken, from the same breakdown:

* The merge pipeline (``splat_merge.stage_data``, ``read_record`` and ``write_record``, 1,291 flops, 3.0 mW) loads in
  every cycle. Loading it only on valid cycles would leave those registers holding values that release 1.1 overwrites,
  which a register-by-register proof cannot follow, so it is the next means if the limit is missed.
* The blur lanes already sit behind gates open in 57% of the cycles, and the cost window and pixel registers load on
  almost every cycle of the workload, whose pixel stream has no gaps.
* Cell downsizing after routing is part of the release flow's leakage recovery already, which sizes and swaps Vt on
  every path with slack.

Every register of the power RTL holds the same state as in release 1.1 at every edge. The sign-off ``rtl`` check,
run on the final layout with the release 1.1 sources as the design, compares them register by register with each
clock gate taken as the enable of its registers, and the release 1.1 bench runs unchanged on the RTL and the
netlists. The one point where the designs differ by construction is each macro's clock pin, which that check reports
and which rests on the argument above and the bench.

Layout
~~~~~~

The revision is synthesized and laid out afresh with the release flow and settings, in the outline and pin places of
release 1.3 (``flow/outline.tcl``), and keeps the ports, pins, pin order and outline of release 1.3's final layout.
The 3,044 flip-flops that move behind gates take a later clock, which moves the mean clock arrival from which the port
budgets count; the port skew check and the sign-off port budgets judge that on the layout.
The only setting of its own (``flow/lp.mk``) is the macro clock gate's cell. Spare cell groups are then added to its
routed layout by the revision B rules and plan (`Spare cell plan`_). The sign-off configuration uses the release
functional constraints and revision B's shift constraints, which time ``scan_en``.
