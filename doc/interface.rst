Interface
=========

The classifier ``occ_top`` connects to the memory hub by three valid/ready streams on the core clock, to the fabric by an AHB-Lite subordinate port on the fabric clock, and to the frame sequencer by ``frame_start``, ``frame_done`` and ``irq``. This document gives everything that can be seen at those ports, and is the reference for the testbench and the reference model.

Ports
-----

South pins run west to east in the order of the table. Within each stream the order is valid, ready, then data bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``vec_in_valid``
     - in
     - 1
     - core
     - south
     - vector beat offered
   * - ``vec_in_ready``
     - out
     - 1
     - core
     - south
     - vector beat taken at the next rising edge if valid is high
   * - ``vec_in_data``
     - in
     - 46
     - core
     - south
     - one block's vectors, see `Vector beat`_
   * - ``map_in_valid``
     - in
     - 1
     - core
     - south
     - prior-map word offered
   * - ``map_in_ready``
     - out
     - 1
     - core
     - south
     - prior-map word taken
   * - ``map_in_data``
     - in
     - 32
     - core
     - south
     - eight blocks of last frame's map, see `Map word`_
   * - ``map_out_valid``
     - out
     - 1
     - core
     - south
     - new map word offered
   * - ``map_out_ready``
     - in
     - 1
     - core
     - south
     - hub takes the word
   * - ``map_out_data``
     - out
     - 32
     - core
     - south
     - eight blocks of the new map
   * - ``fab_clk``
     - in
     - 1
     - 
     - west
     - fabric clock, 100 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - fabric
     - west
     - AHB-Lite HRESETn, active low
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 86
     - fabric
     - west
     - AHB-Lite subordinate, see `Register port`_
   * - ``frame_start``
     - in
     - 1
     - core
     - west
     - start a frame (one-cycle pulse)
   * - ``frame_done``
     - out
     - 1
     - core
     - west
     - one-cycle pulse when the last map word of a frame has moved
   * - ``irq``
     - out
     - 1
     - core
     - west
     - interrupt, active high level
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - core clock, 137.5 MHz
   * - ``core_rst_n``
     - in
     - 1
     - core
     - north
     - core reset, active low, asynchronous to the core clock
   * - ``test_mode``
     - in
     - 1
     - 
     - east
     - test mode: bypasses the core reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - 
     - east
     - scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - 
     - east
     - scan chain inputs (chains 0 to 6 core clock, 7 fabric clock)
   * - ``scan_out``
     - out
     - 8
     - 
     - east
     - scan chain outputs

The AHB-Lite group is ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` (inputs) and ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]`` (outputs). HBURST, HPROT and HMASTLOCK are not connected, because the port treats every transfer as a single one.

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_out`` is 0 in the RTL. The scan chains are inserted in the layout.

Streams
-------

Every hub stream is a valid/ready handshake on ``core_clk``. A beat moves at a rising edge where valid and ready are both high. A sender keeps valid and data steady from the edge at which it raises valid until the beat has moved. The block follows the same rule on ``map_out``. The block's ``vec_in_ready`` and ``map_in_ready`` may rise and fall whether or not valid is high.

Each hub input and output has a register next to its pin. ``vec_in_ready`` and ``map_in_ready`` come straight from flip-flops, so they cannot react to a beat in the same cycle. The block therefore keeps space for one beat more than it lets in. ``map_out_ready`` drives the enable of the map-out valid and data registers directly, so a word is replaced at the edge where it moves and never offered twice.

Vector beat
~~~~~~~~~~~

One beat holds one block, in raster order over the frame (row 0 columns 0 to W-1, then row 1, and so on). Vectors are signed two's complement in quarter pixels. The backward vector points from the block in this frame to where its content was in the previous frame.

=========  ==========================================
Bits       Field
=========  ==========================================
10:0       forward x (``fx``)
19:11      forward y (``fy``)
30:20      backward x (``bx``)
39:31      backward y (``by``)
45:40      match confidence (``conf``), 0 to 63
=========  ==========================================

Map word
~~~~~~~~

A map word holds eight consecutive blocks of one row. Block ``k`` of the word (column ``8*w + k`` for word ``w``) is in bits ``4k+3:4k``: the label in the low two bits and the hysteresis counter in the high two. A row is ``W/8`` words, 30 at full width.

=====  ===========
Label  Meaning
=====  ===========
0      clear
1      covered
2      uncovered
3      not produced by the block; read as clear when it arrives in a prior map
=====  ===========

Frames
------

A frame has ``W`` columns and ``H`` rows of blocks, from the ``GEOMETRY`` register (240 by 135 after reset). For each frame the hub sends ``W*H`` vector beats on ``vec_in`` and, when ``CTRL.PRIOR_EN`` is 1, ``H*W/8`` words of the previous map on ``map_in``, both in raster order. The block sends ``H*W/8`` words of the new map on ``map_out`` in raster order. The order in which the three streams move relative to each other is free within the limits below, and the hub must not assume a fixed lead of one stream over another.

A frame begins at the first rising edge of ``core_clk`` at which ``frame_start`` is sampled high while the block is idle. ``frame_start`` is a one-cycle pulse, and every cycle in which it is high counts as one request. At that edge the block latches the configuration that it holds (see `Configuration transfer`_) and uses it for the whole frame. ``vec_in_ready`` and ``map_in_ready`` stay low from reset, and between the last input beat of a frame and the next frame's start. A beat offered then waits.

``frame_done`` is high for one core cycle, from the edge at which the last map word of the frame moves. The block is idle from the edge that ends that pulse.

If ``frame_start`` is sampled high while a frame runs, the start is remembered and the next frame begins at the edge that ends the ``frame_done`` pulse. The configuration for that frame is latched at that edge. Only one start is remembered. A ``frame_start`` sampled at the edge where a remembered start begins is remembered in its turn. A further ``frame_start`` while one is remembered is dropped and sets ``IRQ_STATUS.OVERRUN``.

The block holds no state between frames except the remembered start, the frame counter and the statistics registers. The map of one frame reaches the next only through the hub.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The window of block ``(r, c)`` spans rows ``r-2`` to ``r+2`` and columns ``c-2`` to ``c+2``, clamped to the frame. Its last vector at the port is ``(min(r+2, H-1), min(c+2, W-1))``.

Latency is counted in core cycles from the edge at which the last vector of a block's window is taken at ``vec_in`` to the edge at which the block's label is written into the map-out word register. The map-out word register is the register that collects eight labels before the word joins the output queue. With the queue empty, a word reaches the ``map_out`` register two edges after its last label, so a testbench measures 15 cycles at the port for the last block of a word. With ``map_out_ready`` held high, no gap in the vector stream, and the prior map delivered ahead of the rows that need it, the latency is at most 13 cycles for every block of label rows 0 to ``H-3`` (0 to 132 at full height).

Label rows ``H-2`` and ``H-1`` are the exception. Their last window vector is in input row ``H-1``, the same as for row ``H-3``, and at one label per clock in raster order they can only follow row ``H-3``. Their latency is ``W+3`` to ``2*(W+3)`` cycles longer, about 254 and 497 cycles at full size. No design with raster output at one label per clock can do better. The testbench reports it as ``bottom_label_latency``.

A row of labels takes ``W + 3`` core cycles in steady state with no back-pressure: ``W`` vector beats, two flush steps for the right edge, and one idle step. The idle step is needed because the next row's first column is read from the single-port row buffer that takes the last column of the current row one edge earlier. At full width a row takes 243 cycles, within the 260 that the throughput target allows. With ``WIDTH_WORDS`` 1 and ``PRIOR_EN`` 1 a row takes 15 cycles, since prior row r+9, which label row r+1 needs, loads only after label row r's first window is fetched. The testbench reports the largest number of core cycles between the map-out register writes of the first labels of two consecutive rows as ``row_cycles``.

Flow control
~~~~~~~~~~~~

Inside the block nothing stalls after a window is issued. Each window issued takes one credit, which returns when its map word leaves the output queue for the ``map_out`` register. ``vec_in_ready`` is raised and a flush step is issued only when enough credits are free and the prior-map rows that the label row needs are in the map banks. The first two input rows of a frame issue no window. Back-pressure on ``map_out`` therefore stops ``vec_in`` and never loses or repeats a word.

The map banks hold 18 rows of the previous map. Label row ``r`` reads prior rows ``r-8`` to ``r+8`` (clamped to the frame). ``map_in_ready`` is high only while the row being loaded is at most nine rows past the label row of the window last fetched from the banks (rows 0 to 8 may load before the first fetch of a frame). Windows reach the fetch in order, so a prior row is never overwritten while a label row that needs it is in flight.

Function
--------

The block labels every 8x8 block from its 5x5 neighbourhood of vectors, and then filters the label over time against the previous frame's map. All arithmetic below is exact integer arithmetic. ``N`` is the synthesis parameter ``NUM_CANDIDATES`` (12 to 24). The result does not depend on the pipeline, only on ``N`` and the configuration.

Window
~~~~~~

Entry ``(dr, dc)`` of the window of block ``(r, c)`` is the beat of block ``(clamp(r+dr, 0, H-1), clamp(c+dc, 0, W-1))`` for ``dr, dc`` in -2 to 2. The centre is entry ``(0, 0)``. Its vectors are written ``f0 = (fx0, fy0)`` and ``b0 = (bx0, by0)``.

Candidates
~~~~~~~~~~

The centre's forward vector chooses one of four axes. With ``ax = |fx0|`` and ``ay = |fy0|``:

* horizontal, ``u = (1, 0)``, if ``5*ay <= 2*ax`` (this includes the zero vector);
* vertical, ``u = (0, 1)``, else if ``5*ax <= 2*ay``;
* falling diagonal, ``u = (1, 1)``, else if ``fx0`` and ``fy0`` have the same sign;
* rising diagonal, ``u = (1, -1)`` otherwise.

For an axis, the 24 neighbour offsets ``d = (dx, dy) = (dc, dr)`` are sorted by ``|dx*ux + dy*uy|`` descending, then by ``|dx*uy - dy*ux|`` ascending, then by raster index ``(dr+2)*5 + (dc+2)`` ascending. The first ``N`` offsets of that order are the axis's candidates ``d_1`` to ``d_N``. They lie along the block's own line of motion, ahead and behind. For ``N = 16`` on the horizontal axis these are every offset with ``|dx| >= 1`` except ``(±1, ±2)``.

Scores
~~~~~~

For candidate ``k`` with entry vectors ``f_k``, ``b_k`` and confidence ``conf_k``:

* ``pf_k = (fx_k - fx0)*dx_k + (fy_k - fy0)*dy_k``
* ``pb_k = (bx_k - bx0)*dx_k + (by_k - by0)*dy_k``
* ``w_k = conf_k`` if ``conf_k >= CONF_MIN``, else 0
* ``cover_k = w_k * max(0, -pf_k)`` and ``uncover_k = w_k * max(0, -pb_k)``

A negative ``pf_k`` means that the neighbour and the centre move towards each other in the forward field, so one is covering the other. A negative ``pb_k`` is the same in the backward field, which is where a region being uncovered converges. ``COVER_SUM`` and ``UNCOVER_SUM`` are the sums over the ``N`` candidates. Each term is below 2^19 and each sum below 2^24.

Evidence label
~~~~~~~~~~~~~~

* covered (1) if ``COVER_SUM >= COVER_THRESHOLD`` and ``COVER_SUM > UNCOVER_SUM``;
* uncovered (2) if ``UNCOVER_SUM >= UNCOVER_THRESHOLD`` and ``UNCOVER_SUM > COVER_SUM``;
* clear (0) otherwise.

Foreground and background vectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The foreground vector is the centre's backward vector ``b0``. For a covered block the background vector is ``b_k`` of the candidate with the largest ``cover_k``, and for an uncovered block that of the largest ``uncover_k``, the lowest ``k`` winning a tie. For a clear block the background vector is ``b0``. The fetch vector ``(vx, vy)`` is the foreground vector for a clear block and the background vector otherwise.

Prior label
~~~~~~~~~~~

The fetch vector points into the previous frame's map, in quarter pixels, where one block is 32. The displaced position is

* ``px = clamp(32*c + vx, 0, 32*(W-1))``
* ``py = clamp(32*r + vy, 0, 32*(H-1))``

The 2x2 neighbourhood is blocks ``(py>>5 + i, px>>5 + j)`` for ``i, j`` in 0 to 1, and the block nearest the position is taken: ``i = py[4]``, ``j = px[4]`` (bit 4 of each). After the clamp a neighbour outside the frame is never the nearest. Its label ``PL`` and counter ``PC`` are the prior label and counter, with a label of 3 read as 0. With ``CTRL.PRIOR_EN`` at 0 both are 0 and ``map_in`` is not used.

Example: block (50, 100) with fetch vector (-149, +246) gives ``px = 3051`` and ``py = 1846``, rows 57 and 58 and columns 95 and 96 (words 11 and 12). Bit 4 of ``py`` is 1 and bit 4 of ``px`` is 0, so the label comes from block (58, 95).

Fuse
~~~~

With evidence label ``E`` and ``L = FLIP_LIMIT`` (0 to 3):

* if ``E == PL``, the new label is ``PL`` and the new counter 0;
* else if ``PC >= L``, the new label is ``E`` and the new counter 0;
* else the new label is ``PL`` and the new counter ``PC + 1``.

A label therefore changes only after ``L`` frames in which fresh evidence disagreed with it, and at once with ``FLIP_LIMIT`` 0.

Register port
-------------

AHB-Lite subordinate with a 12-bit address and 32-bit data on ``fab_clk``. A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are all high (NONSEQ or SEQ). IDLE and BUSY transfers get a zero-wait OKAY response. Every register is 32 bits at a word-aligned address. Bits ``[1:0]`` of the address are ignored.

Reads and writes of a mapped register complete with no wait state and an OKAY response. A transfer gets the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) when its address is not in the map, when ``ahb_hsize`` is not 2 (word), or when it writes a read-only register. An erroring write changes nothing. An erroring read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0CC0_0100
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``PRIOR_EN``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] ``BUSY``, [1] ``START_PENDING``, [2] ``CORE_RESET``
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE``, [1] ``OVERRUN``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``DONE``, [1] ``OVERRUN``
   * - 0x014
     - ``GEOMETRY``
     - RW
     - 0x0000_871E
     - [4:0] ``WIDTH_WORDS``, [15:8] ``HEIGHT_ROWS``
   * - 0x018
     - ``COVER_THRESHOLD``
     - RW
     - 0x0000_0800
     - [23:0]
   * - 0x01C
     - ``UNCOVER_THRESHOLD``
     - RW
     - 0x0000_0800
     - [23:0]
   * - 0x020
     - ``CONF_MIN``
     - RW
     - 0x0000_0008
     - [5:0]
   * - 0x024
     - ``FLIP_LIMIT``
     - RW
     - 0x0000_0003
     - [1:0]
   * - 0x028
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames finished since core reset, wrapping
   * - 0x02C
     - ``COVERED_COUNT``
     - RO
     - 0
     - [17:0] covered labels written in the last finished frame
   * - 0x030
     - ``UNCOVERED_COUNT``
     - RO
     - 0
     - [17:0] uncovered labels written in the last finished frame

Bits not listed read 0 and ignore writes. ``W = 8*WIDTH_WORDS`` and ``H = HEIGHT_ROWS``. The core clamps ``WIDTH_WORDS`` to 1 to 30 and ``HEIGHT_ROWS`` to 3 to 135 when it latches a frame's configuration. The register reads back what was written.

``STATUS`` reads 0 after reset with the core idle and out of reset. BUSY is 1 from the edge at which a frame starts to the edge at which its last map word moves, and START_PENDING from the edge that remembers a start to the edge that begins its frame. ``STATUS.CORE_RESET`` is 1 while the core logic is held in reset. ``IRQ_STATUS`` reads the pending bits, which live in the core domain. ``FRAME_COUNT``, ``COVERED_COUNT`` and ``UNCOVERED_COUNT`` take a frame at the edge that ends its ``frame_done`` pulse.

BUSY, START_PENDING, the pending bits and the three counters come to the fabric together, as one snapshot of a single core cycle, by a four-phase handshake. A read therefore never mixes bits of two core cycles, and at the rated clocks it shows a value that is up to 17 fabric cycles older than the edge that ends its address phase, except just after a fabric reset (see `Fabric reset`_). The figure is the sum of the handshake's four crossings and the capture of the next snapshot, each crossing at its constrained delay (7.27 ns from core to fabric, 10 ns from fabric to core) and at its worst phase. ``STATUS.CORE_RESET`` crosses alone, since the snapshot stops while the core is in reset. While it reads 1, BUSY, START_PENDING and the pending bits read 0, as the core holds them.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The fabric keeps sending its whole configuration (``CTRL``, ``GEOMETRY``, thresholds, ``CONF_MIN`` and ``FLIP_LIMIT``) to the core by a four-phase handshake. A write therefore reaches the core's copy within 12 fabric cycles plus 12 core cycles after its data phase, and a frame started after that uses it. The core takes a whole set or nothing, so a frame never sees half of a write, nor a mixture of old and reset values when the fabric is reset during a transfer. A write during a frame does not change that frame. ``IRQ_ENABLE`` travels in the same set, so the core takes both enable bits at one edge.

Interrupts
~~~~~~~~~~

``IRQ_STATUS.DONE`` is set at the edge where ``frame_done`` pulses, and ``IRQ_STATUS.OVERRUN`` when a ``frame_start`` is dropped. ``irq`` is high while any pending bit is set together with its enable. ``irq`` is a register, so it follows the pending bits and enables one core cycle later. A write to ``IRQ_ENABLE`` reaches the core's enables within 12 fabric cycles plus 12 core cycles after its data phase, as the configuration does. Writing 1 to a pending bit clears it in the core within 4 fabric cycles plus 4 core cycles, and ``irq`` falls one core cycle later unless another enabled bit is pending. A bit that is set again by an event after the clear has reached the core stays set. Writing 0 has no effect. Each bit's clear crosses on its own, so a write of 3 can clear the two bits in different core cycles.

Resets
------

Each domain has its own active-low reset, and either can be asserted alone.

Core reset
~~~~~~~~~~

``core_rst_n`` is sampled by a two-flop synchronizer on ``core_clk``. The core logic enters reset at the second rising edge after the pin falls, and leaves it at the third rising edge after the pin rises: the end of reset. At the end-of-reset edge ``vec_in_ready``, ``map_in_ready`` and ``map_out_valid`` are still low. ``frame_start`` is sampled from that edge on, so a pulse that is high at the end-of-reset edge starts a frame there. As after any start, ``vec_in_ready`` can rise at that edge, so the first beat can move at the next one. The hub must wait for ready and must not assume a fixed delay.

While the core is in reset, ``vec_in_ready``, ``map_in_ready``, ``map_out_valid``, ``frame_done`` and ``irq`` are low, every pipeline, row-buffer pointer, credit and remembered start is cleared, the pending bits are 0, ``FRAME_COUNT`` and both label counts read 0 once ``STATUS.CORE_RESET`` reads 1, and the core's copy of the configuration and enables returns to the reset values until the next transfer lands, within 12 fabric cycles plus 12 core cycles after the end of reset. A frame that was running is lost, and the hub must restart its streams from the first beat of a frame. The register file stays readable and writable, with ``STATUS.CORE_RESET`` at 1. A clear written to ``IRQ_STATUS`` then has no lasting effect, since the pending bits are already 0, and the bus never waits for it.

With ``test_mode`` at 1 the synchronizer is bypassed and the core follows ``core_rst_n`` directly. That is for test only.

Fabric reset
~~~~~~~~~~~~

``fab_rst_n`` is the AHB-Lite HRESETn. It must stay low for at least two ``fab_clk`` cycles. It is asserted asynchronously and released on a ``fab_clk`` edge by the fabric, and the register file uses it directly, so the first transfer whose address phase follows the release is taken.

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low, and the registers return to their reset values. The core keeps running. A frame already running finishes with the configuration it latched. The configuration that the core holds for the next frame is either the last set transferred before the fabric reset or the reset values, never a mixture. The reset values arrive within 12 fabric cycles plus 12 core cycles after the release. The core clears its enables and pending bits within 4 core cycles of the assertion, so ``irq`` falls within 4 core cycles too. The pending bits stay clear while the reset lasts and for up to 5 core cycles after the release. A later event sets its bit. Until the core's present values come through, within 17 fabric cycles after the release, ``STATUS``, ``IRQ_STATUS`` and the counters read 0 or values that the core held before or during the reset.

Requests that meet
------------------

* Map-in writes and fetch reads of the map banks never meet on one address. A prior row is loaded only into the slot of a row that no label row in flight needs, and a row being loaded is never read.
* A vector beat is written into its row buffer while four other row buffers are read. The row buffer that takes the last column of a row can be read for the next row's first column one edge later at the earliest. Without the idle step both would fall on the same edge.
* A configuration write during a frame is used from the next frame that starts after the transfer lands. The running frame is not changed.
* ``frame_start`` during a frame is remembered once, as above. A ``frame_start`` sampled at the edge at which the last map word moves is remembered and starts the next frame at the following edge, the one that ends the ``frame_done`` pulse.
* A write of 1 to ``IRQ_STATUS`` in the same core cycle as the event that sets the bit leaves the bit set when the event is later than the clear's arrival, and clear otherwise. Software must read ``IRQ_STATUS`` again after clearing if it needs to know.
* A register read and a status change in the same cycle return the old or the new value, and the order is free.
