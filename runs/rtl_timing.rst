Long paths fixed in the RTL
===========================

After the first placement (WNS -4.22 ns) the long paths were fixed in the RTL in three rounds, keeping the eleven edges, the function and everything seen at the ports. Each round was judged at placement with setup repair, at the slow corner with placement parasitics, and the bench passed after each.

.. list-table::
   :header-rows: 1

   * - Path (start to end)
     - place-2
     - place-ab_main
     - place-ab3
   * - ``frame_config`` to ``vec_in_ready``
     - -4.45
     - met
     - met
   * - ``u_evidence.e2_axis`` to ``e3_forward``
     - -4.50
     - removed
     - removed
   * - ``u_evidence.window`` to ``e2_candidate``
     - -4.41
     - met
     - met
   * - ``step_col`` to ``u_evidence.window``
     - -1.43
     - -1.46
     - removed
   * - ``e4_uncover`` to the E5 sum
     - -1.66
     - about -2.6
     - -0.54
   * - ``map_out_ready`` to ``frame_count``
     - -2.48
     - met
     - met
   * - ``frame_config`` to row buffer ``A_ADDR``
     - -2.21
     - met
     - met
   * - whole design WNS / TNS
     - -4.22 / -3,233
     - -1.46 / -727
     - -0.54 / -37

What changed, in short:

* The ready flop of ``vec_in`` picks between two outcomes worked out from registers, instead of deciding through about 60 gates from the frame's configuration each cycle. The frame's sizes, each row's buffer choice and its prior-row needs are registered ahead.
* The frame counters and label counts follow the ``frame_done`` flop by one cycle instead of the ``map_out`` handshake itself. Software sees them only through the status path, which may be up to 12 fabric cycles old.
* The axis of the next centre is computed at E1 and registered once for each candidate and field, so no register drives hundreds of select bits. E2 registers each candidate's closing speeds along the axis, already stepped by its offset, and its weight. E3 is a single add and clamp.
* E5 registers the low half of each sum with its carry and the high half for both values of the carry. E6 picks the high half and compares.
* The window's fill select comes from a registered first-column flag instead of a decode of the step column.

Synthesis maps with ABC's area script, which has no delay target, so a hand-written fast adder was folded back into a ripple chain. Only register boundaries held, which is why the sums were split at a register.

Run place-ab3 was still 0.18 ns short of the target of about -0.36 ns at placement. Its worst path, the high half of the uncover sum at E5 (-0.54 ns), has only 19 gates, but a flop with one buffer feeding eight loads, an ``inv_1`` and an ``xnor2_1`` each drive long wires for 0.7 to 0.8 ns::

   0.691  1.240 ^ fanout9343/X (sg13g2_buf_1)
   0.770  2.009 v _40225_/Y (sg13g2_inv_1)
   0.785  5.187 ^ _40532_/Y (sg13g2_xnor2_1)
   -0.537 slack (VIOLATED)

The placement repair ran with ``-repair_tns 0``, which works on the worst path only, and stopped there. With every violating endpoint repaired (run place-ab3-repair, same RTL and floorplan, 74 s of repair, 202 cells upsized and 64 buffers added) placed WNS is -0.05 ns and TNS -0.09 ns, with three endpoints left: ``fetch_x`` from the E5 low sum (-0.05 ns) and a row-buffer data input (-0.10 ns). Clock-tree repair and extraction were not run on this RTL yet. Cells grew from 46,614 to 48,417 placed.

The placement in ``make ci`` on a clean checkout of commit ca4f2b9 (eight threads) repeated run place-ab3-repair exactly: the same cell count, WNS and TNS. The whole ``make ci`` took about 29 minutes, of which the bench took 9 and the mutants 12.

Long paths after the first sign-off
-----------------------------------

The sign-off of base-r4 with its ECO (``make signoff``, routed and extracted, slow corner, func mode) still missed setup at four endpoints. This change to the frozen RTL was made for those misses. Two of them came from deep logic that can be worked out a cycle earlier, and two from registers with a wide fanout. The report's own lines show where the time went::

   frame_config[64] to u_map_out.word_last
       8  201.7013    1.2734    1.2367    4.7545 ^ place17440/X (sg13g2_buf_1)
       5  149.3980    1.9777    2.1312    6.8857 ^ _54008_/Y (sg13g2_xnor2_1)
                                         -0.4132   slack (VIOLATED)
   u_rowbuf.held_slots[4] to staged_rows[16]
       5  278.0563    1.4406    1.3029    3.8915 v u_rowbuf.held_slots[4]\\sg13g2_dfrbpq_1/Q (sg13g2_sdfrbpq_1)
       3  191.3924    0.8920    1.2749    5.1664 ^ _68907_/Y (sg13g2_inv_2)
       1  211.3063    3.7369    2.9443    9.0582 v u_rowbuf.staged_next[16]\\sg13g2_nand4_1/Y (sg13g2_nand4_1)
                                         -0.2280   slack (VIOLATED)

``word_last`` compared the label's row and column with the frame's last ones, worked out from ``frame_config`` in the same cycle. The frame's width bits fan out across the die, so the subtract started behind two buffers and an ``xnor2_1`` with a 2 ns slew. ``map_in_ready`` added the beats in flight to the load position, compared the result with the width and twice the width, added the row step and compared that with the height and the fetch limit, 25 gates and a hold buffer from ``u_prior.in_ready``. The staging register's one-hot select drove all 46 data bits of its slot from one flop. ``e2_forward`` is a select and a 13-bit subtract, 11 gates, but the centre entry of the window feeds every candidate, and its flop, an inverter and two buffers took 4.2 ns.

What changed:

* The prior-map unit registers, a cycle ahead, whether the load word is the last or one of the last two of its row, whether a row is one word, and whether each of the three rows from the load row down is in the frame and within the fetch limit. ``map_in_ready`` only picks among these flops by the beat in the port register and its own value. Assertions hold each flag to its definition while a frame loads.
* The frame's last word, row and column in the prior-map unit come from its own registers, and its E10 stage registers whether the block is the frame's last. ``word_last`` is that flag and the label's valid bit, and the map-out unit no longer reads the configuration.
* Each staging slot keeps its select once for every 12 data bits, so no select flop drives more than 12 mux inputs.
* ``e2_forward`` was left as it was (see below).

Nothing seen at the ports changed. The bench passed every run, and its figures stayed at 243 row cycles, a label latency of 13 and a bottom-row latency of 499. A side-by-side simulation of the frozen and the new RTL, driven by all eight bench runs with three seeds each and compared at every edge of both clocks, found no difference on any output. That harness was a one-off and is not kept. With the row step left out of ``rows_open`` in a scratch copy, the new assertions failed within the first 1.7 us of the edges, backpressure and workload runs, and the harness saw ``map_in_ready`` differ, while the bench itself failed only its edges run. Sign-off's lock, design, bench, coverage and mutant checks passed on the new RTL, with 99.9% of lines and 99.7% of branches covered, and 27 of 30 mutants caught overall and 20 of 20 in control logic (19 of 20 on the frozen RTL).

The placement figures come from runs with the same floorplan and flow scripts on both RTLs (place-rtlref on the frozen RTL, place-rtl on the new one), at the slow corner with placement parasitics and ideal clocks, after the placement repair. That floorplan already has the gaps between the row-buffer pairs, so neither run repeats base-r4's own placement. Gates count the cells between the two flops.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - base-r4 sign-off (ns)
     - place-rtlref slack (ns), gates
     - place-rtl slack (ns), gates
   * - ``u_map_out.word_last``
     - -0.41
     - 2.04, 13
     - 5.72, 3
   * - ``map_in_ready``
     - -0.13
     - 1.26, 26
     - 3.28, 6
   * - ``staged_rows``
     - -0.23
     - 2.47, 8
     - 3.51, 5
   * - ``u_evidence.e2_forward``
     - -0.04
     - 1.50, 15
     - 1.41, 18
   * - whole design, core clock
     - -0.41
     - 0.30
     - 0.22

Synthesis went from 47,939 to 48,427 cells (66 more flops, the rest gates and buffers) and placement from 48,571 to 48,821. The worst path into ``map_in_ready`` now starts at ``frame_begin``, whose net reaches the whole front end, and the worst into ``staged_rows`` still ends in a ``nand4_1`` that drives the wire from the row-buffer channels to the staging register (78 fF, 1.4 ns slew at placement). The RTL cannot shorten that wire, so it is left to buffering after the clock tree.

A trial run, place-rtl-centre, also gave each group of four candidates its own copy of the centre's vectors, so as to split the centre's fanout. It raised the placed slack of ``e2_forward`` from 1.41 to 1.66 ns but dropped that of the axis copies (``u_evidence.window_axis``) from 1.08 to 0.04 ns, with 150 endpoints within 0.5 ns of the target against 18. The copies take their inputs from the same window entries as the axis of the next centre, and placement could not keep both cones short. The copies were taken out, so ``e2_forward`` keeps its gates and is left to the clock-tree and ECO stages.

Not run on this RTL: the clock tree, routing, extraction, the ECO and the sign-off timing. The figures above are placement estimates, and the four endpoints must be judged again after the next routed run.
