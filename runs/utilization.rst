Base outline at 43%
===================

The requirements give 43% utilization on the base outline: standard cells without fill and decap, plus SRAMs, over the core. The
outline fixed at RTL freeze (core 5,834 sites by 370 rows, 2,800.32 x 1,398.60 um) was sized from the first routed run's cell
growth for 43%, and run 117f177 measured 41.71% on it (``scripts/measure.tcl``: 0.8235 mm2 of cells, 0.8102 mm2 of SRAM,
3.9165 mm2 of core). Shared tie cells and the shorter clock tree had taken 0.08 mm2 off the routed cells since the outline was
fixed.

Outline change
--------------

The core keeps its width, since the narrow outline's width (94% of the base die's, 2,651.04 um) and the strip line rest on it, and
loses rows. (0.8235 + 0.8102) / 0.43 = 3.799 mm2, which is 359 rows of 3.78 um at 2,800.32 um (3.800 mm2, 42.99% of run 117f177's
cells). The die is 2,820.48 x 1,379.70 um on the base outline and 2,651.04 x 1,379.70 um on the narrow one, with the same core
margins. The row-buffer stack stays against the north edge and so stands 41.58 um lower; the map banks stay 150 um above the south
edge; the west pins stay centred on the edge, 20.58 um lower; the east pins keep their heights.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Core sites and rows
     - Core area (mm2)
   * - base
     - 2,820.48 x 1,379.70
     - 10.08, 11.34 to 2,810.40, 1,368.36
     - 5,834 x 359
     - 3.800
   * - narrow
     - 2,651.04 x 1,379.70
     - 10.08, 11.34 to 2,640.96, 1,368.36
     - 5,481 x 359
     - 3.570

``scripts/check_floorplan.tcl`` and ``scripts/measure.tcl`` took 43% as "at most 43%" before; both now take it as a whole percent
and fail a routed base design outside 42.5 up to 43.5%. Both were seen to fail on run 117f177's base database (41.71%; the floorplan check
also on its outline). A placed design is held to 41% on the base and 45% on the narrow outline, below the routed bounds by the 2.5 and 2.7
points that the tree and repair added in run 117f177.

Run befec09
-----------

``make signoff`` at commit befec09 (the new outlines and checks), on a copy of run 117f177's build, so synthesis was kept and
everything from the floorplan on ran again.

Base outline: placement at 40.5%; global route free of overflow after 15 extra rounds (11 on the old core), setup +0.170 ns
before repair and +0.256 ns after it, with no endpoint under the flow's 0.25 ns margin; detailed route to 0 violations (3.56 m); the ECO ended at setup +0.222 ns and hold
+0.032 ns (its own fitted parasitics) with no slew or capacitance miss. ``scripts/measure.tcl``: 42.92% (0.8207 mm2 of cells,
47,113 cells), MEASURE PASS. Views and sign-off were not run on this database.

Narrow outline: placement at 43.5%. Global route did not converge. It ran five passes of up to 50 extra rounds, dropping the
non-default rule of one clock net before each new pass, and was stopped 16 minutes into the stage, after 234 extra rounds. Its
congestion reports, written every five rounds, still listed 61 to 86 overflowing edges from round 40 of the fourth pass on
(765 at round 5 of the fifth, just after the rule was dropped), and 61 in the last one, at round 35 of the fifth pass. All overflow lay at the two ends of the lowest row-buffer channel, over the macros' pin edges (7.2 um
cells; overflowing edges in 100 um squares at round 40 of the first pass, then the fourth pass's report)::

    26  x 700-800, y 500-600      17  x 100-200, y 500-600
    21  x 700-800, y 400-500      11  x 100-200, y 400-500
    71 overflowing edges, 33 of them on edges of no capacity over the macros, e.g.
    violation type: Horizontal congestion
        comment: capacity:25 usage:26 overflow:1
        bbox = (734.4000, 439.2000) - (741.6000, 446.4000) on Layer -

The nets there are the capture registers' outputs (``u_rowbuf.read_word[5][*]``), window, beat and configuration bits, and
scan-enable, reset and clock tree nets, which pass through the channel. Standard cells after the tree, counted by lower left
corner (``flow``'s 4_cts databases):

.. list-table::
   :header-rows: 1

   * - Region (lowest row-buffer pair)
     - 370 rows, base
     - 370 rows, narrow
     - 359 rows, base
     - 359 rows, narrow
   * - channel, between the macros
     - 954
     - 983
     - 1,113
     - 1,193
   * - east mouth, 130 x 220 um
     - 443
     - 415
     - 478
     - 505
   * - west end, 160 x 220 um
     - 388
     - 402
     - 454
     - 474
   * - below the stack
     - 4,416
     - 4,468
     - 3,771
     - 3,781

With the stack 41.58 um lower, the space below it shrank by 11%, and the global placer put about 20% more cells into the lowest
channel and its ends. The base's global route cleared the same spot in 15 rounds; the narrow's, with more repair cells, did not.

Fix: soft blockages over the row-buffer channels (commit 1069976)
------------------------------------------------------------------

``flow/occ/floorplan.tcl`` puts a soft placement blockage over each row-buffer channel, between the macros' halos. The global
placer keeps out of it; the capture registers and SRAM input drivers are put at the pins after global placement
(``flow/occ/sram_pins.tcl``), and legalization, repair and the tree may still place cells there. This is the cause found above,
so the fix goes into the next run whole; the map-bank channels, which did not overflow, are left as they were.

Judged at placement and global route, on the base's placement with the blockages (a separate build of commit befec09 with the
changed ``floorplan.tcl``, which is commit 1069976's content):

.. list-table::
   :header-rows: 1

   * - Lowest row-buffer pair, placed base
     - without blockages (run befec09)
     - with blockages
   * - channel
     - 1,025 cells, 19,000 um2
     - 261 cells, 7,838 um2
   * - east mouth
     - 452 cells, 8,428 um2
     - 175 cells, 4,318 um2
   * - west end
     - 430 cells, 8,442 um2
     - 114 cells, 2,471 um2

The narrow outline's global route then converged after 10 extra rounds (0 overflow, Metal2 to Metal5 at 23.7% in total). Setup at
global route, with the fitted layer RC, was -0.900 ns before repair and +0.070 ns after it, with two endpoints left under the
flow's 0.25 ns margin (RSZ-0062); hold was repaired to +0.031 ns.

Run 1069976
-----------

The base placed in that separate build, then ``make eco`` for the base and the narrow outline at commit 1069976 on the same build
(the stage hashes matched, so nothing placed was redone), then ``make signoff`` for the views.

Base outline: placement at 40.5%; global route free of overflow after 6 extra rounds (15 without the blockages), no endpoint
under the 0.25 ns setup margin; detailed route to 0 violations (3.49 m). The ECO's first round ended at setup +0.256 ns and hold
+0.025 ns (its fitted parasitics), and its second round found nothing to repair. Views check PASS at every corner.

Narrow outline: detailed route to 0 violations (3.74 m). Before the ECO, setup was -0.357 ns at 3 endpoints (extracted); the ECO's
first round ended at setup +0.005 ns and hold +0.009 ns, and its second round found nothing to repair. The views check failed on
one group, the frame inputs, at every corner (no derates)::

    corner group    ports  check       flat     view      gap   verdict
    slow   frame    input  setup      3.700    3.610   -0.089   FAIL
    slow   frame    input  hold      -1.329   -1.239    0.089   FAIL
    typ    frame    input  setup      3.808    3.734   -0.074   FAIL
    fast   frame    input  setup      3.875    3.817   -0.058   FAIL

``frame_start`` is the only input of the group. Its input buffer stood at (190, 268) um, 940 um south of its pin at y = 1,205.8 um,
on 1,127 um of wire that loads the pin with 0.196 pF. The Liberty view gives the pin that capacitance as one lump, and setup and hold
values written with an ideal transition at the pin (``write_timing_model`` writes them as single values, not tables), so the
chip's driver in the check saw a lumped load where flat timing sees a resistive net. On the base outline the same net (1,125 um,
0.166 pF) read within 0.001 ns, so the error depends on how the net is routed and cannot be bounded from its length alone. The
hold error is on the unsafe side. 41 input port nets of the base and 42 of the narrow outline were longer than 100 um, up to
1,194 um (``test_mode``).

Sign-off was started on both outlines and stopped once the ECO changed; its results are not used.

Fix: input buffers at their pins (commit f16c470)
-------------------------------------------------

The ECO's port step (``flow/lib/eco_ports.tcl``) already moved a port net's cells beside the pin when routing took the net round a
detour. It now also moves them when an input port net is longer than 100 um, so that each input pin sees its buffer and a few
microns of wire, and the buffer drives the long net, which the ECO's repair sizes. The ECO is the stage that changed, so both
outlines were redone from their routed databases.

Run f16c470
-----------

``make eco`` for both outlines at commit f16c470 on run 1069976's routed databases, then ``make signoff`` (views, the project's
checks and sign-off with ``--record``), then ``make handoff`` for both outlines and ``signoff run ... --only rebuilt``.

The ECO's port step moved the cells of 41 port nets on the base and 42 on the narrow outline beside their pins (all of them input
nets over 100 um; on the ``map_in_data`` nets the first cell was a hold cell, which moved with its diode where it had one). Its first round ended at
setup +0.113 ns and hold +0.025 ns on the base, +0.001 ns and +0.009 ns on the narrow outline (its own parasitics), and the second
round found nothing to repair on either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Sign-off setup, slow corner, func
     - +0.115 ns
     - +0.001 ns
   * - Sign-off hold, fast corner
     - +0.025 ns
     - +0.009 ns
   * - Utilization (``scripts/measure.tcl``)
     - 42.85% (0.8180 mm2 of cells)
     - 46.18% (0.8384 mm2 of cells)
   * - Placed cells
     - 47,080
     - 48,537
   * - Core-clock port skew, slow corner (``scripts/measure.tcl``)
     - 0.318 ns
     - 0.406 ns
   * - Power, typical corner
     - 136.2 mW
     - 138.5 mW
   * - Wire length (sign-off)
     - 3.49 m
     - 3.74 m
   * - Views check
     - PASS at every corner
     - PASS at every corner
   * - Sign-off
     - 29 passed, ``rebuilt`` failed (views not yet copied)
     - 30 passed, ``rebuilt`` failed (views not yet copied)
   * - ``signoff run ... --only rebuilt`` after ``make handoff``
     - PASS, 10 of 10
     - PASS, 10 of 10

The frame group of the narrow views now reads within 1 ps of flat timing without derates. The worst setup paths changed:

* Base: ``frame_start`` into the clock gate ``u_frame.u_config_gate``, +0.115 ns. The input buffer ``input7275`` now stands at the
  pin and is still an ``sg13g2_buf_1``; it drives the 1.1 mm net (230 fF) with a 1.45 ns transition and 1.08 ns of delay. The ECO's
  repair left it, since it broke no limit and the path met setup. Run 1069976's ECO, without the move, had ended at +0.256 ns on
  its own parasitics.
* Narrow: ``u_evidence.e4_cover[20]`` to ``u_evidence.cover_finalists[56]``, +0.001 ns, of which 1.8 ns is a chain of nine wire
  buffers from ``u_evidence.group_cover_best[18]`` across the evidence logic. The ECO had repaired it to +0.201 ns on its estimates;
  routing the changed nets took that margin. The flow repeats exactly at a fixed thread count, so a rebuild gives the same figure,
  but the margin is thin.

Release run of commit 875d7c5
-----------------------------

``make signoff RELEASE=1`` on a clean checkout of commit 875d7c5 (run f16c470's record and views committed) with ``build/`` linked to
an empty folder, from 00:44 to 02:04 (1 h 19 min), with CI on another clean checkout beside it for 18 minutes (5 of 5 passed).
Both final databases have the SHA-256 of run f16c470's (base ``bcfc3f2c...``, narrow ``aa0ffdf0...``); the views check passed on
both at every corner, and the small views equal ``handoff/`` (the manifests differ only in the GDS's hash). The project's checks
passed, and ``signoff run ... --release`` gave SIGNOFF PASS for ``occ`` (30 passed) and ``occ_narrow`` (31 passed), with
``record`` 18 of 18 and ``rebuilt`` 10 of 10 on each.

After the release, a comment in ``flow/occ/floorplan.tcl`` was corrected to the overflow counts above; it changes no command.
