Occlusion classifier
====================

The occlusion classifier labels every 8x8 block of a 1080p frame (240 blocks by 135 rows) as clear, covered or uncovered, filters
each label over time against the previous frame's map, and writes the new map back to frame memory through the memory hub. It takes
one block per core clock. What the block shows at its ports and registers is specified in *Interface*, and here we describe how
it is built.

We implement it flat in IHP SG13G2 as one level named ``occ`` with top module ``occ_top``, signed off by ``signoff/occ.toml``. At
about 52,000 placed cells and ten SRAMs a hardened partition buys nothing, and a flat block turns the late outline change into a re-place of
the same netlist. Flat timing is then the sign-off timing itself.

Figures marked *(estimate)* rest on the kit's SRAM Liberty and LEF abstracts or on our own estimates of cell area and wire delay.
Measured figures go in ``runs/`` as the flow reaches each stage.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``core_clk``
     - north
     - 7.27 ns (137.5 MHz)
     - 40 ns
     - 0.22 ns
     - 0.05 ns
     - everything except the fabric side
   * - ``fab_clk``
     - west
     - 10 ns (100 MHz)
     - 40 ns
     - 0.30 ns
     - 0.05 ns
     - AHB-Lite port, register file, fabric side of the crossings

The two clocks are asynchronous. Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5%
derates early and late. Note that the kit's fast SRAM views are characterised at -55 C while the cell library's fast corner is at
-40 C. Only the configuration, the interrupt enables and clears, and the status cross between the domains, all through
``occ_cfg_sync``. Every value of more than one bit that can change several bits at one edge crosses whole under a handshake:
the configuration and enables as one set to the core, and the status and pending bits with the counters as one snapshot to the
fabric, apart from the two interrupt clears, which act on separate pending bits, and ``STATUS.CORE_RESET``, which cross on their
own.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - 137.5 MHz and 100 MHz
     - ``constraints/occ_func.sdc``
   * - ``shift``
     - 1
     - 1
     - both ports at 25 MHz from the tester
     - ``constraints/occ_shift.sdc``

In ``shift`` every clock gate is held open through its test enable, which is ``scan_en``, and ``test_mode`` bypasses the core
reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Taken by
     - Entry and release
     - Clears
   * - ``core_rst_n``
     - ``occ_sync`` on ``core_clk`` giving ``core_rst_n_sync``
     - both on ``core_clk`` edges, so the hub handshake pins never change between edges
     - pipelines, row-buffer pointers, credits, remembered start, pending bits, counters, the core's copy of the configuration
   * - ``fab_rst_n``
     - the register file and bus interface directly, as AHB-Lite HRESETn
     - asserted at any time, released on a ``fab_clk`` edge by the fabric
     - registers, fabric side of the crossings

The register file keeps working through a core reset and the core keeps running through a fabric reset. Two details of the
crossing make that safe:

* The fabric loads the configuration into a shadow register that has no reset. The shadow is loaded only while the handshake is
  idle and after a settle delay that follows the end of a fabric reset, and the request flop is reset by ``fab_rst_n``. A fabric
  reset in mid-transfer leaves the shadow as it was, so the core captures the last whole set or nothing, and the reset values
  follow in a transfer of their own.
* The interrupt enables stay in the fabric register file and reach the core in the configuration's set, and the core clears its
  copy while ``core_fabric_reset`` shows the fabric in reset. The pending bits and the ``irq`` flop are in the core. They are
  cleared by a core reset, and held clear while ``core_fabric_reset`` shows the fabric in reset. A clear written during a core
  reset returns at once on the bus and has no lasting effect.

The resulting behaviour at the ports is given in *Interface*, Resets.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Unit
     - Job
   * - ``u_ahb``
     - ``occ_ahb_regs``
     - AHB-Lite subordinate, register file, interrupt enables (fabric)
   * - ``u_cfg_sync``
     - ``occ_cfg_sync``
     - configuration handshake to the core, enables and clears to the core, status back to the fabric
   * - ``u_frame``
     - ``occ_frame_ctrl``
     - frame and row sequencing, ``frame_start``, ``frame_done``, pending bits and ``irq``
   * - ``u_vec_in``
     - ``occ_vec_in``
     - vector port register and input flow control
   * - ``u_rowbuf``
     - ``occ_row_buffer``
     - six row SRAMs as a ring, prefetch of the stored rows
   * - ``u_window``
     - ``occ_window``
     - 5x5 register window of 46-bit entries, edge replication
   * - ``u_evidence``
     - ``occ_evidence``
     - candidate selection, scorers, cover and uncover sums, foreground and background vectors
   * - ``u_prior``
     - ``occ_prior_map``
     - map-in writes into the four banks, motion-compensated 2x2 fetch
   * - ``u_fuse``
     - ``occ_fuse``
     - evidence against the prior label, hysteresis
   * - ``u_map_out``
     - ``occ_map_out``
     - packs eight labels a word, output queue, map-out port

SRAMs, clock gates and synchronizers stand behind the wrappers ``occ_sram_1p_256x48``, ``occ_sram_2p_256x32``, ``occ_clock_gate``
(on ``sg13g2_slgcp_1``) and ``occ_sync``. Every register bank of a pipeline stage is clocked through a clock gate enabled by the
stage's valid bit.

The window for block (r, c) is complete when vector (r+2, c+2) arrives. We keep the input in step with the window, so that vector
goes straight into the window in the cycle after it is taken, beside its own SRAM write. The four stored rows at the same column are
read from the row buffers two edges before the vector is taken, captured at the SRAM pins, and held in a staging register beside the
window. Edges are counted from E0, the edge that takes the window's last vector into the port register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - vector taken into the port register
   * - E1
     - staged rows and the incoming vector shifted into the window (the window enters the pipeline), vector written to its SRAM,
       axis of the new centre registered with one copy for each candidate and field
   * - E2
     - ``N`` candidates selected from the window by the centre's own motion, their closing speeds along the axis and their weights
   * - E3, E4
     - projections of each candidate against the centre, weighted by confidence
   * - E5
     - cover and uncover sums as a low half with its carry and a high half for either carry, group winners
   * - E6
     - sums completed and compared with the thresholds, evidence label, foreground and background vectors
   * - E7
     - background vector registered beside the map banks
   * - E8
     - bank addresses taken by the SRAMs, computed in one cycle from the E7 register
   * - E9
     - bank words captured at the SRAM outputs
   * - E10
     - 2x2 pick, prior label and counter registered
   * - E11
     - fused label and counter written into the map-out word register

Nothing stalls after E1. The evidence label is carried from E6 to E10 alongside the fetch so that both meet at the fuse.

Row timing
~~~~~~~~~~

A row takes W + 3 steps, 243 cycles at full width: W vector steps, two flush steps for the right edge, and one idle step. With
``WIDTH_WORDS`` 1 and ``PRIOR_EN`` 1 a row takes 15 cycles, since prior row r+9, which label row r+1 needs, loads only after label
row r's first window is fetched. The vectors in columns 0 and 1 only fill the window. Columns 2 to W-1 complete the windows of columns 0 to W-3, and the two flush steps
complete W-2 and W-1 by replicating the last column.

The idle step is there because the row buffers have a single port. Say the last vector of input row r+2 is taken at edge t. It is
written into its row buffer at t+1. That buffer is one of the four stored rows of the next label row, whose column 0 has to be read
two edges before the next row's first vector is taken. Without the idle step that vector would come at t+3, so the read would fall
on t+1, the edge of the write. With the idle step the read falls on t+2.

The first two input rows of a frame fill the window and produce no labels. The last two label rows come from two flush rows, which
replay input row H-1 from its row buffer. A full frame without back-pressure takes about (H + 2) x (W + 3) = 33,291 cycles, or
242 us.

Flow control
~~~~~~~~~~~~

Every window that enters the pipeline, from a vector or a flush step, takes one credit of space in the output queue (``CREDITS``
= 32 for ``QUEUE_WORDS`` = 4), and each word that leaves the queue for the map-out port register returns eight. ``vec_in_ready``
is raised, and a flush step is taken, only when a credit is free and the prior rows r-8 to r+8 that the label row needs are in the
banks. Taking column W-1 of an input row takes three credits, one for its own window and two for the flush steps that follow it.

``vec_in_ready`` and ``map_in_ready`` come from flops, so each input keeps room for the one beat that a registered ready can no
longer stop. ``map_out_ready`` goes straight from its pin to the enable of the map-out valid and data registers
(``map_out_ready | ~map_out_valid``), so a word is replaced exactly at the edge where it moves.

Latency
~~~~~~~

The pipeline is 11 edges deep, so a window completed by a vector at E0 writes its label at E11. The last vector of a row, (r+2, W-1),
completes the windows of (r, W-3), (r, W-2) and (r, W-1). The first enters at E1 of that vector and the two others at the flush steps
one and two cycles later, so their labels land at E11, E12 and E13. Every block of label rows 0 to H-3 therefore meets the limit of
13 cycles in the requirements, Targets.

Label rows H-2 and H-1 cannot. Their last window vector is in input row H-1, the same as for row H-3, and at one label per clock in
raster order they can only follow row H-3. With 243-cycle rows their latency is 254 to 256 cycles for row H-2 and 497 to 499 cycles
for row H-1. No design with raster output at one label per clock does better, so this is a conflict between the latency and
throughput targets at the bottom edge. The testbench reports it as ``bottom_label_latency``, and ``label_latency`` covers rows 0 to
H-3.

Candidates
~~~~~~~~~~

``NUM_CANDIDATES`` (``N``) sets the area of ``occ_evidence`` and nothing else. Throughput and latency do not depend on it. It was
planned at 16 within 12 to 24 and set after the first synthesis, which gave 31,153 cells at 12 and 37,039 at 16 (*Trial synthesis
and the candidate count*). It stands at 12, the smallest value that the architects accept.

Size
~~~~

The requirements estimate about 31,000 placed cells. The RTL, pipelined for its clock and changed once after freeze for its long
paths, synthesizes at ``N`` = 12 to 48,214 standard cells, of which 37,697 are neither buffers nor ties (sign-off's size check), and
places and routes to 50,489 standard cells without fill and decap on the base outline (52,451 on the narrow one, whose placement
repair and ECO add their own buffers), as ``scripts/measure.tcl`` counts them on the final databases of run 5f0c1dd. The planned size
is corrected to these measured figures, and nothing is padded or cut to meet the estimate. The limit ``cells`` = 62,000 is the
ceiling on the synthesized count, twice the estimate.

The flow removes every synthesis buffer before placement, and the later stages add their own. ``scripts/measure.tcl`` puts every
placed cell into one class by its master, and buffers by the instance name that the flow's tool gave them. A cell that fits no class
fails the script.

.. list-table::
   :header-rows: 1

   * - Class
     - Recognized by
     - Cells
     - Contents
   * - Logic
     - combinational masters (``inv``, ``nand``, ``nor``, ``and``, ``or``, ``xor``, ``xnor``, ``a21o``, ``a21oi``, ``a22oi``,
       ``a221oi``, ``o21ai``, ``mux``)
     - 31,662
     - gates 26787, inverters 4875
   * - Flip-flops
     - ``sg13g2_dfrbp*`` and ``sg13g2_sdf*``
     - 5,996
     - sg13g2_sdfrbpq 5996
   * - Clock gates
     - ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``
     - 25
     - sg13g2_slgcp_1 25
   * - Synthesis buffers
     - buffers named by Yosys (``_N_``, or ``sg13g2_buf_N`` after the net's name)
     - 0
     - none
   * - Repair buffers
     - buffers named by the resizer (``input``, ``output``, ``place``, ``wire``, ``fanout``, ``load_slew``, ``max_cap``,
       ``max_length``, ``rebuffer``, ``split``), and the flow's own drivers (``sram_input_driver_``, ``scan_in_buffer_``,
       ``scan_out_buffer_``, ``eco_macro_pin_``)
     - 4,585
     - fanout\* 41, input\* 127, load_slew\* 12, max_cap\* 1, output\* 65, place\* 3804, rebuffer\* 8, scan_in_buffer\_\* 8, scan_out_buffer\_\* 8, sram_input_driver\_\* 342, wire\* 169
   * - Tree buffers
     - ``clkbuf_``, ``delaybuf_`` and ``clkload`` from clock tree synthesis, ``NET_tree_LEVEL_INDEX`` from our reset and
       scan-enable trees
     - 3,008
     - NET_tree\_\* 972, clkbuf\_\* 1328, clkload\* 485, clock_leaf_buffer\_\* 142, clock_macro_buffer\_\* 10, delaybuf\_\* 71
   * - Hold cells
     - ``hold`` from hold repair, ``eco_scan_hold_`` from the ECO
     - 397
     - hold\* buf 11, hold\* dlygate4sd3 386
   * - Ties
     - ``sg13g2_tiehi`` and ``sg13g2_tielo``
     - 1,722
     - sg13g2_tiehi 1534, sg13g2_tielo 188
   * - Antenna diodes
     - ``sg13g2_antennanp``
     - 3,094
     - sg13g2_antennanp 3094
   * - Total
     -
     - 50,489
     -

The table counts the base outline's final database of run 5f0c1dd. Every SRAM input, every input pin and every cell input on an input
port's net has an antenna diode of its own beside it (*Design review*, Antennas at the SRAM inputs), and these are most of the
antenna diodes.

Note that every flip-flop of the kit has a reset pin, so a register without a reset has its ``RESET_B`` tied high. The flow
gives every tied pin a tie cell of its own, and after global placement each group of at most eight neighbouring loads keeps one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (LEF)
     - Use
   * - Row buffers
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 6
     - 596.48 x 118.78 um
     - one row of 240 vectors each, 46 of 48 bits used
   * - Prior-map banks
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4
     - 702.83 x 136.97 um
     - 18-row window of the previous map

The six row buffers form a ring. At any time four are read, one takes the incoming row and one is free, so a new input row can start
into a buffer whose data is already dead while the current rows are still read.

The map banks hold prior rows r-8 to r+8 (a vertical reach of plus or minus 64 lines is 8 block rows) and the row being loaded. For
row ``row`` and word ``word`` of the previous map:

* bank = {row[0], word[0]}
* address = ((row >> 1) mod 9) x 16 + (word >> 1)

Each bank row holds 16 words, of which 15 are used (30 words a row, split by parity), and 144 of the 256 addresses are used. A 2x2
neighbourhood spans two adjacent rows and at most two adjacent words, so the four banks give it in one read each. For example,
block (50, 100) with fetch vector (-149, +246) reads rows 57 and 58, words 11 and 12, at addresses 21 and 22 in the odd-row banks
and 37 and 38 in the even-row banks.

Port A takes the map-in writes and port B the fetch. They never meet on one address, because a prior row is loaded only into the slot
of a row that no label row in flight still reads, and a row being loaded is never read. ``map_in_ready`` is high only while the row
being loaded is at most nine rows past the label row of the window last fetched from the banks, and rows 0 to 8 may load before the
first fetch of a frame, as *Interface* (Frames) gives it.

The BIST inputs are tied off, and ``A_DLY`` and ``B_DLY`` are tied to 1. Every SRAM output goes straight into a register placed at
its pins. The kit's Liberty gives an input hold of about 0.85 ns at the slow corner and 0.34 ns at the fast one, so hold on every
SRAM input is repaired at both corners. That is about 560 SRAM inputs, each needing roughly 0.6 ns of added delay at the slow corner
*(estimate)*.

Floorplan
---------

Coordinates are in micrometres from the lower left corner of the die, on the base outline. The core lies 10.08 um inside the west
and east edges and 11.34 um inside the south and north edges. SRAMs are placed only at R0 or MX (pins down or pins up) and never
rotated. Their pins are all on one long edge on Metal2 and Metal3, they block Metal1 to Metal4, and Metal5 is the only horizontal
signal layer that crosses them.

Outline
~~~~~~~

Utilization means standard cells (without fill and decap) plus SRAMs, over the core area. It is at most 43% on the routed base
outline, the requirements' 43%, and at most 48% on the routed narrow outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - SRAM area
     - 6 x 596.48 x 118.78 + 4 x 702.83 x 136.97 um2
     - 0.810 mm2
   * - Routed cell area on the outline fixed at RTL freeze
     - run 117f177, base outline, core of 5,834 sites by 370 rows (2,800 x 1,399 um, 3.917 mm2)
     - 0.8235 mm2, 41.71%
   * - Base core at 43%
     - (0.8235 + 0.8102) / 0.43 = 3.799 mm2 at the same width: 5,834 sites by 359 rows, 3.800 mm2
     - 2,800 x 1,357 um, 42.99% of run 117f177's cells; 42.85% measured in run f16c470
   * - Narrow core
     - die 94% of the base die width on the 0.48 um site grid (2,651.04 um), the base's height and core margins, 2,631 x
       1,357 um, 3.570 mm2
     - 46.3% of run 117f177's narrow cells (0.841 mm2); 46.18% measured in run f16c470
   * - Cell area at 48% on the narrow core
     - 0.48 x 3.570 - 0.810
     - 0.904 mm2, 7% above run 117f177's narrow cells

The outline fixed at RTL freeze (2,800 x 1,399 um of core) was sized from the cell growth of the first routed run, 14% after
placement, on the 0.748 mm2 that the final RTL placed, for an estimated 0.87 mm2 of routed cells at 43%. Shared tie cells
(0.039 mm2) and a shorter clock tree (0.042 mm2) came later, and run 117f177 measured 41.71% on it. The base core keeps its width,
from which the narrow outline is taken, and loses 11 rows, so it is 2,800 x 1,357 um. The narrow outline takes whatever utilization
results, and 48% is its limit.

Run 5f0c1dd measured 42.84% on the base outline and 46.85% on the narrow one.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - x
     - y (lower edge)
     - Orientation
   * - Row buffers, pair 1
     - 159.84
     - 1,249.50 and 1,030.68
     - R0 above, MX below
   * - Row buffers, pair 2
     - 159.84
     - 906.78 and 687.54
     - R0 above, MX below
   * - Row buffers, pair 3
     - 159.84
     - 564.06 and 345.24
     - R0 above, MX below
   * - Map banks, west pair
     - 1,125.12
     - 398.16 and 161.28
     - R0 above, MX below
   * - Map banks, east pair
     - 1,927.68
     - 398.16 and 161.28
     - R0 above, MX below

The table gives the lower left corners in die coordinates as the floorplan script placed them on the base outline (core from
(10.08, 11.34) to (2,810.40, 1,368.36)), snapped to the routing grid. Every fetch reads all four banks, so any bank may take any place.

The row buffers stand in a stack against the north edge, 150 um in from the west edge. The two macros of each pair face each other
across a 100 um channel, and the pairs stand back to back with a gap of 4.70 and 5.12 um (5.04 um snapped to the 0.42 um track
grid). Without the gap, the macros' own N-well, Metal2 and
Metal4 edge shapes break the spacing rules (NW.b1 needs 1.8 um), and the halo keeps rows out of it. The stack is 1,023 um tall
against the 1,357 um core height, which leaves 334 um below it for the vector port and its path north. The channels open east into the window, which sits at the
stack's east side at mid-height (about y = 857, the centre of the middle channel). The evidence logic fills the middle of the die
east of the stack.

Each row-buffer channel, between the macros' halos, carries a soft placement blockage. The global placer then leaves it to the
capture registers and input drivers that the flow puts at the SRAM pins, and to the cells that legalization, repair and the clock
tree add. Without it, the placer filled the channels with logic that only passes through, and global routing overflowed at their
ends over the macros' pin edges.

The map banks form two facing pairs, each with a 100 um channel, side by side with a 100 um slot between them, 150 um above the south
edge. Together they span 1,505 um by 374 um. The east pair ends at x = 2,630.5, one halo west of the strip line, so the slot lies at
x = 1,828.0 to 1,927.7 and the west pair starts 368 um east of the stack. The slot runs north and south. The background vector
comes down it from the evidence logic, and the map-in writes come up it from the south edge. The background-vector register sits in
the slot, and fuse and map-out logic sit in and below it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Signals crossing
     - Tracks
     - Use *(estimate)*
   * - Row-buffer pair
     - 100 um
     - about 206 east-west (address, 46 data in and 46 data out for each macro, controls)
     - 476 on Metal3 and Metal5
     - 43%
   * - Map-bank pair
     - 100 um
     - about 172 east-west (two addresses, 32 data in and 32 data out for each macro, controls)
     - 476 on Metal3 and Metal5
     - 36%
   * - Slot
     - 100 um
     - about 110 north-south (fetch vector and label, map in, map out)
     - 416 on Metal2 and Metal4
     - 26%

The registers at the SRAM outputs and the hold buffers on their inputs take about 16% of each row-buffer channel's area
*(estimate)*.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position on the base outline
     - Edge length, base and narrow die
   * - South
     - 116 in three groups: vector in (48), map in (34), map out (34)
     - Metal2
     - 4.8 um pitch: vector in under the stack from x = 345.6 to 571.2, map in from 1,709.8 to 1,868.2 and map out from 1,887.8
       to 2,046.2, on either side of the slot's centre
     - 2,820 and 2,651 um
   * - West
     - 91: ``fab_clk``, ``fab_rst_n``, AHB-Lite (86), ``frame_start``, ``frame_done``, ``irq``
     - Metal3
     - y = 149.9 to 1,229.8 at a 12 um pitch (11.76 or 12.18 um on the Metal3 tracks), beside the AHB column
     - 1,380 um
   * - North
     - 2: ``core_clk``, ``core_rst_n``
     - Metal2
     - x = 1,599.8 and 1,609.4, above the evidence logic
     - 2,820 and 2,651 um
   * - East
     - 18: ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - y = 700.1 to 903.8 at a 12 um pitch (11.76 or 12.18 um on the Metal3 tracks), clear of the map banks in both outlines
     - 1,380 um

South pins run west to east in the hub's order, and within each stream valid, ready, then data bit 0 upward. At a 4.8 um pitch the
three groups take 226, 158 and 158 um, so each fits under its own logic. The AHB logic, register file and fabric synchronizers lie in a
column between the west edge and the stack.

Every signal port has one buffer, placed in the row beside its pin before global placement and fixed there, so that placement, the
tree and every repair see the port where it is. Once global placement has placed their loads, each input buffer is sized to the
smallest of ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose output transition at the slow corner stays within 0.25 ns, and each output
buffer to at least ``sg13g2_buf_4``, the driving cell that the constraints assume at the block's inputs. Hold repair may put a delay
cell in front of an input buffer, beside it. No cell on a port's net stands more than 50 um from the pin.

The strip line is the narrow outline's core edge. The narrow die is 94% of the base die width rounded down to the 0.48 um site grid,
2,651.04 um, with the base's core margins, so its core ends at x = 2,640.96 um. Every macro with its 10 um halo, and every north and
south pin, lies at least 10 um west of that line, and the strip east of it holds only standard cells. The narrow revision therefore
keeps every macro and every north, south and west pin where it is, and only the east pins move.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the cell rows, Metal5 straps over each SRAM that cross its Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) with at least two straps over each pin segment, and TopMetal1 straps running north and south over the
whole block. The TopMetal1 straps are the block's supply pins (4 um wide, ``VSS`` and ``VDD`` alternating every 37.8 um). There is no
ring and no TopMetal2. ``VDDARRAY!`` joins ``VDD``. The block is fed only where the chip's TopMetal2 straps cross ours, at the
pitch derived in *Integration notes*, Power. The static IR drop is held to 3% on each rail. Fed at those crossings, the block's own
drop is 2.55 mV (0.21%) on ``VDD`` and 1.70 mV (0.14%) on ``VSS`` in ``make signoff`` on run base-r4 with the ECO.

Clock tree
~~~~~~~~~~

The core clock enters from the north above the evidence logic. Each SRAM's clock pins sit behind a buffer of their own, placed at the
pins before the tree is built, and the tree builder balances that buffer with the registers as it balances a clock gate. No clock net
drives more than eight sinks, because the kit's fanout limit of 8 binds clock nets too. The tree builder clusters only nets of more
than 200 sinks, so the smaller gated nets (the row buffers' staging clock among them) got leaves up to 950 um from their registers.
After the tree, every register more than 100 um from its leaf gets a leaf of its own, and a gated branch that arrives more than
0.11 ns after the mean is moved up its delay chain. A clock buffer that either step leaves without a load is removed with its net.
Each SRAM clock buffer is then hung from a nearby clock net and sized so that its SRAM pins come nearest the register mean at both
corners, within the 0.50 ns derived under SRAM read path. Buffers stand 300 um apart in clusters of 100 um. The fabric tree is local to the
west column.

Scan
----

Scan has eight chains, stitched by location within each clock domain, so no chain crosses a domain and no lock-up latch is
needed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Region
   * - 0
     - ``core_clk``
     - vector port, row-buffer channels and staging
   * - 1
     - ``core_clk``
     - window
   * - 2, 3, 4
     - ``core_clk``
     - evidence logic, in three bands west to east
   * - 5
     - ``core_clk``
     - map-in port, bank channels and slot
   * - 6
     - ``core_clk``
     - fuse, map out, frame control, core side of the crossings
   * - 7
     - ``fab_clk``
     - AHB column and register file

The core chains hold about 700 flops each and chain 7 about 300 *(estimate)*, so a shift takes about 28 us at 25 MHz. No chain ends
on the first stage of a synchronizer. The SRAMs are not in the chains, and their BIST ports stay tied off.

Budgets
-------

SRAM read path
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period less setup uncertainty (7.27 - 0.22)
     - 7.05
   * - SRAM clock to output at the slow corner, 10 fF load, 5% late derate *(estimate)*
     - 5.55 to 5.90
   * - Wire to the register at the pins and its setup *(estimate)*
     - 0.25
   * - Clock arrival difference between SRAM and register
     - 0.50
   * - Slack *(estimate)*
     - 0.40 to 0.75

The clock to output is about 5.25 ns in the kit's slow Liberty for both macros, and 5.55 to 5.90 ns once derated over the range of
clock slews and loads we expect. This path sets the clock, so no logic may stand between an SRAM output and its register.

Every SRAM clock pin must arrive within 0.50 ns of the register mean at the slow and the fast corner. We first took 0.10 ns, then
0.30 ns, but the tree is balanced on placement estimates, and routing moves each SRAM's clock against the registers by a different
amount. The estimates read the registers' latency, which is mostly wire, about 0.6 ns longer than routing gives, and the SRAM
branches, which hang from delay chains and are mostly cell delay, nearly right, so balanced SRAM pins come out late. On the base
outline of run aeab685 the pins were balanced within 0.09 ns at the tree, and after routing arrived up to 0.486 ns after the mean at
the slow corner and 0.313 ns at the fast one (0.332 and 0.188 ns on the narrow outline). Release 1.1's tree, without the balancing,
had 0.295 ns on the base outline (run f16c470). The kit's Liberty for both macros shows what the 0.50 ns costs at each corner:

.. list-table::
   :header-rows: 1

   * - SRAM pins
     - Slow corner (ns)
     - Fast corner (ns)
     - A late SRAM clock
     - An early SRAM clock
   * - Clock to output (``A_DOUT``, ``B_DOUT``)
     - 5.15 to 5.57
     - 1.87 to 2.05
     - comes off the read path above, which keeps 0.40 ns
     - adds to the hold of the registers at the outputs, met by over 1.5 ns
   * - Setup of address and data
     - -1.27 to -0.07
     - -0.54 to 0.12
     - helps
     - comes off the address path below, which keeps 2.95 ns
   * - Setup of ``MEN``, ``WEN`` and ``REN``
     - up to 0.97
     - up to 0.51
     - helps
     - comes off the control paths, timed at sign-off
   * - Hold of every input
     - up to 1.38
     - up to 0.64
     - adds to the delay that hold repair puts on the inputs
     - helps

The ranges run over the slews and loads of the Liberty tables. So the budget is bound by the read path at the slow corner, and
the rest of the cost is hold-repair delay on the SRAM inputs, which is repaired at both corners.

Background vector to bank address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The E7 register in the middle of the slot lies 374 to 480 um from the port B address pins of the four banks (the pins sit 323 to 347 um into each
macro, plus half a channel). In that one cycle the block column and row are added to the vector, clamped, split into rows and words,
and reduced to bank addresses.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period less setup uncertainty
     - 7.05
   * - E7 register clock to output, derated
     - 0.50
   * - Add, clamp, row + 1, (row >> 1) mod 9, bank select *(estimate, about 15 gate levels)*
     - 2.50
   * - 480 um of Metal3 and Metal5 with two buffers *(estimate)*
     - 0.60
   * - Clock arrival difference between register and SRAM
     - 0.50
   * - SRAM address setup (negative in the Liberty, no credit taken)
     - 0.00
   * - Slack *(estimate)*
     - 2.95

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers, and every hub port has a register next to its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside
     - Left inside (period less uncertainty less budget)
     - Inside the block
   * - Hub inputs
     - 2.55 ns
     - 4.50 ns
     - input buffer, wire and the setup of the pin register
   * - ``map_out_ready``
     - 2.55 ns
     - 4.50 ns
     - enable of the 33 map-out registers and the queue read
   * - Hub outputs
     - 2.55 ns
     - 4.50 ns
     - clock to output, wire and buffer into 10 fF
   * - AHB-Lite inputs and ``fab_rst_n``
     - 5.0 ns
     - 4.70 ns
     - address-phase registers, recovery of the register file's reset
   * - AHB-Lite outputs
     - 5.0 ns
     - 4.70 ns
     - read multiplexer from the registered address, into 20 fF
   * - ``frame_start``, ``frame_done``, ``irq``
     - 3.3 ns
     - 3.75 ns
     - pin register only

The constraints of both modes also hold every net of the block to a transition of 1.0 ns and a fanout of 8. The kit's Liberty allows
2.5 ns, behind which a gate is about 0.35 ns slower at the slow corner than behind a 0.1 ns edge; behind 1.0 ns it is about 0.2 ns
slower. The fanout limit is the kit's, which the SRAM views leave out. Both limits go to the chip with the hand-off constraints.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Label
     - Window enters
     - Label written
     - Latency
   * - (r, c) for c up to W-3, rows 0 to H-3
     - E1 of vector (r+2, c+2)
     - E11
     - 11
   * - (r, W-2), rows 0 to H-3
     - first flush step
     - E12
     - 12
   * - (r, W-1), rows 0 to H-3
     - second flush step
     - E13
     - 13
   * - row H-2
     - first flush row
     - one row later
     - 254 to 256
   * - row H-1
     - second flush row
     - two rows later
     - 497 to 499

The throughput target of 260 cycles a row leaves 17 cycles over the 243 we use.
