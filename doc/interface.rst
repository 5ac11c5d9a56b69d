Kyllini-SDE interface
=====================

Kyllini-SDE has three AXI4-Stream ports in the core clock domain, an APB3 slave in the APB clock domain, and the scan
ports. This document states what is seen at each port and register, fully enough to verify the block from, and the
outcome wherever two requests can meet on one address or resource. The arithmetic behind the depth values is in
:doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 841.7 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``pix_tdata``
     - in
     - 32
     - ``clk``
     - west
     - pixel beat or header
   * - ``pix_tuser``
     - in
     - 1
     - ``clk``
     - west
     - 1 on a header beat
   * - ``pix_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 1 on the last pixel beat of a tile
   * - ``pix_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``pix_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``lum_tdata``
     - in
     - 16
     - ``clk``
     - south, east half
     - guide luma of two pixels
   * - ``lum_tuser``
     - in
     - 5
     - ``clk``
     - south, east half
     - bit 0 marks the first beat of a guide tile, bits 4:1 carry its tag
   * - ``lum_tlast``
     - in
     - 1
     - ``clk``
     - south, east half
     - 1 on the last guide beat of a tile
   * - ``lum_tvalid``
     - in
     - 1
     - ``clk``
     - south, east half
     -
   * - ``lum_tready``
     - out
     - 1
     - ``clk``
     - south, east half
     -
   * - ``dep_tdata``
     - out
     - 32
     - ``clk``
     - east
     - two 12.4 disparities
   * - ``dep_tuser``
     - out
     - 2
     - ``clk``
     - east
     - valid bit of each pixel
   * - ``dep_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 1 on the last depth beat of a tile
   * - ``dep_tvalid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``dep_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south, west half
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south, west half
     -
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south, west half
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south, west half
     -
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south, west half
     -
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in functional mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``pclk``
     - south
     - chain inputs; chain 15 is in ``pclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``pclk``
     - south
     - chain outputs

Every output is driven by a register, and no input reaches an output without passing a register.

Pixel stream
------------

A pixel tile is one header beat followed by 16,384 pixel beats in raster order. The header has ``pix_tuser`` = 1.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - 11:0
     - base disparity B in whole pixels
   * - header
     - 15:12
     - tile tag, repeated in ``lum_tuser[4:1]`` on the first guide beat of the same tile
   * - header
     - 31:16
     - ignored
   * - pixel beat k
     - 7:0, 15:8
     - left and right luma of pixel (2 (k mod 128), k / 128)
   * - pixel beat k
     - 23:16, 31:24
     - left and right luma of the next pixel to the right

``pix_tlast`` is 1 on beat 16,383 and 0 elsewhere. The right image arrives already shifted by B, so candidate d
compares left pixel x with right pixel x - d of the same row.

Outside a tile, a header is taken only when it can start its tile at once, that is when a tile buffer is free that no
earlier header has claimed. Inside a tile ``pix_tready`` is 1 in every cycle, so the data beats of a started tile are
never held off. After a tile's last data beat (``pix_tlast``, or beat 16,383), and after a core reset once the 256-cycle
buffer clear has ended, ``pix_tready`` is 1 exactly while a buffer is free for the next header. A header with no free
buffer therefore waits on the bus with ``pix_tready`` = 0, and ``pix_tready`` stays 1 across a tile boundary when the
other buffer is free. While a buffer is free, a tile of one header and 16,384 data beats takes 16,385 cycles.
``pix_tready`` is 0 during a core reset and the buffer clear after it.

A header inside a tile is a framing error, and it is taken like the data beat that was due. It ends that tile and, if
a buffer is free, starts its own tile in the same cycle. Otherwise it waits in the input register, ``pix_tready`` is 0
from the next cycle until a buffer is free, and its data beats wait on the bus.

Guide stream
------------

A guide tile is 16,384 beats, with ``lum_tuser[0]`` = 1 and the tile's tag in ``lum_tuser[4:1]`` on the first beat,
and ``lum_tlast`` = 1 on the last. Beat k carries the luma of pixel (2 (k mod 128), k / 128) in bits 7:0 and of the
next pixel in bits 15:8. ``lum_tuser[4:1]`` is read only on the first beat.

``lum_tready`` is 0 during a core reset, while the depth output has no room for the beats in flight, and while a first
beat waits for a result table or for the first cell of its table. It never depends on ``dep_tready`` in the same cycle.

Between guide tiles, that is after the last beat of a tile and after a core reset, ``lum_tready`` rises only in the
cycle after a beat has been presented, so every beat presented there is held for at least one cycle. Beats without
``lum_tuser[0]`` are then taken and dropped, one every two cycles at most. A first beat is taken only when it can be
answered at once: its tag matches the oldest ready table and that table's first cell has been read, or its tag is older
than the table's (diff 8 to 15 in `Tiles and tags`_). A newer tag (diff 1 to 7) releases the table while the beat stays
on the bus, and the beat is then compared with the next table once that table is ready. While ``dep_tready`` is high, a
first beat that follows a guide tile which ended normally therefore sees ``lum_tready`` low in exactly its first cycle
on the bus and is taken in its second, provided it belongs to the next result table and that table's pixel tile ended
before the current guide tile began.

Depth stream
------------

Each accepted guide beat produces one depth beat, in order. ``dep_tdata[15:0]`` is the even pixel's disparity and
``dep_tdata[31:16]`` the odd pixel's, each an unsigned 12.4 number. ``dep_tuser[i]`` is the valid bit of pixel i, and an
invalid pixel's disparity is 0. ``dep_tlast`` is 1 on the depth beat that answers the guide beat that closed the guide
tile. Latency counts the clock edges from the one at which a guide beat is taken to the one at which its depth beat is
taken. With ``dep_tready`` high, each depth beat of a guide stream without framing errors follows its guide beat by 5
cycles. A first beat that arrives inside another guide tile is a framing error and is taken before its tag is
compared. If the guide tile that it ends still holds its result table, slice releases that table and reads the first
cell of the next ready table in the following cycle, and the depth beat follows in 7 cycles. The same beat waits, with
``lum_tready`` low, while no result table is ready, and its depth beat then follows 7 cycles after a table becomes
ready, that is after decide has written the table's last word. Every other first beat, whatever its tag, is answered
within 7 cycles when a table is ready. While ``dep_tvalid`` is high and ``dep_tready`` low, the beat is held unchanged.
A waiting depth beat is presented in every cycle, so the output adds no gap between beats. ``dep_tvalid`` is 0 during
a core reset.

Tiles and tags
~~~~~~~~~~~~~~

Slice pairs each guide tile with a result table by tag. With T the tag of the oldest ready table and G the tag of a
guide tile's first beat, and diff = (G - T) mod 16:

.. list-table::
   :header-rows: 1

   * - diff
     - Meaning
     - Outcome
   * - 0
     - the guide tile belongs to the table
     - the tile is sliced, and the table is released once the record of its last run has been read, after beat
       16,368 is taken. TILES counts the release then.
   * - 1 to 7
     - the table's guide tile was lost
     - the table is released unused and G is compared with the next table
   * - 8 to 15
     - the guide tile's table was lost
     - every beat of the guide tile is answered with an invalid depth beat, and the table is kept

A first beat waits, with ``lum_tready`` low, while no table is ready. The sources number their tiles so that at most 7
tiles separate a pixel tile from its guide tile.

Framing errors
~~~~~~~~~~~~~~

After a core reset or a framing error, each input port drops beats until a tile start: a header on the pixel port, or
a beat with ``lum_tuser[0]`` = 1 on the guide port.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Status bit
   * - ``pix_tlast`` on beat k < 16,383
     - the tile ends after beat k; it passes through blur and decide with all vertices invalid
     - PIX_FRAMING
   * - beat 16,383 without ``pix_tlast``
     - the tile ends there with all vertices invalid; beats are dropped until a header
     - PIX_FRAMING
   * - header inside a tile
     - the tile ends with all vertices invalid and the header starts the next tile
     - PIX_FRAMING
   * - pixel beat while waiting for a header
     - dropped
     - PIX_FRAMING
   * - B > 4096 - ``CANDIDATES``
     - the tile is processed with all vertices invalid
     - BASE_RANGE, raised when the header is taken
   * - ``lum_tlast`` on beat k < 16,383
     - the guide tile ends after beat k, whose depth beat has ``dep_tlast``, and the tile's table, if it holds one,
       is released
     - LUM_FRAMING
   * - guide beat 16,383 without ``lum_tlast``
     - the guide tile ends there, whose depth beat has ``dep_tlast``, and the tile's table, if it holds one, is
       released. Beats are dropped until a first beat.
     - LUM_FRAMING
   * - first beat inside a guide tile
     - the current guide tile ends with no further depth beat and no ``dep_tlast``; the first beat starts a new tile
     - LUM_FRAMING
   * - guide beat while waiting for a first beat
     - dropped
     - LUM_FRAMING

Each header yields one result table, which slice releases once, so the pipeline never loses its place.

Registers
---------

The APB3 slave answers with no wait states, apart from the first cycles after ``presetn`` rises (see `Resets`_).
``apb_pready`` is 1 in the first access cycle, with ``apb_prdata`` and ``apb_pslverr``. Addresses are byte offsets and
bits 1:0 are ignored. Because ``apb_penable`` is shared by every slave on the bus, a cycle with ``apb_psel`` = 0
changes no register, even when it follows a setup cycle that selected this block.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - read, write
     - 0x8
     - [3:0] ITERATIONS, blur iterations per tile
   * - 0x004
     - STATUS
     - read, write 1 to clear
     - 0x0
     - [0] PIX_FRAMING, [1] LUM_FRAMING, [2] BASE_RANGE, [3] DEPTH_STALL (revision B1 only)
   * - 0x008
     - TILES
     - read
     - 0x0
     - [15:0] result tables released since the last core reset
   * - 0x00C
     - INFO
     - read
     - ``CANDIDATES``, plus 0x100 in revision B1
     - [4:0] CANDIDATES, [11:8] REVISION

Unused bits read 0.

* CTRL: a write of 1 to 8 in bits 3:0 takes effect, other bits being ignored. A write of 0 or of 9 to 15 leaves the
  register unchanged and answers with ``apb_pslverr`` = 1. The core takes the new value within 8 ``pclk`` cycles plus
  13 core cycles of the write (about 110 core cycles at the nominal clocks), and blur applies it from the next tile
  that enters blur.
* STATUS: bits are set by events in the core domain and stay set until a write of 1 clears them. When a set and a
  clear of the same bit meet in one ``pclk`` cycle, the set wins. An event usually reaches the register within about
  70 core cycles, one handshake of the status crossing. An event that just misses a transfer waits for the next one,
  so the bound is 12 ``pclk`` cycles plus 8 core cycles (about 150 core cycles at the nominal clocks). Events from
  different ports, even at one clock edge, may reach STATUS in different transfers.
* DEPTH_STALL (revision B1): set when a depth beat waits on the stitcher, that is at a rising edge of ``clk`` with
  ``dep_tvalid`` = 1 and ``dep_tready`` = 0 while ``rst_n`` is high. One such edge is enough. The bit travels to
  STATUS as the other events do and is cleared by a write of 1. A port register and the pending event add two core
  cycles to the status path, so the bit is set within 12 ``pclk`` cycles plus 10 core cycles of the edge (about 150
  core cycles at the nominal clocks), and usually within about 70. A read before then may return it set or clear.
* REVISION: the layout revision of the block, 1 in revision B1 (``kyllini_sde_metal``). It reads 0 in releases 1.0 to
  1.5, in revision B (``kyllini_sde_spare``) and in the low-power revision (``kyllini_sde_lp``), as unused bits do
  there.
* TILES: the count travels with the status transfers, so it lags the core as the events do. It wraps at 65,536.
* A read of any other offset returns 0 with ``apb_pslverr`` = 1. A write to TILES, INFO or any other offset has no
  effect and answers with ``apb_pslverr`` = 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - APB side
   * - ``rst_n`` low
     - ``pix_tready``, ``lum_tready`` and ``dep_tvalid`` are 0 from the first rising edge of ``clk`` after ``rst_n``
       falls. A pixel or guide beat transferred at that edge is lost with the tiles in flight. A depth beat taken at
       that edge is the next beat of the stream, and a depth beat not yet taken is withdrawn.
     - keeps running; CTRL, STATUS and TILES keep their values
   * - first cycles after ``rst_n`` rises
     - both tile buffers are cleared in 256 cycles, and ``pix_tready`` rises with the 260th rising edge of ``clk``
       after ``rst_n`` rises. Both ports drop beats until a tile start. No tile enters blur before a settings
       transfer completes.
     - an access in the first cycle after the core reset completes normally; TILES becomes 0 and events of the
       reset core are lost once the next status transfer arrives. DEPTH_STALL is such an event: an edge at which
       ``rst_n`` is low never sets it, and a stall within the last status bound before ``rst_n`` falls may set it or
       be lost.
   * - ``presetn`` low
     - keeps running with its copy of ITERATIONS; events, DEPTH_STALL included, stay pending and reach STATUS with
       the status transfers after ``presetn`` rises
     - ``apb_pready`` is 0 from the first rising edge of ``pclk`` after ``presetn`` falls, and the registers take
       their reset values
   * - first cycles after ``presetn`` rises
     - takes ITERATIONS = 8 with the next settings transfer
     - ``apb_pready`` stays 0 until the fourth rising edge of ``pclk`` after ``presetn`` rises, so an access begun
       before then completes, with wait states, in the cycle after that edge

Each reset must stay low for at least one cycle of its own clock. At power-up both must be low together, with both
clocks running, for at least four rising edges of ``pclk`` before either rises. ``pclk`` must run whenever the core
runs, since after every core reset the settings transfer that blur waits for comes over ``pclk``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - tile buffer bank
     - a merge read and a merge write
     - never in one cycle, by the merge schedule; an assertion in each bank port checks it
   * - tile buffer bank
     - blur lane reads and writes
     - never two in one cycle, by the blur walk; checked by the same assertion
   * - tile buffer
     - merge and blur
     - never, since a buffer belongs to one stage at a time
   * - result table
     - decide and slice
     - never, since a table belongs to one stage at a time
   * - result table
     - two decide lanes finishing a word in one cycle
     - written one after the other, lane 0 first
   * - STATUS bit
     - a set from the core and a write-1 clear
     - the set wins; this holds for DEPTH_STALL as for the other bits
   * - CTRL
     - an APB write during a settings transfer
     - the transfer carries the old value, and the next transfer the new one
   * - tile start
     - a header during the buffer clear after a core reset
     - held off by ``pix_tready`` until the clear ends
   * - depth output
     - ``dep_tready`` low
     - the beat is held, the output FIFO fills and ``lum_tready`` falls; no beat is lost

Scan
----

In ``shift`` mode ``scan_en`` = 1 and each chain shifts one bit per rising edge of its clock, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``. The flip-flops of ASAP7's scan cells
have only an inverted output, so a chain may invert the shifted data. The chain lengths and inversions are listed by
the flow in its scan report.
