Integration notes
=================

The occlusion classifier ``occ_top`` is a flat hard block in IHP SG13G2 with 50,489 placed standard cells on the base outline
(52,451 on the narrow one) and ten SRAMs. It abuts the memory hub on its south edge, takes the core clock and reset from the spine
on its north edge, and reaches the AHB-Lite bridge on its west edge. It is delivered in two revisions from the same synthesized
netlist, the base outline first and then a narrow outline that gives up a strip along the east edge. The ports and their behaviour
are specified in *Interface*, and the floorplan is derived in the specification.

The measured figures in these notes come from run 5f0c1dd unless a figure names another run. That run is commit 5f0c1dd built on the
build folder of run 1a569b4 (``make signoff`` on commit 1a569b4 from an empty build folder): the base outline from its ECO on,
its stages before the ECO being unchanged, and the narrow outline from its floorplan on. In that run the views check and the hand-off SDC
check pass on both outlines, and sign-off gives a total power of 126.9 mW on the base outline and 138.8 mW on the narrow one. The
narrow outline is signed off. The base outline is not: sign-off's transition check finds ten pins inside the block over the 1.0 ns
limit (up to 1.481 ns at the slow corner, on one scan-enable net), so its views serve integration work and are not a signed-off
hand-off. The
base outline's core is 2,800 x 1,357 um (records: Base outline at 43%; Clock tree leaves sized to their load). Figures marked
*(estimate)* rest on our own calculation.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * -
     - Base
     - Narrow
   * - Die
     - 2,820.48 x 1,379.70 um
     - 2,651.04 x 1,379.70 um
   * - Core
     - 10.08, 11.34 to 2,810.40, 1,368.36 um
     - 10.08, 11.34 to 2,640.96, 1,368.36 um
   * - Utilization
     - 42.84% (43% required)
     - 46.85% (limit 48%)
   * - Signal layers
     - Metal1 to Metal5
     - Metal1 to Metal5
   * - Supply layers
     - Metal1, Metal5, TopMetal1
     - Metal1, Metal5, TopMetal1

The die origin is the lower left corner. TopMetal2 is left free for the chip over the whole block.

The narrow die is 94% of the base die width rounded down to the 0.48 um site grid, which gives 2,651.04 um, with the base's core
margins, so its core ends at x = 2,640.96 um. Every macro with its 10 um halo, and every north and south pin, lies at least 10 um
west of that line on both outlines. The strip east of it holds only standard cells, so the narrow revision keeps every macro and
every north, south and west pin exactly where the base has it. On both outlines the east pair of map banks ends at x = 2,630.51 um, so
its halo ends 0.45 um west of the narrow core edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Centres along the edge (base outline)
   * - South
     - ``vec_in_*`` (48), ``map_in_*`` (34), ``map_out_*`` (34)
     - Metal2
     - x = 345.60 to 571.20, 1,709.76 to 1,868.16 and 1,887.84 to 2,046.24, at a 4.8 um pitch
   * - West
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*`` (86), ``frame_start``, ``frame_done``, ``irq``
     - Metal3
     - y = 149.94 to 1,229.76, on the Metal3 tracks 11.76 and 12.18 um apart in turn
   * - North
     - ``core_clk``, ``core_rst_n``
     - Metal2
     - x = 1,599.84 and 1,609.44
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - y = 700.14 to 903.84, spaced as on the west edge

South pins run west to east in the hub's order (vector in, map in, map out), and within each stream valid, ready, then data bit 0
upward. West pins run south to north from ``fab_clk`` and ``fab_rst_n`` through the AHB-Lite group to ``frame_start``,
``frame_done`` and ``irq``. East pins run south to north as listed. Pin shapes are 0.20 x 0.72 um on Metal2 and 0.72 x 0.20 um on
Metal3, at the die edge. The pin file gives every shape, and the LEF carries the same.

Ports and budgets
-----------------

The block's constraints allow each port the delay outside the block given below. It counts from the mean clock arrival at the
block's registers, which the constraint files take from the routed clock tree, and that arrival lies one insertion delay after the
``core_clk`` pin (see `Clocks and resets`_). The hand-off SDCs give it as a number at each corner (see `Hand-off
constraints`_). So a hub input may reach our pin up to 2.55 ns after the clock edge reaches our registers, which leaves
7.27 - 0.22 - 2.55 = 4.50 ns inside the block. The chip's clock tree should clock the hub's registers at about the time ours
are clocked, allowing for the insertion delay that the Liberty views give at ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block, max and min
     - Load on outputs
   * - ``vec_in_*``, ``map_in_*``, ``map_out_*``
     - ``core_clk``
     - 2.55 ns, 0 ns
     - 10 fF
   * - ``ahb_*``, ``fab_rst_n``
     - ``fab_clk``
     - 5.0 ns, 0 ns
     - 20 fF
   * - ``frame_start``, ``frame_done``, ``irq``
     - ``core_clk``
     - 3.3 ns, 0 ns
     - 10 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 1.82 ns in ``func``, 10 ns in ``shift``, 0 ns
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fab_clk``
     - 2.5 ns in ``func``, 10 ns in ``shift``, 0 ns
     - 10 fF

Every input is taken as driven by ``sg13g2_buf_4``. Setup uncertainty is 0.22 ns on ``core_clk`` and 0.30 ns on ``fab_clk``, and
hold uncertainty is 50 ps on both, with 5% on-chip variation. ``core_rst_n`` is asynchronous and must reach the first stage of its
synchronizer within 3.0 ns of the pin, which the block meets inside. ``test_mode`` and ``scan_en`` are held at 0 in ``func`` and at
1 in ``shift``.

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
       is low for the core to enter reset, and a pulse must span at least two rising edges. The pin reaches only the first stage.
       With ``test_mode`` at 1 it drives the core registers directly.
   * - ``fab_rst_n``
     - AHB-Lite HRESETn. It may be asserted at any time and must be released on a ``fab_clk`` edge, within the 5.0 ns input delay,
       as from the fabric's own reset synchronizer. The block uses it directly and takes the first transfer after the release.

Each reset may be asserted alone. What each does at the ports is given in *Interface*, Resets.

The clock trees are built inside the block. In the core tree the clock pins of each SRAM sit behind a buffer of their own, which
the tree balances with the registers, and the tree's buffers stand about 300 um apart. The fabric tree is local to the west
column. Their insertion delays from the clock pin are below, without on-chip variation, from the base outline's views of
run 5f0c1dd. The range is the one that the Liberty views give as their clock tree paths, and the mean at the registers is the one
that the views check reports. Both leave out the ``sg13g2_buf_4`` that the functional SDC puts on every input, clock pins
included; the reference arrivals of the hand-off constraints (see `Hand-off constraints`_) hold that driver and the SDC's 5%
derates, and are what the port budgets count from.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, range
     - Mean at the registers
   * - ``core_clk``
     - slow, typical, fast
     - 1.49 to 2.31 ns, 0.99 to 1.55 ns, 0.69 to 1.09 ns
     - 1.88 ns, 1.23 ns, 0.85 ns
   * - ``fab_clk``
     - slow, typical, fast
     - 0.32 to 0.47 ns, 0.21 to 0.32 ns, 0.15 to 0.23 ns
     - 0.45 ns, 0.30 ns, 0.21 ns

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, at 1.2 V. The SRAM array supply ``VDDARRAY!`` is joined to ``VDD`` inside the
block. Both nets come out as TopMetal1 straps 4 um wide, running north and south over the core height, with ``VSS`` centred at
x = 23.68 + 75.6k um and ``VDD`` at x = 61.48 + 75.6k um in die coordinates (k = 0 to 36), so 37 straps of each net on the base
outline. The whole length of every strap is pin, and the LEF gives them as ``PIN VDD`` and ``PIN VSS`` on TopMetal1.

The chip feeds the block only where its own TopMetal2 straps cross ours, through TopVia2 arrays at the crossings of equal nets. The
IR-drop figure below takes the chip's ``VDD`` straps at y = 110 + 300k um and its ``VSS`` straps at y = 160 + 300k um (k = 0 to 4),
and a feed point at every crossing, 185 for each net on the base outline. These are sign-off's supply sources, which
``scripts/power_sources.tcl`` writes from the straps in the final database. The chip's straps must be at least 10 um wide and cross
the block at these heights, or closer together, with the outermost strap of each net within 150 um of the north and of the south
core edge.

Sign-off measures the power at the typical corner with the testbench's workload activity. In run 5f0c1dd it splits by part as below
(``scripts/power_parts.py`` on sign-off's power of each instance):

.. list-table::
   :header-rows: 1

   * - Part
     - Base
     - Narrow
   * - Clock network
     - 38.3 mW
     - 47.5 mW
   * - Registers
     - 42.2 mW
     - 42.6 mW
   * - SRAMs
     - 34.1 mW
     - 34.1 mW
   * - Other logic
     - 12.3 mW
     - 14.5 mW
   * - Leakage
     - 0.01 mW
     - 0.01 mW
   * - Total
     - 126.9 mW
     - 138.8 mW

That is 106 mA a rail on the base outline, or 28 mA/mm2 over the core on average. Summing the power of each instance at its place,
the busiest band of the block, 300 um high from y = 165 to 465 um over the map banks and the south end of the row-buffer stack,
drew about 31 mA on run a60908c's database, on an earlier outline *(estimate)*. That sum is not part of the flow and was not made
again for run 5f0c1dd.

Fed only at the crossings, the block's own static drop in run 5f0c1dd is 2.17 mV (0.18%) on ``VDD`` and 1.24 mV (0.10%) on ``VSS``
on the base outline, and 2.38 mV (0.20%) and 2.23 mV (0.19%) on the narrow outline, fed at 175 crossings a net. The 3% limit (36 mV
a rail) covers the path from the chip's supply to a cell in the block, and the block's drop adds to the chip's, so the chip has
about 34 mV a rail from its supply to the crossings. Its own TopMetal2 straps take a large part of that *(estimate)*. A strap that
carries the current of the band nearest to it and is held at the supply at the block's west and east edges drops, at its worst
point, about 18 mV if it is 10 um wide (0.0145 ohm/sq) and about 9 mV if it is 20 um wide, with the band current of run a60908c
*(estimate)*. A 10 um strap then leaves the chip about 16 mV for its path to the block's edges. On the narrow outline the straps
are 6% shorter and the two straps of each net that lay in the strip are gone, which changes these figures little.

Test mode and scan
------------------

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
     - ``scan_in[i]`` to ``scan_out[i]``

The block has eight chains, stitched by location after placement. Chains 0 to 6 are on ``core_clk`` and hold 825 flops each, and
chain 7 is on ``fab_clk`` with 221 flops (run 5f0c1dd, both outlines), so no chain crosses a clock domain. The scan chain list that
``make views`` writes gives every chain's flops in order, from the one after ``scan_in[i]`` to the one that drives ``scan_out[i]``.

Every clock gate is open while ``scan_en`` is 1. During shift ``core_rst_n`` and ``fab_rst_n`` are held high, and the tester moves
``core_rst_n`` only while both clocks are stopped. Capture runs with ``scan_en`` at 0 at the shift frequency and is not timed as a
mode of its own. The SRAMs are outside the chains, and their BIST ports are tied off inside the block.

Hand-off views
--------------

``make views VARIANT=<variant>`` writes every view from the final database of the ECO stage into ``build/occ/<variant>-views/``, and
``make handoff`` then copies the small ones into ``handoff/<outline>/`` once the views check has passed. Each small view begins with a
line naming the database it came from. The manifest lists the large views with their size and SHA-256, and the hash of the source
database.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``occ_top.gds``
     - full layout with the SRAM cells, without metal fill
   * - LEF
     - ``occ_top.lef``
     - outline, signal pins with the gate and diffusion antenna areas behind them, ``VDD`` and ``VSS`` on TopMetal1, obstruction
       over the whole block on Metal1 to TopMetal1
   * - Liberty
     - ``occ_top_slow.lib``, ``occ_top_typ.lib``, ``occ_top_fast.lib``
     - timing model of the ``func`` mode at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C
   * - Liberty, minimum
     - ``occ_top_slow_min.lib``, ``occ_top_typ_min.lib``, ``occ_top_fast_min.lib``
     - the same models with each clock-to-output table at the output's shortest path, for ``read_liberty -min``
   * - Netlist
     - ``occ_top.v``
     - final Verilog with scan, without supply pins
   * - SPEF
     - ``occ_top_slow.spef``, ``occ_top_typ.spef``, ``occ_top_fast.spef``
     - extracted parasitics at each corner
   * - SDC
     - ``occ_func_<corner>.sdc``, ``occ_shift_<corner>.sdc``
     - the block's constraints in each mode at each corner, with the port delays counted from the clock pins (see
       `Hand-off constraints`_)
   * - Pin file
     - ``occ_top_pins.csv``
     - every signal pin with its direction, edge, layer, centre and size
   * - Scan chains
     - ``occ_top_scan_chains.txt``
     - the flops of each chain in order
   * - Manifest
     - ``manifest.txt``
     - size and SHA-256 of the large views

The parasitics come from one OpenRCX extraction with the kit's rules and the technology LEF's resistance per via cut, which is how
sign-off extracts. The corners differ only in capacitance, which the files scale through their ``*C_UNIT`` line by 1.12 at the slow
corner, 1 at the typical one and 0.88 at the fast one. Resistance is the same at every corner. In run 5f0c1dd the three files of
each outline equal sign-off's apart from their date line (compared with ``cmp``). The netlist keeps the antenna diodes, whose pins
the SPEF names, and every session that writes or checks a view fails on a net that the SPEF annotates only in part.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session of its own, with only that corner's cell and SRAM views
and parasitics loaded, because with several corners loaded every view gets the slow corner's clock-to-output. The session reads the
functional SDC without its ``set_driving_cell`` line, since the model would otherwise count the port driver into every arc. A view
holds a setup and a hold constraint on each input against its clock, a clock-to-output arc on each output as a table over load,
and the clock insertion delay as clock tree paths. The supply pins are ``pg_pin`` groups. The timing groups of each pin stand in a
fixed order, by related pin, timing type and text (``flow/lib/liberty_order.tcl``), because ``write_timing_model`` can write
``fab_rst_n``'s groups, which name both clocks, in either order from the same database. At the fast corner the kit's SRAM views are
characterized at -55 C, where the cells are at -40 C.

``write_timing_model`` writes one table for each clock-to-output arc, from the longest path to the output, and a timer reads hold
from that table too. Where the shortest path to an output starts at another register, the view would then read hold better than
it is by the difference between the two paths. Each corner therefore has a minimum copy, ``occ_top_<corner>_min.lib``: the same
model, with each clock-to-output delay table lowered, edge by edge, by the difference between the longest and the shortest path to
that output in the flat block at the SDC's output load. In run 5f0c1dd the copies lower 73 arcs at each corner, by up to 2.151 ns
on the base outline and 2.410 ns on the narrow one at the slow corner. Every path to an output ends in the same port driver, which
carries the table's change with load, so the lowered table keeps the model's shape. At the SDC's load it equals flat timing by this
construction, less the 15 ps margin below, and at other loads it differs by the effect of the driver's input transition, which was
not measured. The chip reads the pair as ``read_liberty -max occ_top_<corner>.lib`` and ``read_liberty -min
occ_top_<corner>_min.lib``.

``write_timing_model`` also sets the SDC's 5% derates aside, so the setup and hold constraints that it writes at the inputs hold
the clock insertion delay and the path inside at their nominal values, while the chip's derates reach only the clock-to-output
arcs. Written that way, a view would read its inputs better than the flat block. The session that writes a view therefore times
each input flat, edge by edge and clock by clock, with and without the derates, and raises the input's setup and hold constraints
by the difference. The tables of ``write_timing_model`` themselves also differ from flat timing at single ports by a few
picoseconds in either direction (up to 12 ps on run f16c470's narrow outline, measured before the margin was added; records:
Hand-off SDCs and on-chip variation in the views). So every input constraint is raised, and every clock-to-output table raised in
the model and lowered in the minimum copy, by a further 15 ps. In run 5f0c1dd the 530 input constraint tables of a view are raised
by 0.025 to 0.234 ns in all at the slow corner on the base outline, and by 0.034 to 0.236 ns on the narrow one.

The views check (``make views-check``, ``scripts/check_views.tcl``) times every port at each corner twice with the same SDC and its
5% derates, once from the Liberty views under a top that only instantiates the block (with the abstract LEF), hold from the
minimum copy, and once flat from the netlist and its SPEF. Port delays count from the clock edge at the block's pin in both. Each
port's setup and hold slack from the view must lie between 50 ps worse and 10 ps better than the flat block's. Ports that have no
timed path in either session are listed: the clock pins, ``test_mode`` and ``scan_en`` (held in ``func``), and 17 AHB pins that
reach no register or are driven by a constant. The two resets, ``core_rst_n`` and ``fab_rst_n``, are left out, because their views
hold the ``core_clk`` insertion delay that their bounds inside the block ignore (see the asynchronous inputs under `What the views
leave out`_). The check fails on views whose input constraints leave the derates out (393 ports over the three corners, inputs up
to 0.215 ns better at the slow corner; records: Hand-off SDCs and on-chip variation in the views). On the views of run 5f0c1dd both
outlines pass at every corner, 204 ports at each, and the table gives the range of view minus flat. The 15 ps margin accounts for
the whole difference at the inputs, and the outputs' tables lie within 1 ps of flat timing before it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Outline
     - Inputs, view minus flat
     - Outputs, view minus flat
     - Verdict
   * - slow
     - base
     - -0.015 ns
     - -0.016 to -0.014 ns
     - pass
   * - slow
     - narrow
     - -0.015 ns
     - -0.016 to -0.014 ns
     - pass
   * - typical
     - base
     - -0.015 ns
     - -0.016 to -0.014 ns
     - pass
   * - typical
     - narrow
     - -0.015 ns
     - -0.016 to -0.014 ns
     - pass
   * - fast
     - base
     - -0.015 ns
     - -0.016 to -0.014 ns
     - pass
   * - fast
     - narrow
     - -0.015 ns
     - -0.016 to -0.014 ns
     - pass

A view gives an input one pin capacitance and single setup and hold values written with an ideal transition at the pin, so the
chip's driver sees any wire between the pin and the block's first cell as a lumped load, and a long port net makes the view and the
flat block disagree. Every port's buffer, input and output, therefore stands beside its pin from before global placement, fixed
there and sized for its net, so each pin sees its buffer and a few microns of wire (at most 50 um to any cell on a port's net,
which ``scripts/check_floorplan.tcl`` holds). The ECO's port step stays as a guard. It moves the cells of a port net to its pin
when the net's routed wire is longer than its pins' span by more than a fifth plus 30 um, or when an input's net is longer than
100 um. In run 5f0c1dd no port net of either outline was over these bounds, and the step moved nothing (records: Narrow outline,
Views check and a detoured port net; Base outline at 43%).

Hand-off constraints
--------------------

The block's sign-off SDCs (``constraints/occ_func.sdc`` and ``occ_shift.sdc`` in the repository) start every port delay at a
register whose clock arrival is nearest the mean, named as a ``-reference_pin`` by a procedure of the sign-off tool, so they read
only where that tool is installed. ``make views`` therefore writes one SDC for each mode and corner, ``occ_func_<corner>.sdc`` and
``occ_shift_<corner>.sdc``, which needs no other file. Each is the sign-off SDC with that register's clock arrival at the corner
resolved to a number, and with the flow's scan switch resolved as sign-off reads the file.

OpenSTA starts an input delay with a reference pin at the pin's late clock arrival for ``-max`` and at its early one for ``-min``,
both under the SDC's 5% derates. An output delay with a reference pin moves the capture edge to that arrival in the same way. So
in the hand-off files every input delay is the budget plus the arrival and every output delay is the budget less it, counted from
the clock edge at the block's clock pin. For example, at the slow corner of the base outline a hub input's 2.55 ns becomes
4.809 ns for setup and 2.044 ns for hold, and a hub output's 2.55 ns becomes 0.291 ns for setup and -2.044 ns for hold. The figures
hold only with the clock tree propagated, so each file sets ``set_propagated_clock [all_clocks]`` after its clocks, and each names
its reference register and figures in a comment.

The arrivals below are the same in both modes. They come from the views of run 5f0c1dd.

.. list-table::
   :header-rows: 1

   * - Outline
     - Corner
     - ``core_clk``, late and early
     - ``fab_clk``, late and early
   * - base
     - slow
     - 2.259 ns, 2.044 ns
     - 0.606 ns, 0.549 ns
   * - base
     - typical
     - 1.436 ns, 1.299 ns
     - 0.389 ns, 0.352 ns
   * - base
     - fast
     - 0.973 ns, 0.881 ns
     - 0.262 ns, 0.237 ns
   * - narrow
     - slow
     - 2.245 ns, 2.031 ns
     - 0.590 ns, 0.534 ns
   * - narrow
     - typical
     - 1.450 ns, 1.312 ns
     - 0.378 ns, 0.342 ns
   * - narrow
     - fast
     - 0.999 ns, 0.904 ns
     - 0.257 ns, 0.233 ns

To time the block flat at one corner, read the kit's cell and SRAM Liberty of that corner, the netlist, the corner's SPEF and the
corner's SDC, for example in OpenSTA:

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog occ_top.v
   link_design occ_top
   read_spef occ_top_slow.spef
   read_sdc occ_func_slow.sdc
   report_checks

The netlist's antenna diodes have no Liberty view, so plain ``sta`` leaves them unlinked and warns about their entries in the
SPEF. The check below reads the files the same way and agrees with sign-off's timing within 1 ps.

The hand-off SDC check (``scripts/check_handoff_sdc.tcl``, run by ``make views`` after the views check) times the netlist with
its SPEF at each corner in both modes twice: with the sign-off SDC in OpenROAD, read as sign-off reads it, and with the hand-off
SDC in plain ``sta``, which refuses any other file that the SDC would read. Every port group's worst setup and hold slack, inputs
and outputs apart, must agree within 5 ps. It fails on an SDC that reads the sign-off tool's procedures and on a copy of
``occ_func_slow.sdc`` with the hub inputs' setup delay 0.1 ns larger (records: Hand-off SDCs and on-chip variation in the views).
On the views of run 5f0c1dd both outlines pass in both modes at every corner, with every group's difference reading 0.000 ns.

What the views leave out
------------------------

* On-chip variation at other derates. The input constraints hold the variation inside the block at the SDC's 5% derates,
  folded in with an ideal transition at the pin, whatever derates the chip sets. The clock-to-output arcs take the chip's own
  derates. Both carry the 15 ps margin described under `Hand-off views`_.
* The ``shift`` mode. The views hold ``test_mode`` and ``scan_en`` at 0, so those pins have no arcs, and the scan ports are timed as
  in ``func``. Shift timing at the chip needs the netlist and SPEF with ``occ_shift_<corner>.sdc``.
* Paths inside the block. The block's own sign-off times them, and the views carry only the arcs at its ports.
* The asynchronous inputs. ``core_rst_n`` gets a setup constraint against ``core_clk`` that holds the insertion delay, although its
  3.0 ns bound inside the block ignores it. ``fab_rst_n`` likewise gets a setup constraint against ``core_clk`` from the core's copy
  of the fabric reset that holds the insertion delay, although its 10.0 ns bound ignores it. Both bounds are met inside the block,
  and the chip should time ``core_rst_n`` as asynchronous and cut paths between ``fab_clk`` and ``core_clk`` as it does elsewhere.
* Power and noise data. The Liberty views carry no power tables.
* The metal inside the block in the pins' antenna data. Each signal pin of the LEF carries the gate area of the cell inputs on its
  net inside the block (``ANTENNAGATEAREA``, oxide model ``OXIDE1``) and the diffusion area of the cell outputs and antenna diodes
  on it (``ANTENNADIFFAREA``), summed from the cells' LEF by ``flow/lib/views_abstract.tcl``. Every input pin has an antenna diode
  beside it inside the block (``flow/lib/pin_diodes.tcl``), so all 148 inputs carry a diffusion area in the LEFs of run 5f0c1dd,
  and the eleven inputs that reach no other cell carry no gate area. The partial metal areas of the nets inside the block are not
  given, so the chip's antenna check counts only its own wire to the pin.
* Metal fill, which the chip's fill provides over the block.

Narrow revision
---------------

The narrow revision gives up the strip along the east edge for the interpolator's line-buffer bank. It starts from the base's
synthesized netlist with the same RTL and targets. Sign-off's equivalence check compares its final netlist with that netlist (with
``scan_en`` and ``test_mode`` at 0, the scan outputs left out), and its frozen logic check with the base's final netlist. Every
macro and every north, south and west pin keeps its exact place, which ``scripts/compare_pins.tcl`` checks against the base's final
database. All three checks pass in run 5f0c1dd. The east pins move to the new east edge at the same heights and in the same order.
The TopMetal1 straps that lay in the strip are gone and the rest keep their positions, so the chip's TopMetal2 straps serve both
revisions. Its views are made the same way, with ``make views VARIANT=narrow OUTLINE=flow/occ/outline_narrow.mk``, and in run
5f0c1dd they pass the views check and the hand-off SDC check.
