Trial synthesis and the candidate count
=======================================

The first synthesis of the full RTL sets ``NUM_CANDIDATES``, the one parameter that scales the area. Both runs used Yosys with ``read_slang``, flat ``synth``, ``dfflibmap`` and ``abc -D 7270`` on the slow-corner Liberty, before scan replacement and before any buffering by the placer.

.. list-table::
   :header-rows: 1

   * - ``NUM_CANDIDATES``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 16
     - 37,039
     - 5,883
     - 20
     - not recorded
   * - 12
     - 31,153
     - 5,198
     - 20
     - 519,051

The evidence unit holds about three quarters of the cells, and each candidate costs about 1,500 cells. The plan asks for about 31,000 placed cells, and placement adds repair buffers and tie cells on top of the synthesized count, so every legal value above 12 lands further away. We set ``NUM_CANDIDATES`` to 12, the lowest value that the architects accept. The placed count at 12 is in the run table.

A static timing pass on the unplaced netlist at 12 was not useful: with no buffering, the reset and the axis select of the evidence unit drive hundreds of loads each and dominate every path. Timing is judged at placement instead.
