Design review
=============

The plan was reviewed before any design work, by reading it against the requirements. The review worked concrete cases through the
plan, recomputed its budgets and kept only faults that it could show with a failing case. A second review of the revised plan found
five more faults (A to E), also by reading alone. The plan and *Interface* carry every fix below. Bench runs are named by their
plusargs. "Passes" means that the run passed in ``signoff run signoff/occ.toml --only bench`` on the RTL of this revision.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Vector (r+2, 239) completes the windows of (r, 237) to (r, 239). With a 12-edge pipeline their labels land at edges 12 to 14,
       so the last block of every row misses 13.
     - high
     - Pipeline at most 11 edges deep, with the column going straight into the window at E1. The labels land at E11 to E13.
     - ``test=workload`` (``label_latency`` over label rows 0 to 132), passes with 13
   * - R2
     - Rows 133 and 134 have the same last window vector as row 132 but can only follow it in raster order, so their latency is 254
       to 499 cycles.
     - high
     - None possible with raster output at one label per clock. The conflict is stated in the specification and README and measured
       separately.
     - ``test=workload`` (``bottom_label_latency``), measures 499
   * - R3
     - The flush steps at each row end and the two flush rows produce labels with no input beat, so with ``map_out_ready`` low for
       100 cycles in the first flush row about 9 words are lost.
     - high
     - One credit of output-queue space for every window, from a vector or a flush step. Taking column W-1 takes three credits.
     - ``test=backpressure``, passes
   * - R4
     - Behind a two-flop synchronizer the register file is still in reset at the first edges after ``fab_rst_n`` rises, yet answers
       OKAY, so the first write is lost.
     - high
     - ``fab_rst_n`` is HRESETn, released on a ``fab_clk`` edge, and used directly. Its release is timed with the 5.0 ns AHB budget.
     - ``test=fabric_reset`` (write and read-back in the first cycle after release), passes; sign-off's recovery and removal
       checks from ``fab_rst_n`` at every corner, pass on both outlines (run a60908c)
   * - R5
     - An asynchronous ``core_rst_n`` reaches the pipeline through a tree, so ``vec_in_ready`` can still be high at the next edge
       while the data behind it is cleared, and hub pins change between edges.
     - medium
     - Two-flop synchronizer. The core enters and leaves reset on clock edges and holds ready and valid low until the end of reset.
     - ``test=core_reset`` (reset in mid-traffic on all three streams, beat and ``frame_start`` at the first edge after it), passes
   * - R6
     - With the interrupt status in the fabric and ``irq`` in the core, a clear carried by the frame-start configuration latch leaves
       ``irq`` high for up to a frame.
     - medium
     - Pending bits and the ``irq`` flop in the core, with clears by a handshake of their own. The enables were moved back by D.
     - ``test=interrupts``, passes
   * - R7
     - Two bank pairs and the slot span 1,506 um, which does not fit low in the east half, and the address paths are up to 480 um.
     - medium
     - Coordinates given, with the slot at x = 1,651 to 1,751 on the trial outline. The one-cycle address path is budgeted for 480 um.
     - floorplan script and placed timing of the E7 to bank address paths: the bank address paths meet timing at placement (records, First placement of the full design, and later runs)
   * - R8
     - Fourteen SRAM clock pins hung on leaves of eight flops give a fanout of nine, which fails the kit's limit on clock nets.
     - medium
     - Each SRAM's clock pins sit behind a buffer of their own, which the tree balances like a clock gate, so no clock net exceeds
       eight sinks.
     - sign-off electrical check (fanout) on the routed base outline
   * - R9
     - SRAM input hold is 0.85 ns at the slow corner and 0.34 ns at the fast one. Repair at the fast corner alone leaves slow-corner
       hold about 30 ps short.
     - low
     - Hold repaired at both corners.
     - sign-off hold at every corner in ``func`` and ``shift``, passes on both outlines (run a60908c)
   * - R10
     - The cell limit of 62,000 lets synthesis reach twice the planned 31,000 cells.
     - medium
     - The limit is the specification's ceiling on the synthesized count, twice the first estimate. ``NUM_CANDIDATES`` is set to
       12, the smallest accepted, and the planned size is corrected to the measured count without padding or cutting the function.
     - synthesized and placed counts by class in ``scripts/measure.tcl`` and the specification, Size; sign-off's size check

The first review also worked through the row-buffer ring, the map-bank addressing, the SRAM read path and address setup, the port
budgets, the pin counts on every edge and both utilizations, and found them sound. It accepted a row of 242 cycles, which C shows to be
wrong.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A
     - With ``map_out_ready`` registered at its pin, the map-out register reacts a cycle late, so a word is offered twice or replaced
       before it moves. A registered ``vec_in_ready`` that falls at an edge where a beat moves still lets one more beat in, which
       overflows the input by one.
     - high
     - ``map_out_ready`` drives the map-out register enable directly. Both input streams keep room for the one beat that a
       registered ready cannot stop.
     - ``test=backpressure`` (``map_out_ready`` toggling, inputs offered every cycle), passes, with assertions on the map-out handshake
   * - B
     - An asynchronous fabric reset during a configuration transfer changes the data while the core captures it, so a frame starts
       with a mixture of old and reset values.
     - high
     - Shadow register without reset, loaded only while the handshake is idle and after a settle delay following reset. The request
       flop is reset by ``fab_rst_n``. The core takes the whole set or nothing.
     - ``test=fabric_reset`` (four resets in mid-transfer), passes. Zero-delay simulation cannot show metastability, so the settle delay rests on its argument in ``occ_cfg_sync``. Sign-off's crossings check passes on both outlines (run a60908c); it checks structure only
   * - C
     - In a 242-cycle row the row buffer that takes column W-1 at an edge must be read at the same edge for the next row's column 0.
     - high
     - One idle step a row, 243 cycles, within the 260 allowed.
     - ``test=workload`` (``row_cycles`` 243, every word against the model), passes, and an RTL assertion fails if a row buffer is read and written at one edge
   * - D
     - Interrupt enables in the core domain are cleared by a core reset and missed by a fabric reset, so neither reset alone gives
       the reset values that the register map states.
     - medium
     - Enables stay in the fabric register file and reach the core in the configuration's set, and the core clears its copy while
       the fabric is in reset. Pending bits are cleared by a core reset and held clear while the fabric is in reset. A clear during a core reset has no lasting effect and never stalls
       the bus.
     - ``test=interrupts``, ``test=core_reset``, ``test=fabric_reset``, pass
   * - E
     - The plan said nothing of ``frame_start`` on a busy block.
     - medium
     - One start is remembered and a second is dropped with ``OVERRUN``. Ready is low between a frame's last input beat and the
       next start.
     - ``test=interrupts`` (starts while busy, and a start in the cycle of the last word's move), passes

Narrow revision
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - The flow put the strip line at 94% of the core width and the outline table gave up 6% of the die width, so the narrow core
       would have ended 1.2 um inside the east map-bank pair.
     - high
     - One rule: the narrow die is 94% of the base die width on the site grid (2,651.04 um) with the base's core margins, and the
       east bank pair ends one halo west of the narrow core's edge (x = 2,640.96 um) on both outlines.
     - ``scripts/check_floorplan.tcl`` (strip rule on both outlines; fails on base-r4's placement)
   * - N2
     - Back-to-back row-buffer SRAMs 0.08 um apart break NW.b1, M2.b and M4.b on both outlines.
     - high
     - Pairs 5 um apart with no rows between.
     - ``scripts/check_floorplan.tcl`` (gap rule; fails on base-r4's placement) and sign-off's DRC on the base outline
   * - N3
     - Chains stitched anew on the narrow placement change the scan connections of most flops, so the frozen logic can't hold;
       chains kept from the base but on a placement of its own leave the scan nets long (1.44 m against 0.84 m), and global routing
       did not converge.
     - high
     - The revision copies the base's cell places after global placement and keeps the base's chains.
     - narrow-r1 (global route stopped, record: narrow outline); sign-off's frozen check on the narrow outline, which passes
       on run a60908c
   * - N4
     - A refit that moves a kept pin or macro breaks the chip's wiring without any check of the block's own failing.
     - high
     - The north, south and west pins and the macros are compared pin by pin with the base's final database.
     - ``scripts/compare_pins.tcl`` (fails on a south pin moved one track and on a macro moved one site), and sign-off's frozen
       pins and pin order, both pass on run a60908c
   * - N5
     - The narrow revision keeps the base's cell places but not all of its buffering: placement repair on the narrow outline
       left four map-bank address pins at the end of 790 um from their buffers, and shared tie cells' nets to row-buffer mask pins
       routed with detours, so 20 SRAM input pins broke their slew limit (0.885 ns against 0.595 ns) after the ECO, which
       the resizer had not repaired; one scan-data pin missed hold by 2 ps.
     - high
     - The ECO gives each macro input pin over its limit a driver beside it, and runs a second round on the extraction of its own
       routing if a miss is left, with a delay cell before a scan-data pin that misses hold.
     - sign-off's electrical and slack checks on the narrow outline: failed on the first ECO (narrow-r3 with the ECO at commit
       dddb4b6), pass on run a60908c
   * - N6
     - Global routing on the narrow outline took ``ahb_hready``'s port net 3,396 um round a 445 um span (0.632 pF), which the
       Liberty view, characterized from the pin, read as 0.81 ns more setup at the typical corner than flat timing; and the views'
       clock-to-output tables hold only the longest path, so hold at the AHB read-data outputs read up to 2.5 ns better than it is.
     - high
     - The ECO moves a detoured port net's buffer and diodes to its pin and routes it again. Each view has a minimum copy whose
       clock-to-output tables are lowered to the shortest path at the SDC's load.
     - ``scripts/check_views.tcl`` on the narrow outline: failed on run a60908c (AHB inputs' setup) and on run 117f177 before the
       minimum copies (AHB outputs' hold at the slow corner), passes on run 117f177's views written at commit 152c297 and in the release run of commit 451fb4b
   * - N7
     - The base outline held 41.71% against the required 43%; a core 11 rows shorter made the space below the row-buffer stack
       11% smaller, the global placer filled the lowest row-buffer channel with passing logic, and the narrow outline's global
       route did not converge at that channel's ends.
     - high
     - The core keeps its width, on which the narrow outline rests, and loses 11 rows (2,800 x 1,357 um). Soft placement
       blockages keep the global placer out of the row-buffer channels.
     - ``scripts/check_floorplan.tcl`` (the outline itself; it fails on run 117f177's base database, on the outline before the
       present one) and ``scripts/measure.tcl`` (utilization at most 43% on the routed base); run befec09 (narrow global route stopped, record: Base outline at 43%); both
       pass on run f16c470 (42.85%), and the narrow outline's global route converged in run 1069976
   * - N8
     - A long wire between an input pin and its buffer is a lumped load in the Liberty view, which reads the input's setup and hold
       with an ideal transition at the pin: ``frame_start`` (1,127 um, 0.196 pF) read 0.089 ns off flat timing on the narrow
       outline, hold on the unsafe side.
     - high
     - The ECO moves the cells of every input port net longer than 100 um beside the pin.
     - ``scripts/check_views.tcl`` on the narrow outline: failed on run 1069976 (frame inputs at every corner), passes on run
       f16c470

Status crossing
---------------

A later reading of the crossings against *Interface*, Requests that meet, found one more fault. The fix changed the architecture of
``occ_cfg_sync``, and the table gives it in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - ``STATUS``, ``IRQ_STATUS`` and the interrupt enables crossed bit by bit through separate synchronizers. At the edge at which
       a remembered frame starts, BUSY rises and START_PENDING falls together (0x2 to 0x1), and a fabric edge that samples within
       the skew between the two wires can read 0x0 or 0x3. Core reset entry (0x1 to 0x4), DONE and OVERRUN set or cleared at one
       edge, and an ``IRQ_ENABLE`` write from 1 to 2, which left the core with no enable for one cycle and dropped ``irq``, fail
       the same way.
     - high
     - The status bits and pending bits cross with the counters in the snapshot that the counter handshake already carries
       whole, and the enables travel in the configuration's set. Only CORE_RESET crosses alone, and while it reads 1 the other
       bits read 0, as the core holds them. Each clear bit keeps its own toggle, since it acts on its own pending bit.
     - ``scripts/crossing_sim.sh`` (``test=crossing`` with a synchronizer model whose first stage takes a late bit old or new at
       random, and a monitor of every read and every fall of ``irq``): fails on all eight seeds on release 1.2's RTL, passes on
       the present RTL

Antennas at the SRAM inputs
---------------------------

An antenna check of release 1.3's GDS that counts the metal and gates inside the macros, and lets a diode or driver protect a gate
only from the metal that joins it, found SRAM inputs over the technology LEF's cumulative limit of 200. The table gives the fault,
and the area that its fix cost, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - An SRAM input's gate area is 0.2 um2, and the SRAM's own wire behind the pin already takes up to 41% of the limit. Where
       the route joins the pin's driver only through a higher metal than the pin's wire, the gate sees every lower layer's wire
       with no diode while that layer is etched: in release 1.3, map-bank BIST pins read 225 (base) and 227 to 273 (narrow).
       ``check_antennas`` sees neither the wire inside the macro nor this order, and the kit's antenna deck counts a diode that
       only a higher metal joins, so sign-off passed both outlines.
     - high
     - Every SRAM input, every input pin of the block and every cell input on an input port's net gets a diode of its own on the
       nearest free site, at global route and again in each ECO round for a pin that a new buffer moved
       (``flow/lib/pin_diodes.tcl``).
     - ``scripts/antenna_strict.sh`` in ``make signoff`` on each final GDS; it fails on a gate without a diode and on one whose
       diode joins only through Metal3 (``tests/antenna_cases.sh``, in ``make ci``). Not run on release 1.3's GDS here.
   * - A2
     - The diodes of A1 add 15,551 um2 (2,857 ``sg13g2_antennanp``), 0.41% of the base core, and give nothing back: the routed
       base outline reads 43.25% against at most 43%.
     - high
     - The clock tree builder, left to choose, took its strongest buffer, ``sg13g2_buf_16``, for every leaf of at most eight
       clock pins within 100 um. On the base outline its leaves are ``sg13g2_buf_8`` (``CTS_ARGS`` in ``flow/occ/config.mk``);
       the trunk keeps ``sg13g2_buf_16``. The narrow outline, within its 48%, keeps ``sg13g2_buf_16`` leaves (``flow/occ/outline_narrow.mk``).
     - Sign-off's ``goals`` check (``utilisation_pct`` at most 43) and ``scripts/measure.tcl`` and
       ``scripts/check_floorplan.tcl`` at the same limit, in ``make signoff``.
