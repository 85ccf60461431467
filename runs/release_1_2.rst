Release 1.2: ports at their pins, limits and margins
====================================================

Release 1.1 signed off on both outlines, but read as a hard block for a chip it had faults that no check showed: port cells far from
their pins, a transition limit that only the flow held, 1 ps of setup on the narrow outline, clock buffers that drive nothing, and
hand-off constraints and views that the chip could not use as they were. This record gives the cause and the fix of each, and the
run that put them together. The hand-off constraints and views have a record of their own (Hand-off SDCs and on-chip variation in the
views).

Port cells
----------

The flow's ``buffer_ports`` ran before global placement, and the placer put each port buffer among its loads. On run f16c470
``frame_start``'s buffer, which the ECO had moved back to the pin, was still an ``sg13g2_buf_1`` driving 1.1 mm (230 fF) at 1.45 ns
and started the base outline's worst path, and outputs were driven from up to 1,206 um of wire (``frame_done`` on the narrow
outline). ``flow/lib/port_buffers.tcl`` now buffers every port before global placement (``DONT_BUFFER_PORTS``, our own
``buffer_ports`` in ``flow/occ/pre_global_place.tcl``), puts each buffer in the row beside its pin and makes it FIRM, which
``remove_buffers`` and every repair leave alone. Once global placement has placed the loads, each input buffer gets the smallest
size whose output transition at the slow corner stays within 0.25 ns, and each output buffer at least ``sg13g2_buf_4``.

The ECO's port step stays as a guard. It now leaves a port net's FIRM cells where they are and reports them, and each ECO round writes
every port's wire from the pin to its cells (``reports/port_wires_round<N>.csv`` in the ECO's folder).
``scripts/check_floorplan.tcl`` fails where a cell on a signal port's net lies more than 50 um from the pin. It failed on run
f16c470's base database (29 ports, ``ahb_hrdata[12]`` at 629 um among them).

Transition limit
----------------

``flow/lib/electrical.tcl`` set the block's 1.0 ns transition and the kit's fanout of 8 for the flow's repairs and kept them out of
the SDC, so sign-off held only the Liberty's 2.5 ns, and ``frame_start``'s net passed at 1.45 ns. Both limits are now in the SDC of
each mode, and the file is gone. Run 1d119b7 then showed what the flow's repairs had missed: the ECO's first round left nine pins
on one net over 1.0 ns on the base outline (``fanout22808``, an ``sg13g2_buf_1`` driving eight row-buffer input drivers, 1.09 ns on
the extraction). ``repair_design`` times each net it may change on placement estimates, which read the routed detour short. Each ECO
round now first gives the driver of every net over the limit on its own extraction the next size of its family
(``flow/lib/eco_drivers.tcl``), and a round also runs when the round before left a transition or capacitance miss.

Setup margin
------------

The narrow outline closed at +0.001 ns in release 1.1. Its worst path ran from ``u_evidence.e4_cover[20]`` to
``u_evidence.cover_finalists[56]``, 1.8 ns of it through nine wire buffers from the nand gate ``u_evidence.group_cover_best[18]``,
which stood at y = 128 um, to its register at y = 597 um. Placing the evidence unit's registers by family showed why. The cover
products of candidates 0 to 3, with their group's argmax, stood in the 150 um between the south edge and the lower west map bank
(y = 30 to 300 um), while groups 1 and 2 stood above the upper bank (y = 367 to 839 um) and the E6 argmax that takes every group's
finalists at y = 620 um. Group 0's best score crossed both banks. That pocket held about 2,300 cells on run f16c470, nearly all of
them evidence logic with no reason to be there. A soft blockage now keeps the global placer out of it, up to 30 um west of the first
map-in pin (``flow/occ/floorplan.tcl``). At global route on the base outline the blockage took setup from +0.195 to +0.378 ns and
wire from 4.45 to 4.33 m, with 4 extra congestion rounds in place of 6 (trial runs at four threads, with the port buffers in both).

The ECO's estimate and its result had also parted: round 1 repaired the narrow outline to a 0.2 ns margin on its estimates, and its
extraction gave +0.001 ns, which the second round took as met. Each ECO session now extracts as sign-off does, with the technology
LEF's resistance per via cut (the flow's own extraction had a tenth of it), and a round 0 extracts the final database the same
way before round 1. Rounds 2 and 3 run whenever the round before left setup under 0.10 ns at the slow corner, so the last round's
figure is sign-off's extraction of the last routing.

Timing-driven placement had also put buffers between 20 SRAM outputs and their capture registers on the base outline (4 on the
narrow one), which hid the registers from the step that places them at the SRAM pins: on run 1d119b7 the read path of bank 0 ended
640 um away at ``u_prior.e9_word[101]`` with +0.045 ns. ``flow/occ/sram_pins.tcl`` now takes such buffers out first, and all 404
capture registers stand at their pins.

Clock tree
----------

The far-sink pass, the late-branch pass and the ECO's clock step now remove every clock buffer they empty, and every buffer above
it left without a load; ``scripts/measure.tcl`` fails on a clock buffer that reaches no sink (22 on run f16c470's base database).
The SRAM clock buffers are also balanced after the tree, on placement estimates. That did not hold after routing: the estimates read
the registers' wire-dominated latency about 0.6 ns long (mean 2.53 ns at the tree, 1.93 ns routed, slow corner) and the SRAM branches,
which hang from delay chains, nearly right, so the SRAM pins came out up to 0.486 ns late on the base outline, against 0.295 ns in
release 1.1. The specification's SRAM budget is derived again from the kit's Liberty at 0.50 ns (read path 0.40 ns left, estimate);
sign-off's slack, which includes the real arrivals, is +0.336 ns on the base outline. Balancing on the ECO's extraction would
remove the offset and was not done.

The bench
---------

The testbench now checks ``map_in_ready`` in every cycle against the rule in *Interface* (Frames), and sign-off's faults check plants
``tests/cases/map_in_ready_fault.patch``, a prior-map load that runs one row too far ahead, which the workload run now fails (it
passed workload and backpressure with the old check). Bench figures, coverage and mutants are unchanged.

Run aeab685
-----------

``make place``, the layouts of both outlines, their views and ``make signoff-base`` and ``make signoff-narrow`` with the flow of commit aeab685
(placement at commit c531adb, whose placement, tree and routing files are the same; measure.tcl at 8ee39f9),
at eight threads, from an empty build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, f16c470
     - Base, aeab685
     - Narrow, f16c470
     - Narrow, aeab685
   * - Setup WNS, func, slow (ns)
     - +0.115
     - +0.336
     - +0.001
     - +0.189
   * - Hold WNS, fast (ns)
     - +0.025
     - +0.023
     - +0.009
     - +0.031
   * - Port skew, sign-off (ns)
     - 0.349
     - 0.391
     - 0.444
     - 0.267
   * - Utilization (measure.tcl)
     - 42.85%
     - 42.86%
     - 46.18%
     - 46.28%
   * - Placed cells
     - 47,080
     - 47,730
     - 48,537
     - 49,377
   * - Power, typical (mW)
     - 136.2
     - 135.7
     - 138.5
     - 138.3
   * - IR drop
     - 0.12%
     - 0.17% (2.06 mV)
     - 0.15%
     - 0.12% (1.45 mV)
   * - Longest port wire (um)
     - 933 (irq)
     - 27.1
     - 1,206 (frame_done)
     - under 50 (check_floorplan)
   * - Unloaded clock buffers
     - 22
     - 0
     - 24
     - 0
   * - SRAM clock offset, slow (ns)
     - +0.295
     - +0.486
     - +0.19
     - +0.332

ECO rounds, on sign-off's extraction (slow corner setup, before and after): base round 1 +0.348 to +0.339 with 9 pins over the
transition limit, round 2 (the driver step gave ``fanout22828`` an ``sg13g2_buf_2``) +0.336 with none, round 3 nothing to do; narrow
round 1 -0.123 to -0.030, round 2 +0.189, round 3 nothing to do. The ECO's last figures equal sign-off's setup WNS on both outlines
(+0.336 and +0.189 ns). The port guard moved nothing on either outline.

Worst setup paths at sign-off: base, the bank 0 read path into ``u_prior.e9_word``; narrow, the cover group's argmax select into
``u_evidence.e5_cover_motion`` through a buffered broadcast (after round 1 it read -0.030 ns from ``u_evidence.e4_cover[59]``).

Sign-off: ``occ`` 29 passed, failed only ``rebuilt`` before ``make handoff``; ``occ_narrow`` 30 passed, failed only ``rebuilt``.
The project's checks passed on the base outline (measure after the budget change). On the narrow outline the views check failed on
``ahb_hrdata[22]`` and the four-state simulation on ``map_out_valid``, both listed in ``signoff/pending`` with their figures. The
release run of this commit was not made.

Run 1e9a9dd
-----------

``make signoff`` at commit 1e9a9dd, at eight threads, from an empty build on a new machine (2 h 46 min). The base outline's final
database has the SHA-256 of run aeab685's (the views' manifest gives it), and sign-off's ``--record`` left ``runs/signoff.csv``
unchanged on both outlines, so every figure above stands for this run too. The narrow outline failed the same two checks of our own,
and both were faults of the checks:

- The views check's flat session read the flow's final netlist, which leaves out the antenna diodes, with the SPEF, which names
  their pins. The session lost the wire beyond each diode on 41 nets (``report_parasitic_annotation``: 41 drivers partly
  annotated); on ``ahb_hrdata[22]`` the wire from the ``sg13g2_a21oi_2`` to the next buffer read 0 ps against 25 ps, so flat timing
  read the port 0.049 ns early. ``flow/lib/views_extract.tcl`` now writes the hand-off netlist with the 306 diodes, and every views
  session fails on a partly annotated driver (seen on the old netlist: 41). The chip would have met the same loss with the old netlist.
- ``scripts/xcheck.sh`` simulated the flops with no delay on Q, so a flop behind more clock buffers took the new Q of the flop
  before it. It now gives flops 100 ps on Q, as ``scripts/scan_shift.sh`` does, and passes on both outlines; a copy of the narrow
  netlist with ``u_ahb.error_first``'s reset tied off fails.

With commit ca2d261's checks the views of both outlines pass the views check (view minus flat from -0.016 to -0.014 ns at every
corner on both) and the hand-off SDC check, and are in ``handoff/``. ``make signoff-base`` and ``make signoff-narrow`` at commit 72c4fcb,
on this run's databases: SIGNOFF PASS ``occ`` (30 passed) and ``occ_narrow`` (31 passed), with ``signoff/pending`` empty. The release
run was not made.

Run 43d9749
-----------

``make signoff RELEASE=1`` from a clean checkout of commit 43d9749 and an empty build, at eight threads, from 18:05 to 21:15 on a
new machine (3 h 10 min; CI ran beside it for 39 minutes, and the next release run for its last 20). Commit 43d9749 writes each
stage's list of input hashes to a file named by process, since the two outlines' sign-off targets, which run side by side, both
check the base's stamps and had raced on one temporary file.

- Both final databases have the SHA-256 that the views' manifests give (run 1e9a9dd's), so every layout figure of run aeab685
  stands again.
- The project's checks passed: floorplan, measure, scan shift and four-state simulation on both outlines, and the pin comparison
  on the narrow one. The views check passed on both (204 ports at each corner; inputs -0.015 ns, outputs -0.016 to -0.014 ns,
  view minus flat), and so did the hand-off SDC check (every group's difference 0.000 ns).
- Sign-off with ``--release``: ``occ`` 30 passed and ``occ_narrow`` 31 passed, ``record`` 18 of 18 on each; both failed only
  ``rebuilt``. On the base the typical view and its minimum copy differed from ``handoff/base/``, and on the narrow outline the slow
  and typical views and their minimum copies, each in four entries, all in ``fab_rst_n``'s timing groups.

The cause: ``fab_rst_n`` has setup and hold constraints against both clocks, and ``write_timing_model`` wrote its four timing
groups in either order on the same database and the same corner (the values are equal, group for group). A view must follow from
its database alone, so ``flow/lib/liberty_order.tcl`` now sorts each pin's timing groups by related pin, timing type and text before
the view and its minimum copy are written (commit 34cc549). Sorted so, this run's views and those committed from run 1e9a9dd are
equal file for file (compared with ``diff``), and the committed views were put in that order. The release run of commit 34cc549
follows.

Release run of 34cc549
----------------------

``make signoff RELEASE=1`` from a clean checkout of commit 34cc549 and an empty build, at eight threads, from 20:53 to 00:23 on this
machine (3 h 29 min; the last 20 minutes of the release run of 43d9749 ran beside it). Both final databases have the SHA-256 that the
views' manifests give (run 1e9a9dd's). The project's checks passed on both outlines, and so did the views check and the hand-off SDC
check. Sign-off with ``--release``: SIGNOFF PASS for ``occ`` (31 passed) and ``occ_narrow`` (32 passed), ``record`` 18 of 18 and
``rebuilt`` 14 of 14 on each. This is release 1.2.
