First sign-off runs on the base outline
=======================================

Run base-r4 took the frozen RTL (commit ac608f2) through the flow of commit 1081cf8 on the base outline, eight threads, to GDS.
``make signoff`` then ran the project's checks and the sign-off command on it, the ECO stage (commit a75b03e) repaired it on its
extracted parasitics, and a second ``make signoff`` judged the result with the bench of commit 081bad3. Later commits changed
comments and documents only.

Stages of base-r4
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, placement
     - 14 s, 8 min
     - placed WNS 0.00 ns, 48,267 cells, 0.746 mm2, 39.7%
   * - clock tree
     - 98 s
     - WNS 0.00 ns, no hold miss at either corner, 51,353 cells, 0.851 mm2, 42.4%
   * - global route and repair
     - 8 min
     - no overflow after four extra rounds; 67 buffers for slew and capacitance, 213 antenna diodes
   * - detailed route
     - 42 min
     - 12,255 violations at the first pass and 0 after the sixth; one antenna round (26 nets) and 0 again
   * - final, extracted
     - 6 min
     - WNS -1.17 ns, TNS -39.76 ns, 168 endpoints; fast-corner hold -0.04 ns at 5 endpoints; 52,045 cells, 0.859 mm2, 42.6%

Global routing, final congestion report of base-r4::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          269227        101516           37.71%             0 /  0 /  0
  Metal3          679605        190366           28.01%             0 /  0 /  0
  Metal4          657704        106432           16.18%             0 /  0 /  0
  Metal5          851401         61420            7.21%             0 /  0 /  0
  Total          2457937        459734           18.70%             0 /  0 /  0

Worst path after extraction, before the ECO (slow corner, flow's extraction, abridged)::

  u_prior.in_valid/Q            0.048 pF  0.533 ns
  _72453_ (nand2_1)             0.222 pF  1.734 ns   slew 2.06 ns
  ... 11 gates ...
  _72539_ (xnor2_1)             0.155 pF  1.565 ns   slew 1.98 ns
  ... 8 gates ...
  map_in_ready/D                arrival 10.498, required 9.326, slack -1.172

Global route had estimated -0.04 ns here. Detailed routing lengthened nets that small gates drive, and the repair at global route
had not upsized them.

Project checks on base-r4 (``make signoff``, before the ECO stage existed)
-------------------------------------------------------------------------

* ``scripts/check_floorplan.tcl``: FLOORPLAN CHECK PASS, utilization 42.63% (cells 0.8593 mm2, SRAMs 0.8102 mm2, core
  3.9165 mm2), no signal above Metal5.
* ``scripts/measure.tcl``: MEASURE PASS. 52,045 placed cells, 1.68 times the plan's 31,000. Port-register skew 0.334 ns slow and
  0.146 ns fast on ``core_clk``, 0.139 and 0.067 ns on ``fab_clk``, against 0.5 ns. Mean clock arrival 2.604 ns slow on
  ``core_clk``. SRAM clock pins 0.12 ns after the register mean, above the plan's estimate of 0.10 ns.
* ``scripts/scan_shift.sh``: SCAN PASS, chains of 815, 815, 815, 816, 815, 815, 816 and 223 flops, each at its reported depth.
* ``scripts/xcheck.sh``: XCHECK PASS on the final netlist.

Sign-off on base-r4 before the ECO
----------------------------------

The run passed lock, design, size, equiv, crossings, antenna, bench, placement, grid, corners, routing, macros, coverage, power,
exceptions, constrained, sdc, lvs, rtl, mutants and ir. It failed:

* slack: the slow corner of ``func`` missed setup by 0.62 ns. Hold passed at every corner in both modes (worst 0.41 ns fast).
* electrical: 99 slew, 47 capacitance and 17 fanout items at the slow corner. The SRAMs' inputs allow 0.595 ns of slew, and the
  row buffers' data and address inputs reached 0.92 to 1.01 ns. The fanout misses are row-buffer read registers driving the window
  (up to 21 loads), two repair buffers, a tree buffer of the E6 clock (9) and one branch of the core reset tree (9).
* clocks: two items.
* structure: two items.
* gatesim: every run failed from some random starts, all at the same place: at the second core edge the bench judged a map word
  that the netlist's power-up state offered before the core reset, which acts two edges after ``core_rst_n`` falls, had reached the
  map-out register. The bench now judges the ports only once the core has been in reset.
* drc (main rules; the extra rules had not ended after an hour and the run was stopped): 1,938 M2.b, 214 M4.b and 2,049
  NW.b1 markers, every one of them where two row-buffer SRAMs stand back to back. The floorplan
  puts the lower SRAM of each pair directly on the upper SRAM of the next, 0.08 um apart, and the macros' own Metal2, Metal4 and
  N-well shapes then break spacing across that gap (NW.b1 needs 1.80 um). The stack needs a gap of a few micrometres between pairs.

ECO
---

A first ECO without margins took the slow corner from -1.68 to -0.65 ns (its own extraction, capacitance scaled by 1.12 as
sign-off scales it), with 79 slew and 35 capacitance limits still broken; its estimates had promised -0.19 ns. The ECO as committed
repairs limits with a 20% margin and setup with 0.2 ns: 66 buffers and 30 resized cells for 211 nets, 6 buffers and 27 resized
cells for setup, 19 hold buffers; 143 cells new, resized or moved and 218 nets routed again, with no router or antenna violation
left. By its own extraction it ended at -0.41 ns (4 endpoints, TNS -0.81 ns), hold clean, 64 slew and 10 capacitance limits over.
52,162 cells, 0.861 mm2, 42.67%.

Sign-off after the ECO (make signoff, recorded in runs/signoff.csv)
-------------------------------------------------------------------

SIGNOFF FAIL with 24 checks passed: lock, design, size, equiv, crossings, placement, bench, antenna, parasitics, corners, grid,
exceptions, constrained, sdc, power, routing, macros, gatesim (16 of 16), coverage, rtl, lvs, mutants (90% and 95%), ir and goals.
The project's checks all passed (floorplan, measure, scan shift, four-state). Failed, each in ``signoff/pending``:

* slack: setup in func at the slow corner, -0.413 ns, 4 of 12,433 endpoints, -0.806 ns in all. The ECO's own figure was the same.
  Hold: worst +0.026 ns, fast corner. Shift mode meets setup by 2.53 ns.
* electrical: slew over at 63 pins (slow), capacitance at 10; the row-buffer SRAMs' inputs and outputs and two staging registers.
  Two scan inputs (``scan_in[3]``, ``scan_in[4]``) have no port buffer.
* clocks: clock-pin slew of 275 ps at typical against 150 ps at 29 staging registers.
* structure: 6 constant AHB read-data bits and 11 unread AHB inputs, which the register map explains and which want [[allow]]
  entries.
* drc: 3,417 markers (M2.b 1,936, M4.b 208, NW.b1 1,273) at the two abutments of the row-buffer stack, as before the ECO.

Figures: power 146 mW at the typical corner (58.5 mW of it in the clock network, 34.2 mW in the SRAMs), IR drop 0.21% (2.55 mV),
clock latency 2.67 ns, port skew 0.33 ns, 3.35 m of signal wire (Metal2 0.80 m, Metal3 1.37 m, Metal4 0.76 m, Metal5 0.43 m).
The integration notes estimated 60 mW; the measured figure is 2.4 times that.
