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
