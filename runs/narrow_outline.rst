Narrow outline
==============

The second revision gives the east 6% of the die to the interpolator. The narrow die is 94% of the base die width, rounded down to
the 0.48 um site grid, with the base's core margins. Its core edge at x = 2,640.96 um is the strip line of both outlines. Every macro
with its 10 um halo, and every north and south pin, stays at least the halo west of that line, so the narrow revision keeps every
macro and every north, south and west pin where the base has it. The east pins move to the new edge at the same heights and in the
same order. Both outlines start from the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Core sites and rows
     - Core area (mm2)
     - Utilization limit
   * - base
     - 2,820.48 x 1,421.28
     - 10.08, 11.34 to 2,810.40, 1,409.94
     - 5,834 x 370
     - 3.917
     - 43%
   * - narrow
     - 2,651.04 x 1,421.28
     - 10.08, 11.34 to 2,640.96, 1,409.94
     - 5,481 x 370
     - 3.680
     - 48%

The narrow die width is 2,820.48 x 0.94 = 2,651.25 um, which is 5,523.4 sites, so 5,523 sites or 2,651.04 um.

Floorplan change
----------------

In the first sign-off on the base outline (base-r4 with its ECO) the east map-bank pair ended at x = 2,642.03 um, east of the strip
line even without the halo. Its row-buffer stack had the two back-to-back pairs 0.08 um apart, where the DRC found
3,417 markers (NW.b1, M2.b and M4.b at the SRAMs' edge shapes). The floorplan now ends the east bank pair one halo west of the strip
line, at x = 2,630.51 um, and stands the back-to-back pairs 5.04 um apart. Snapping to the track grid makes that gap 5.12 um.
The halo keeps rows out of it.

Checks
------

``scripts/check_floorplan.tcl`` knows both outlines and fails a database whose die or core differs from the outline it is checked
for. Two rules were added. Every two neighbours in the row-buffer stack stand at least 1.8 um apart, and a gap that no SRAM's pins
face holds no row. Every macro with its halo, and every north and south pin, ends at least the halo west of x = 2,640.96 um, on both
outlines.

``scripts/compare_pins.tcl`` reads two final databases and compares every north, south and west pin shape by shape (layer and
box), the east pins against the moved east edge, and every macro's master, place and orientation. It prints PASS or FAIL for each
and a verdict on the last line. ``make signoff-pins`` runs it on the narrow ECO's final database against the base's, and
``make signoff-narrow`` runs it after the same steps as ``make signoff``. The damaged databases below are written by
``tests/cases/narrow_bad_databases.tcl``.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Result
   * - floorplan, placed, base outline
     - base-r4 ``3_place.odb`` (old floorplan)
     - FAIL on ``macros/east_strip`` (banks 2 and 3 reach x = 2,652.03 um with the halo) and ``macros/stack_gaps`` (two gaps of
       0.08 um)
   * - floorplan, placed, narrow outline
     - narrow trials' ``3_place.odb``
     - PASS, utilization 42.42% and 42.49%, gaps 5.12 um
   * - floorplan, placed, base outline
     - narrow first trial's ``3_place.odb``
     - FAIL on ``outline`` (die 2,651.04 um wide, wanted 2,820.48 um)
   * - floorplan, placed, narrow outline
     - narrow first trial with a row in the upper back-to-back gap
     - FAIL on ``macros/stack_gaps`` and ``macros/halo``
   * - pin comparison
     - base-r4 ECO ``6_final.odb`` against itself
     - PASS, 2 north, 116 south and 91 west pins, 18 east pins, 10 macros
   * - pin comparison
     - base-r4 ECO with ``map_in_data[0]`` one Metal2 track (0.48 um) east
     - FAIL on ``pins/south``
   * - pin comparison
     - base-r4 ECO with map bank 3 one site (0.48 um) west
     - FAIL on ``macros``
   * - pin comparison
     - narrow trial floorplan against the base floorplan of the same sources
     - PASS, east pins moved 169.44 um with the edge

Trial placement
---------------

The narrow outline was floorplanned and placed from the base's netlist at four threads (variant ``narrow``), and not routed. The
second trial followed a change of the scan stitching script, which now buffers each scan port at its pin.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (mm2)
     - Utilization
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
   * - base-r4 (placed, old floorplan)
     - 48,267
     - 0.746
     - 39.7%
     - 0.00
     - -0.57, -0.24
   * - narrow, first trial
     - 48,836
     - 0.751
     - 42.4%
     - 0.00
     - -0.39, -0.15
   * - narrow, second trial
     - 49,142
     - 0.753
     - 42.5%
     - 0.00
     - -0.39, -0.15

Slack is with placement parasitics, before the clock tree and hold repair. All three runs hold the same 44,681 cells without
buffers. base-r4's routed cell area (0.859 mm2, before its ECO) with the SRAMs (0.810 mm2) over the narrow core gives 45.4% against
the limit of 48% *(estimate)*.

On the second trial, ``make check-place`` passed in both modes, and ``signoff run signoff/occ_narrow.toml --early`` gave SIGNOFF
PARTIAL with lock, exceptions, constrained and sdc passed.

The ``[frozen]`` table was tried with the second trial's placed database against base-r4's placed database, with ``--only
frozen``. ``pin_order`` passed. ``pins`` failed on the 68 map-in and map-out pins, which the new floorplan moved 11.52 um west
with the east bank pair, as expected against the old floorplan. The east pins were excepted. ``logic`` failed with 5,722 changes
named by register, against 5,930 scan flops. The chains are stitched again by location on the narrow placement, so most scan
flops take their scan data from another register than in the base. ``logic`` can only pass when the narrow outline keeps the base's
chain order. This was not traced register by register.

Runs on the new base
--------------------

Run narrow-r1 placed the netlist of base-r6 on the narrow outline with the base's chains (``SCAN_ORDER``) but a global placement
of its own, at eight threads. Global routing did not converge: 747 overflowed edges were still listed at round 45, most at the
row-buffer channels' mouths and along the stack's east edge, and the run was stopped in its second pass of 50 rounds. The cause
was the chains. They follow the base's places, and on a placement of its own the narrow outline's scan-data and Q nets came to
1.44 m of half-perimeter against the base's 0.84 m, with 4,192 nets over 100 um against 2,682.

Run narrow-r2 copies the base's cell places after global placement (``flow/lib/copy_placement.tcl``, 42,636 cells; the 6,633 that
the base's placed netlist lacks, mostly tie cells that sharing removes, keep their own), then shares ties, places the SRAM pin
cells and stitches the base's chains as the base does.

Run narrow-r2 copied the base's places by name, but timing-driven placement names its buffers by a count, so 1,188 of the
revision's own buffers stood where its own placement had put them, and others took the places of unrelated base buffers of the
same name. Placement repair then met 8.5 m of half-perimeter against the base's 2.9 m and a WNS of -15.7 ns, and the run was
stopped. Run narrow-r3 leaves the placer's numbered buffers out of the copy and puts every cell that the copy does not place at the
centre of the cells it connects.

narrow-r3 placed with 1.3% of area added by repair and setup repaired from -2.26 ns to +0.03 ns, and global routing ended with no
overflow after 23 extra rounds (setup -0.62 ns before and +0.16 ns after repair on the fitted RC). Detailed routing ended with no
violation after three antenna rounds. The final stage then gave 48,395 cells (0.839 mm2) and 44.82% utilization against the limit
of 48% (``scripts/measure.tcl``, MEASURE PASS), and a fast-corner hold of -0.05 ns at 7 endpoints in the flow's own report, which the
ECO stage is there to repair. On that database, before any ECO, ``scripts/compare_pins.tcl`` against the base's final database
passed (2 north, 116 south and 91 west pins, 18 east pins on the moved edge, 10 macros) and ``scripts/check_floorplan.tcl`` passed
for the narrow outline.

ECO and sign-off
----------------

The ECO of the narrow outline is the base's (``make eco VARIANT=narrow OUTLINE=flow/occ/outline_narrow.mk``), on narrow-r3's final
database. Its first run, at commit dddb4b6, saw setup -0.162 ns at two endpoints, hold -0.024 ns fast at 11, and 118 pins over the
block's limits before repair. Its clock step moved the vector port's clock gate to ``core_clk_regs`` (1.677 ns against 1.979 ns,
588 um away), and after routing its extraction gave setup +0.140 ns and hold -0.002 ns fast at one endpoint.

``signoff run signoff/occ_narrow.toml`` on that layout gave SIGNOFF FAIL with 28 checks passed, frozen logic, pins and pin order
among them. It failed on:

* ``electrical``: 20 SRAM input pins over their slew limit at every corner. Four address pins of map bank 2 (``B_ADDR[0:3]``) were
  each the only load of a placement buffer (``sg13g2_buf_8``) 790 um west of the bank, 0.885 ns at the slow corner against
  0.595 ns; on the base one buffer between banks 0 and 2 drives each such pin pair. Sixteen mask pins of row buffer 5 hung on two
  shared tie cells whose nets routed with detours (0.379 pF of wire against 0.138 pF on the base), 0.826 ns. The resizer had
  left both: a tie's net is constant to it, and the address nets were not among those it reported as repaired.
* ``slack``: hold -0.0021 ns at the fast corner into ``u_evidence.e3_backward[131]`` (scan data), which the ECO's margin of
  0.03 ns had not covered once routed.
* ``record``: no row for ``occ_narrow`` yet, as expected before the first ``--record``.

The sign-off's other figures on that layout: setup +0.140 ns, core-clock port skew 0.380 ns at the slow corner, utilization
44.88% (cells 0.841 mm2 and SRAMs over the narrow core), IR drop 0.23% (2.79 mV) at 175 feed points a net, 140.9 mW.

The ECO then gained two steps (``flow/lib/eco_macro_pins.tcl``): every macro input pin that the timer reports over its limit on the
extracted layout gets a driver beside it, a buffer or a tie of its own kind, and a second session starts from the first one's
database and repairs again if a setup or hold miss or such a pin is left, with a delay cell before each scan-data pin that still
misses hold. On narrow-r3 the first session added four buffers at bank 2 and six ties at row buffer 5, and after routing left
three mask pins of bank 0 over the limit and the same 2 ps hold miss; the second session added a tie at bank 0 and the delay cell,
which brought the ECO's extraction to setup +0.136 ns and hold +0.002 ns fast with no macro pin over its limit. These two sessions
ran by hand on a copy of the ECO's folder, as ``make eco`` runs them but with the scan-data step added after the first attempt of
the second session had run; ``signoff run signoff/occ_narrow.toml -D variant=narrowfix`` on that layout then passed 30 checks,
electrical, slack, frozen, DRC and LVS among them, and failed only ``record``, which had no row for the narrow outline yet (setup
+0.136 ns, hold +0.0021 ns fast, 44.88% utilization, 48,553 placed cells by ``scripts/measure.tcl``, which passed). On the base the
first session finds no macro pin over its limit and leaves nothing, so the base's layout is unchanged.

Run a60908c, ``make signoff`` from a clean checkout of commit a60908c, rebuilt both outlines with this ECO. On the narrow outline
its first session again added the four buffers and six ties, and its second session the tie at bank 0 and the delay cell at once;
the ECO's extraction then gave setup +0.043 ns and hold +0.002 ns, and sign-off passed with setup +0.043 ns and hold +0.0022 ns
(SIGNOFF PASS, 29 checks passed). The extraction after a second routing of the same nets moves the worst setup path by up to
0.09 ns (0.136 ns on the hand run against 0.043 ns here), so the narrow outline's setup margin is small. Its results are in the
README (Targets and measured results) and in ``runs/signoff.csv``.

Views check and a detoured port net
-----------------------------------

``make views`` on run a60908c's narrow outline failed its check (``scripts/check_views.tcl``) on the AHB group at every corner.
Without derates, the Liberty view read the AHB inputs' worst setup 0.483 ns below flat timing at the typical corner (3.572
against 4.055 ns), and the outputs' hold 0.074 ns above it. Port by port at the typical corner, only ``ahb_hready`` differed (3.572
ns in the view, 4.381 ns flat); every other AHB input agreed within 1 ps. Its port net held 0.632 pF in the typical SPEF, against
0.074 pF on the base outline. The wire ran 3,396 um, on Metal2 to Metal5, as far as x = 980 um and y = 1,246 um, between the west
pin at y = 806.72 um and the input buffer ``input7242`` with its diode ``ANTENNA_157`` near y = 374 um on the same edge, a span of
445 um. The detour came from global routing: in ``5_1_grt.odb`` the net's guides reach x = 986 um, while the base's guides for the
same net stay within 14.4 um of the edge. Flat timing without a port driver gives a port's own wire no delay; the view,
characterized from the pin, carried 0.81 ns of it. Sign-off's flat timing, with the port's driving cell, counts the wire too, and
met.

A script over both outlines' final databases of run a60908c found no other port net routed longer than 1.2 times its pins' span
plus 30 um; the next worst on the base is 1.3 um over 1.2 times its span. Destroying the net's wire in an incremental global
route session routed it again on the same guides, since its pins had not changed. The ECO therefore gained a port step
(``flow/lib/eco_ports.tcl``): a port net over that bound has its cells, the buffer and any diode, moved to the core edge beside its
pin, and both its nets are routed again.

Run a115011 (the ECO, sign-off and views redone at commit a115011 on a copy of run a60908c's build) stopped in the narrow ECO's
first round at ``check_placement``:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (2).
    ANTENNA_157
    input7242
   [ERROR DPL-0033] detailed placement checks failed.

The ECO locked every cell whose master was unchanged around the legalizer, so the two moved cells were never legalized. Commit
117f177 locks a cell only where its master and its place are both unchanged.

Run 117f177 (the same, at commit 117f177) moved the two cells beside the pin and routed again. The first round's extraction gave
setup +0.135 ns and hold -0.002 ns fast at one endpoint; the second round, which also runs while a detoured port net is left, gave
setup +0.189 ns and hold +0.002 ns. ``ahb_hready``'s port net is now 12.4 um long (0.002 pF), and the buffer's output net 449 um
over a 439 um span. The base outline's ECO found no such net, and its final database is byte for byte that of run a60908c.
Sign-off passed on the base outline (29 checks passed) and failed on the narrow one only on ``rebuilt``, since no narrow views had
been committed yet: setup +0.189 ns, hold +0.0022 ns fast, core-clock port skew 0.379 ns, 48,550 placed cells and 44.88%
utilization (``scripts/measure.tcl``), 140.9 mW, IR drop 0.23% (2.79 mV).

The views check then failed on the narrow outline only on the AHB outputs' hold at the slow corner: 1.420 ns in the view against
1.299 ns flat. ``write_timing_model`` writes one clock-to-output table per output, from the longest path, and a timer reads hold
from it too; ``ahb_hrdata[15]``'s longest path runs from the address register through the read multiplexer (4.20 ns at the slow
corner) and its shortest from a status register (1.35 ns), and the view gave 3.82 ns for both. The base outline's views had the
same error at single outputs (up to 1.96 ns), hidden because the check compares each group's worst slack and the base group's
worst output has one path. Commit 152c297 writes a minimum copy of each view, its clock-to-output tables lowered by the
longest-to-shortest difference at the SDC's load, and the check reads hold from it. ``make views`` at that commit on run 117f177's
databases passed the check on both outlines at every corner (largest difference without derates 4 ps, on the narrow outline), and
``make handoff`` wrote ``handoff/base/`` and ``handoff/narrow/``. ``signoff run ... --only rebuilt`` then passed on both outlines.

Release run
-----------

``make signoff RELEASE=1`` on a clean checkout of commit 451fb4b, with ``build/`` linked to an empty folder, ran from 19:37 to
21:14 (1 h 37 min at eight threads a run, two runs at a time, with CI beside it for 23 minutes). Both outlines' final databases
came out byte for byte as in run 117f177 (SHA-256 ``bc0feb4e...`` base, ``cb3e3c48...`` narrow), the ECO's log lines were the
same, the views check passed on both outlines at every corner, and the project's checks passed (4 on the base, 5 on the narrow
outline). ``signoff run signoff/occ.toml --release`` gave SIGNOFF PASS with 30 checks passed, and ``signoff run
signoff/occ_narrow.toml --release`` SIGNOFF PASS with 31, ``record`` (18 of 18 figures within 2% of ``runs/signoff.csv``) and
``rebuilt`` (10 of 10 views equal to ``handoff/``) among them. ``lock`` had nothing to compare in that checkout.
