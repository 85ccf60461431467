First pass to GDS
=================

One run took the design through the clock tree, global and detailed routing, fill and GDS on the trial outline, to get every stage of the flow working. Its RTL was a working copy taken while the control paths were being pipelined, between commits 65a60dc and ac608f2, so its figures show the flow and not the current RTL. No sign-off run, KLayout DRC or LVS was made on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - WNS / TNS slow (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Router violations
     - Cells
     - Cell area (mm2)
     - Utilization
   * - placement
     - part of ``make ci``
     - -0.96 / -116
     - -0.20 / -0.08
     - 
     - 
     - 46,912
     - 0.714
     - 45.1%
   * - clock tree
     - 109 s
     - -0.93 / -152
     - 0 / 0
     - 
     - 
     - 50,087
     - 0.817
     - 48.1%
   * - global route
     - 
     - -1.25 / -155
     - 0 / 0
     - 0
     - 
     - 50,198
     - 0.817
     - 48.1%
   * - detailed route and fill
     - 3,510 s with global route
     - 
     - 
     - 
     - 0
     - 50,218
     - 0.817
     - 48.1%
   * - final, extracted
     - 422 s
     - -6.69 / -428
     - -0.14 / -0.04
     - 
     - 0
     - 50,218
     - 0.817
     - 48.1%

What the run showed:

* Global route first failed with one overflow on Metal3 at the mouth of a row-buffer channel. Fifty congestion rounds in place of the stock thirty cleared it. Soft blockages at the channel mouths were not tried.
* Detailed routing started at 12,599 violations and ended at 0 after six iterations, with nothing above Metal5 (3.10 m of wire). Antenna repair after global route took 159 violations to 0, and three rounds after detailed routing added 20 diodes and ended at 0.
* The clock tree and hold repair added 0.10 mm2 of cells (14%), mostly a ``buf_16`` per leaf and hold buffers, so utilization on the trial core went from 45.1% to 48.1%. The base outline needs about 12% more core area to reach 43%.
* Extracted timing is far worse than at the tree, because the run skipped the flow's repair at global route, and with it the slew and capacitance repair. Wires around the SRAMs then reached slews of 4.8 ns against a limit of 2.51 ns. The flow now repairs slew, capacitance and hold at global route (``flow/lib/global_route.tcl``). That script was tried on the clock-tree database up to the hold repair, not through a whole run.
* The SRAM clock pins arrive about 0.35 to 0.42 ns after the flops near them, because most flops there sit behind clock gates and the ungated leaves are few.
* The reset tree (``core_rst_n_sync``, 422 loads) and ``scan_en`` now get placed buffer trees, and core recovery passes with 1.76 ns after the tree.
