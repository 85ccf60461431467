Base outline and global routing
===============================

The base outline was sized from the first routed run (record: first pass to GDS), whose clock tree and repair added 14% of cell area
after placement. With 0.748 mm2 placed on the final RTL that gives about 0.87 mm2 routed beside 0.810 mm2 of SRAM, and a core of
2,800.32 x 1,398.60 um (5,834 sites by 370 rows, 3.917 mm2) for 43%. Die 2,820.48 x 1,421.28 um. The strip line stays at 94% of the
core width (x = 2,642.40 um). Each run below starts from the same RTL (commit ac608f2) and the same synthesized netlist.

All runs used eight threads unless the table says four. Slack is at the slow corner with the stage's own parasitics (placement
estimates up to the clock tree, global-route estimates at global route).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - Cell area after the tree (mm2)
     - Global route, overflowed gcells every five rounds
     - Outcome
   * - base-r2
     - new outline, placement density 0.60, placement not timing-driven
     - -1.18
     - -1.25
     - 0.865 (42.8%)
     - 1,674, 377, 365, 317, 1,913, 1,298, 763, 841; again with non-default rules dropped: 896, 374, 375, 323, 2,334, 1,514,
       1,099, 828
     - stopped in the third pass of 50 rounds
   * - grt-region (four threads)
     - base-r2's tree, Metal2 and Metal3 derated 0.3 and 0.2 in place of 0.65 and 0.5 over the row-buffer stack
     -
     -
     -
     - 2,744, 3,273, 2,744, 2,766, 1,030, 1,817, 1,929, 2,121, 2,142
     - stopped; more overflow than base-r2, cause not found
   * - tdp (four threads)
     - timing-driven placement, density 0.60
     - 0.00
     -
     -
     - 518, 247, 249, 183, 536, 346, 364, 339, 334
     - stopped after 50 rounds
   * - d45 (four threads)
     - timing-driven placement, density 0.45
     - 0.00
     - 0.00
     - 0.856 (42.5%)
     - 35, 12, then none
     - adopted
   * - base-r3
     - as d45, at eight threads
     - 0.00
     - 0.00
     - 0.856 (42.5%), the same cells as d45
     - 35, 12
     - stopped by mistake after ten rounds: a report left over from base-r2 (351) was read as this run's
   * - base-r4
     - as base-r3, Metal3 derated 0.3 in place of 0.5 for global routing
     -
     -
     -
     -
     -
   * - ch, chd (four threads)
     - channels of 130 um, density 0.60 and 0.45
     -
     -
     -
     -
     - stopped before global route once d45 had routed

What the runs showed:

* Without timing-driven placement, the E6 fetch registers (``fetch_x``, ``fetch_y``) sat up to 500 um from the AND-OR that feeds
  them, halfway to the map banks, and the last gate of the label compare drove 0.12 pF at a 1.7 ns slew. Repair after the tree could
  not recover it (-1.25 ns, 24 endpoints left). Timing-driven placement keeps them beside their logic, and the long wire moves to the
  next stage, which has nothing else in its cycle.
* The overflow sat where the row-buffer channels meet the SRAMs' ends, at both mouths of the lower two channels. The nets there
  were the SRAMs' read and write data (``read_word``, ``staged_next``), the staging registers' clock nets and the window inputs: six
  SRAMs' data crossing three 100 um mouths. At a density of 0.60 the logic filled a third of the core, packed against the mouths,
  and the cells' pin access took the tracks that the data needed.
* Placement and the tree came out the same at four and eight threads, down to the cell count, and global routing went the same
  way for as long as base-r3 ran. The overflow that remained longest was horizontal, at the lower two channels' mouths, where
  Metal3 and Metal5 carry it and Metal3 was derated by half to keep detailed routing fast. base-r4 derates Metal3 by 0.3 for more
  margin there.
* Region derating over the stack made global routing worse. The cause was not looked into. If a region adjustment reduces
  capacity on top of the layer's instead of replacing it, this run took capacity away where it was short (not checked).
* Wider channels would have changed the floorplan that the plan and the pin sheet describe. They were stopped once the lower
  density alone had routed.
