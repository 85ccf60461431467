Clock tree leaves sized to their load
=====================================

The antenna diodes of commit 82596fc took the routed base outline to 43.25% in run 36e5e0d, against sign-off's goal of at most 43%
(record: Antenna diodes at the SRAM inputs). This record gives where that run's cell area went, the change of commit 1a569b4,
which builds the clock tree's leaves from a smaller buffer, run 1a569b4 of both outlines, the changes of commit 5f0c1dd that
followed it, and run 5f0c1dd.

Cause
-----

The diodes add 15,551 um2 (2,857 pin diodes of 5.44 um2), 0.41% of the base core, and no area was given back. The cell area of
run 36e5e0d's final base database, by master (``openroad``, every placed instance but fill and the SRAMs):

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Area (um2)
     - Share of the cell area
   * - ``sg13g2_sdfrbpq_1``
     - 5,645
     - 358,480
     - 43.0%
   * - ``sg13g2_buf_16``
     - 1,658
     - 75,207
     - 9.0%
   * - ``sg13g2_nand2_1``
     - 7,336
     - 53,242
     - 6.4%
   * - ``sg13g2_antennanp``
     - 3,100
     - 16,874
     - 2.0%
   * - All cells
     - 50,380
     - 833,539
     - 100%

Of the 1,658 ``sg13g2_buf_16``, 1,625 are clock cells: 912 leaves driving 6.9 clock pins on average (770 from the tree builder,
142 from the flow's far-sink step), 558 trunk buffers, 67 delay buffers, 87 dummy loads and one SRAM clock buffer. The tree
builder's log gives the reason:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.
   [INFO CTS-0097] Characterization used 1 buffer(s) types.

Left to choose, it takes the strongest buffer in the library for the root, the trunk and the sink clusters alike. A leaf drives at
most eight clock pins (the kit's fanout limit) within a cluster of 100 um, which needs nothing like a 16x drive.

Leaf buffer at the tree stage
-----------------------------

The flow's tree stage was run three times on run 36e5e0d's placed base database, with ``-sink_clustering_buffer`` naming the
leaves' buffer, at 7 threads (two runs side by side). The clock figures come from a session on each tree-stage database with the
functional SDC, propagated clocks and placement parasitics at the slow corner; the power is that session's ``report_power`` at the
slow corner with default activity, so it compares the three and is not the block's power.

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Cell area
     - Utilization
     - Register clock arrival, 5th to 95th percentile (max)
     - Worst slew at a register clock pin
     - Clock power
     - Hold buffers
   * - ``sg13g2_buf_16`` (run 36e5e0d's tree)
     - 812,555 um2
     - 42.7%
     - 2.436 to 2.678 ns (2.865)
     - 0.100 ns
     - 23.0 mW
     - 150
   * - ``sg13g2_buf_8``
     - 794,865 um2
     - 42.2%
     - 2.480 to 2.757 ns (2.914)
     - 0.089 ns
     - 19.3 mW
     - 147
   * - ``sg13g2_buf_4``
     - 789,001 um2
     - 42.1%
     - 2.636 to 3.000 ns (3.245)
     - 0.131 ns
     - 17.4 mW
     - 217

``sg13g2_buf_8`` gives back 17,690 um2 and keeps the arrivals' spread within 0.04 ns and the hold repair as it was.
``sg13g2_buf_4`` gives back 5,864 um2 more, for 0.2 ns more latency, half as much spread again and 70 more hold buffers.
Commit 1a569b4 sets ``CTS_ARGS`` in ``flow/occ/config.mk`` to the flow's own arguments with ``-sink_clustering_buffer
sg13g2_buf_8``; the root and trunk keep ``sg13g2_buf_16``. The same commit holds the routed base outline to at most 43% in
``scripts/check_floorplan.tcl`` and ``scripts/measure.tcl``, which had held it to 42.5 up to 43.5. Both fail on run 36e5e0d's
routed base database (43.25%), which both had passed.

Run 1a569b4
-----------

``make signoff`` on commit 1a569b4 from an empty build folder: the base placed, both outlines through the flow and the ECO side by
side (8 threads each), then the views and the strict antenna check of both side by side, and sign-off with ``--record`` on each.
The base outline's synthesis and placement equal run 36e5e0d's (the same cell area), and its tree-stage database equals the
``sg13g2_buf_8`` trial above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Utilization (``scripts/measure.tcl``)
     - 42.84% (run 36e5e0d: 43.25%)
     - 46.34% (46.86%)
   * - Placed cells
     - 50,482
     - 52,354
   * - Setup WNS, func, slow corner (sign-off)
     - +0.233 ns
     - +0.134 ns
   * - Hold, worst corner (sign-off)
     - +0.014 ns
     - +0.032 ns
   * - Power, typical (sign-off)
     - 126.9 mW (135.9)
     - 129.7 mW (138.8)
   * - Strict antenna check
     - PASS, no item at all
     - FAIL: two map-bank SRAM inputs over the limit from Metal2 up, at 237.4 and 220.4 against 200; the gates of
       three cells (nand2, mux2, buf_4) at 200.2 to 200.3 standing
   * - Sign-off
     - SIGNOFF FAIL: ``electrical`` (10 pins over the 1.0 ns transition limit, up to 1.325 ns), ``goals`` (the pending
       row for utilization was met and must go), ``rebuilt`` (the committed views are run 36e5e0d's)
     - SIGNOFF FAIL: ``electrical`` (13 pins over, up to 1.254 ns), ``rebuilt``

Sign-off's ``goals`` check passed ``utilisation_pct`` on the base outline (42.84 against at most 43) and then failed only on the
pending row, which nothing failed under any more; the row is gone from ``signoff/pending``.

The transition misses came from the ECO, on nets that the new tree's route laid out differently:

- Base: all ten pins are on ``net22952``, nine scan-enable pins and a diode spread over about 200 um. Round 3's ``repair_design``
  split a scan-enable net for its fanout and gave the new part an ``sg13g2_buf_1`` (``fanout22953``), sized on placement
  estimates; the round's own extraction after routing read 1.20 ns at its pins, and no round was left to repair it.
- Narrow: the worst pins hang on ``beat[18]``, whose flop is already ``sg13g2_sdfrbpq_2``, the largest of its family, so the ECO's
  driver step could not size it up, and ``repair_design``, which times on placement estimates, saw no miss. All three rounds
  left the same 13 pins over.

The two SRAM inputs of the narrow outline have their own diode in the netlist, as every SRAM input has; the check found them over
the limit from Metal2 up, so the metal at the pin joins its diode and driver only above Metal2. Which pins they are was not
traced in the GDS: the gates lie inside map banks 1 and 0, within a micron in x of the pins ``A_ADDR[3]`` and ``A_BIST_ADDR[3]`` of
bank 1 and ``B_ADDR[3]`` and ``B_BIST_ADDR[3]`` of bank 0.

Commit 5f0c1dd gives the ECO a fourth round, which like rounds 2 and 3 runs only when the round before left a miss on its own
extraction, and keeps the narrow outline's leaves at the tree builder's own ``sg13g2_buf_16`` by an override in
``flow/occ/outline_narrow.mk``, so that the narrow outline's flow repeats run 36e5e0d's, which passed every check, and stays
within its 48%.

Run 5f0c1dd
-----------

``make signoff``'s steps on commit 5f0c1dd, with the build folder of run 1a569b4: the base outline's stages up to the final one
were unchanged and stood; its ECO ran again from the final database, and the narrow outline ran again from its floorplan. Both
layouts ran side by side at 8 threads each, with CI of commit 86f6f80 beside them for 45 minutes; the views, the strict antenna check and sign-off
of each outline then ran as ``make signoff`` runs them, by its own targets (``signoff-views-*``, ``signoff-antenna-*``,
``signoff-base`` and the steps of ``signoff-narrow``), since the base outline's went ahead while the narrow outline was still in
its ECO.

Base outline: ECO rounds 1 to 3 repeated run 1a569b4's. Round 4 found the ten pins over the limit on its extraction; its driver
step sized round 3's ``fanout22953`` up to ``sg13g2_buf_2``, which put no pin over on that extraction, and its ``repair_design``
then split the same net again for its fanout and gave the new part an ``sg13g2_buf_1`` (``fanout22963``, nine scan-enable pins and
a diode). After routing, the same ten pins read up to 1.481 ns at sign-off. ``repair_design`` counts the antenna diodes into a
net's fanout, which sign-off does not, so the net of nine pins and a diode is over its fanout of 8 for the ECO alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Narrow
   * - Utilization (``scripts/measure.tcl``; sign-off's ``utilisation_pct``)
     - 42.84%, within at most 43
     - 46.85% (sign-off 46.855), within at most 48
   * - Placed cells
     - 50,489
     - 52,451
   * - Antenna diodes
     - 3,094
     - 3,209
   * - Setup WNS, func, slow corner (sign-off)
     - +0.228 ns
     - +0.102 ns
   * - Hold, worst corner (sign-off)
     - +0.014 ns (fast)
     - +0.032 ns (fast)
   * - Port-register skew, core clock, slow corner (sign-off)
     - 0.329 ns
     - 0.272 ns
   * - Power, typical (sign-off)
     - 126.9 mW
     - 138.8 mW
   * - Static IR drop, worst rail (sign-off)
     - 2.17 mV (VDD)
     - 2.38 mV (VDD)
   * - Strict antenna check
     - PASS, nothing reported
     - PASS; one ``sg13g2_buf_2`` gate at 200.3 on Metal4 and up, standing
   * - Views check, hand-off SDC check
     - PASS, PASS (view minus flat -0.016 to -0.014 ns at every corner)
     - PASS, PASS (view minus flat -0.016 to -0.014 ns at every corner)
   * - Sign-off
     - SIGNOFF FAIL: ``electrical`` (10 pins over the transition limit, up to 1.481 ns); ``goals`` only on the pending row,
       which the checkout still held and which is gone since; ``rebuilt`` on run 36e5e0d's committed views, and 14 of 14 with
       this run's views in ``handoff/base/`` (``signoff run --only rebuilt``)
     - SIGNOFF PASS (32 passed)

The base outline meets sign-off's utilization goal with every SRAM input's diode kept and the strict antenna check passed, but it
is not signed off, since the ECO leaves ten pins over the transition limit. The narrow outline's final database is byte for byte run 36e5e0d's (``cmp``), its fourth ECO round found nothing to repair, and its views equal ``handoff/narrow/`` but for the manifest's GDS and SPEF hashes, whose files carry their write time.

What is left
------------

- The base outline's transition miss: the ECO's ``repair_design`` should size the buffers that it adds on the extraction, or leave
  antenna diodes out of the fanout it repairs. Not done.
- The narrow outline's leaves stay ``sg13g2_buf_16``; with ``sg13g2_buf_8`` it would gain about 17,000 um2 and 9 mW, but its route
  then left two SRAM inputs over the strict antenna limit and 13 pins over the transition limit.
- The flow's far-sink step gives its 142 new leaves their parent's ``sg13g2_buf_16`` on both outlines.
