Integration notes
=================

The occlusion classifier ``occ_top`` is a flat hard block of about 31,000 cells and ten SRAMs in IHP SG13G2. It abuts the memory hub
on its south edge, takes the core clock and reset from the spine on its north edge, and reaches the AHB-Lite bridge on its west edge.
It is delivered in two revisions from the same synthesized netlist: the base outline first, then a narrow outline that gives up a
strip along the east edge. Every figure below is planned until the layout gives it, and figures marked *(estimate)* rest on our own estimates. The
ports and their behaviour are specified in *Interface*, and the floorplan is derived in the specification.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - 
     - Base
     - Narrow
   * - Die (planned)
     - 2,820 x 1,421 um
     - 2,651 x 1,421 um
   * - Core (planned)
     - 2,800 x 1,399 um
     - 2,631 x 1,399 um
   * - Utilization (planned)
     - 43%
     - 45% *(estimate)*, at most 48%
   * - Signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - Supply layers
     - Metal1, Metal5, TopMetal1
     - Metal1, Metal5, TopMetal1

TopMetal2 is left free for the chip over the whole block. The die origin is the lower left corner, and the core sits 10.08 um
inside the west and east edges and 11.34 um inside the south and north edges. The narrow outline gives up 6% of the base die width
(0.06 x 2,820.48 = 169.2 um) from both the die and the core.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position along the edge (base outline)
   * - South
     - ``vec_in_*`` (48), ``map_in_*`` (34), ``map_out_*`` (34)
     - Metal2
     - three groups at a 4.8 um pitch: x = 345.6 to 571.2, 1,721.3 to 1,879.7, and 1,899.4 to 2,057.8
   * - West
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*`` (86), ``frame_start``, ``frame_done``, ``irq``
     - Metal3
     - y = 170.5 to 1,250.8 at a 12 um pitch
   * - North
     - ``core_clk``, ``core_rst_n``
     - Metal2
     - x = 1,599.8 and 1,609.4
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - y = 700.1 to 903.8 at a 12 um pitch

South pins run west to east in the hub's order (vector in, map in, map out), and within each stream valid, ready, then data bit 0
upward. The pin file gives every position, and the LEF carries the same.

The port budgets below count from the mean clock arrival at the block's port registers. The Liberty views carry the block's own clock
insertion delay, so the chip times these paths against that arrival. Every input is taken as driven by ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
     - Load on outputs
   * - Hub streams
     - ``core_clk``
     - 2.55 ns
     - 10 fF
   * - AHB-Lite and ``fab_rst_n``
     - ``fab_clk``
     - 5.0 ns
     - 20 fF
   * - ``frame_start``, ``frame_done``, ``irq``
     - ``core_clk``
     - 3.3 ns
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - chain's own clock
     - 1.82 ns (core) and 2.5 ns (fabric) in ``func``, 10 ns in ``shift``
     - 10 fF

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, at 1.2 V. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the
block. Both nets come out as TopMetal1 straps running north and south over the full core height, 4 um wide, with ``VSS`` centred
at x = 23.68 + 75.6k um and ``VDD`` at x = 61.48 + 75.6k um in die coordinates, 37 straps of each net on the base outline. The whole
length of every strap is pin.

The chip feeds the block only where its own TopMetal2 straps cross ours, by TopVia2 arrays at the crossings of equal nets. Its
``VDD`` and ``VSS`` straps must cross the block at most 300 um apart for each net, at least 10 um wide, with the outermost strap of each
net within 150 um of the north and of the south core edge.

The static IR-drop limit of 3% (36 mV a rail) covers the path from the chip's supply to a cell in the block, and the block's drop adds
to the chip grid's. We split it evenly. The block keeps within 18 mV from the crossings to its cells and SRAMs, and the chip keeps
within 18 mV from its supply to the crossings. The block's own figure is taken with the crossings at the pitch above as its only feed
points, with the chip's ``VDD`` straps at y = 110 + 300k um and its ``VSS`` straps at y = 160 + 300k um (k = 0 to 4) in die
coordinates. Sign-off's IR-drop check takes each such crossing as a feed point (``scripts/power_sources.tcl`` lists them).

The pitch follows from this estimate *(estimate)*:

* Power is about 60 mW at the typical corner. The SRAMs take about 42 mW, from the access energies in the kit's typical Liberty (four
  row-buffer reads and one write, 4 x 37.8 + 48.4 pJ, and four bank reads, 4 x 26.0 pJ, each cycle at 137.5 MHz), and logic and
  clock about 20 mW. That is 50 mA a rail, or 15 mA/mm2 on average, and up to about 50 mA/mm2 over the row-buffer stack.
* A TopMetal1 strap (0.021 ohm/sq) fed at crossings p apart drops J x s x (0.021 / w) x p\ :sup:`2` / 8 at mid-span, with current
  density J, spacing s = 75.6 um between straps of one net and width w = 4 um. At 50 mA/mm2 that is 0.2 mV for p = 300 um and
  4.2 mV for p = 1,300 um, so our own straps do not set the pitch.
* A chip TopMetal2 strap (0.0145 ohm/sq, width 10 um) crossing the block carries the current of a band p high over the block's width
  L = 2,820 um. Fed from both ends it drops J x p x (0.0145 / 10) x L\ :sup:`2` / 8, which at 15 mA/mm2 is 6.5 mV for p = 300 um.
  That leaves nearly two thirds of the chip's 18 mV for its path to the block's edges.

On the narrow outline L is 6% shorter and the drop over the block smaller.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``core_clk``
     - 137.5 MHz in ``func`` and 25 MHz in ``shift``, from the spine. Jitter and skew against the hub must fit in the 0.22 ns setup
       uncertainty.
   * - ``fab_clk``
     - 100 MHz in ``func`` and 25 MHz in ``shift``, asynchronous to ``core_clk``, within the 0.30 ns setup uncertainty.
   * - ``core_rst_n``
     - Asynchronous to ``core_clk``, active low. The block samples it with a two-flop synchronizer, so ``core_clk`` must run while it
       is low for the core to enter reset, and a pulse must span at least two rising edges. The pin reaches only the first stage. With ``test_mode`` at 1 it drives the core registers directly.
   * - ``fab_rst_n``
     - AHB-Lite HRESETn. It may be asserted at any time and must be released on a ``fab_clk`` edge, within the 5.0 ns input delay,
       as from the fabric's own reset synchronizer. The block uses it directly and takes the first transfer after the release.

Each reset may be asserted alone. What each does at the ports is given in *Interface*, Resets.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Chains
   * - ``func``
     - 0
     - 0
     - 137.5 MHz and 100 MHz
     - not used
   * - ``shift``
     - 1
     - 1
     - both at 25 MHz from the tester
     - ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 6 on ``core_clk`` and chain 7 on ``fab_clk``

The core chains hold about 700 flops each and chain 7 about 300 *(estimate)*. Every clock gate is open while ``scan_en`` is 1. During
shift ``core_rst_n`` and ``fab_rst_n`` are held high, and the tester moves ``core_rst_n`` only while both clocks are stopped. Capture
runs with ``scan_en`` at 0 at the shift frequency and is not timed as a mode of its own. The SRAMs are outside the chains, and their
BIST ports are tied off inside the block.

Hand-off views
--------------

Each revision is handed over with the same set of views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Produced by
   * - GDS
     - full layout with the SRAM cells
     - make <target>
   * - LEF
     - outline, pins, TopMetal1 supply pins, obstructions on Metal1 to Metal5 and TopMetal1
     - make <target>
   * - Liberty, slow
     - 1.08 V, 125 C, with the block's clock insertion delay
     - make <target>
   * - Liberty, fast
     - 1.32 V, -40 C
     - make <target>
   * - Netlist
     - final Verilog with scan
     - make <target>
   * - SPEF
     - extracted parasitics at each corner
     - make <target>
   * - SDC
     - ``func`` and ``shift`` constraints of the block
     - make <target>
   * - Pin file
     - every pin with its edge, layer and position
     - make <target>

Narrow revision
---------------

The narrow revision gives up a strip 6% of the die width (169 um) along the east edge, for the interpolator's line-buffer bank. It
starts from the base's synthesized netlist with the same RTL and targets, and its final netlist is proven equivalent to that one. Every macro and every north, south and
west pin keeps its exact position, which a script of ours checks against the base pin file. The east pins move to the new east edge
at the same heights and in the same order. The TopMetal1 straps that lay in the strip are gone, and the rest keep their positions, so
the chip's TopMetal2 straps serve both revisions.
