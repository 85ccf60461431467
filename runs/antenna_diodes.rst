Antenna diodes at the SRAM inputs
=================================

Release 1.3 passed sign-off's antenna check on both outlines, yet its GDS broke the technology LEF's cumulative antenna limit at
SRAM inputs once the metal and gates inside the macros are counted and a diode or driver protects a gate only from the metal that
joins it. This record gives the cause, the fix in commit 82596fc, the check that now runs on every final GDS, and run 36e5e0d of
both outlines.

Cause
-----

The customer's antenna check of release 1.3's final GDS (not run here) reported, as the ratio of metal area summed over the layers
to gate area:

.. list-table::
   :header-rows: 1

   * - Outline
     - Pin
     - Ratio, against 200
   * - base
     - ``u_prior.g_bank[0].u_bank.u_macro/B_BIST_ADDR[2]``
     - 225 on Metal4
   * - narrow
     - ``u_prior.g_bank[3].u_bank.u_macro/B_BIST_ADDR[2]``
     - 273 on Metal3
   * - narrow
     - ``u_prior.g_bank[2].u_bank.u_macro/B_BIST_ADDR[2]``
     - 269 on Metal3
   * - narrow
     - ``u_prior.g_bank[3].u_bank.u_macro/A_BIST_ADDR[0]``
     - 227 on Metal4

An SRAM input's gate area is 0.2 um2 (``ANTENNAGATEAREA 0.20085`` in the map bank's LEF), so the limit of 200 allows 40 um2 of
metal, and the macro's own wire behind the pin already takes up to 41% of it (``ANTENNAMAXAREACAR`` up to 82.4). All four pins are
BIST inputs tied to 0 by shared tie cells, whose nets run along the macro's edge. Where the route joins the tie only through a
higher metal than the wire at the pin, that wire has no diode while its layer is etched. ``check_antennas`` and
``repair_antennas`` see neither the wire inside the macro nor this order, and the kit's antenna deck counts a diode once any layer
joins it, so sign-off's antenna check passed both outlines.

Fix
---

``flow/lib/pin_diodes.tcl`` gives every SRAM input, every input pin of the block and every cell input on an input port's net an
``sg13g2_antennanp`` of its own, on the free site nearest the pin. It runs at global route after the timing repairs, before the
flow's antenna repair, and again in each ECO round, where a pin that a new buffer moved to a net of its own gets a new diode and
every other pin keeps its own. The block's input pins get a diode so that the chip's wire to a pin finds one inside the block
whatever the block's own route; the abstract LEF now gives every input a diffusion area.

``scripts/antenna_strict.sh`` runs the kit's KLayout antenna deck, rewritten at run time with three edits so that each layer's
ratio counts only the diodes that the layers up to it join, on the final GDS of each outline in ``make signoff``. A cumulative
metal ratio up to 220 stands and is listed, as the customer allows for this way of counting; every other reported gate fails it.
``tests/antenna_cases.sh`` (in ``make ci``) runs it on four small layouts written by ``tests/cases/antenna/make_cases.py``: a gate
of 0.2 um2 under a Metal2 plate of 100 um2 fails with no diode (ratio 501.8) and with a diode that joins only through Metal3, and
passes with the diode joined by the plate itself; a plate of 40 um2 (ratio 201.8) passes with the gate listed as standing. A report
cut short fails. The first run on the base outline's final GDS also failed, because KLayout took the relative report path from
the layout's folder and could not write the report; commit 36e5e0d passes absolute paths and fails on an error line in KLayout's log.

The check was not run on release 1.3's GDS here, so it has not been seen to find the four pins above.

Run 36e5e0d
-----------

Commit 82596fc's flow, with the check's path fix of commit 36e5e0d, from an empty build folder: the base placed, both outlines
routed and taken through the ECO side by side (8 threads each), then the views, the strict antenna check and sign-off with
``--record`` on each.

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Narrow
   * - Pin diodes at global route
     - 2,826, the farthest 29.6 um from its pin
     - 2,826, the farthest 35.0 um from its pin
   * - Pin diodes added by ECO rounds 1, 2, 3
     - 30, 1, 0
     - 81, 7, 0
   * - All antenna diodes (``scripts/measure.tcl``)
     - 3,100
     - 3,209
   * - Strict antenna check, final GDS
     - PASS: no SRAM pin reported; one gate at 200.6 on Metal4 and up, standing (``sram_input_driver_200``, an
       ``sg13g2_buf_2``); 1,238 s at 2 threads
     - PASS: no SRAM pin reported; one gate at 200.3 on Metal4 and up, standing (``scan_en_tree_0_397``, an
       ``sg13g2_buf_2``); 1,280 s at 2 threads
   * - Sign-off
     - SIGNOFF FAIL only on ``goals``: ``utilisation_pct`` 43.254 against at most 43; then SIGNOFF OPEN with that item pending
     - SIGNOFF PASS (32 passed)

The base outline's pre-ECO GDS (the final stage's) gave the same single standing gate at 200.6 in the same check.

On both outlines the project's floorplan, measure, scan shift and four-state checks passed, and the pin comparison on the narrow
outline; the views check passed (view minus flat -0.016 to -0.014 ns at every corner) and so did the hand-off SDC check. With the
new views in ``handoff/``, sign-off's ``rebuilt`` passed 14 of 14 on each outline and ``record`` wrote the figures into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run cf9bb23 (release 1.3), base / narrow
     - Run 36e5e0d, base / narrow
   * - Setup WNS, func, slow corner
     - +0.266 / +0.052 ns
     - +0.280 / +0.102 ns
   * - Hold, worst corner (fast)
     - +0.002 / +0.030 ns
     - +0.007 / +0.032 ns
   * - Port-register skew, core clock, slow corner
     - 0.338 / 0.279 ns
     - 0.313 / 0.272 ns
   * - SRAM clock offset, slow corner (``scripts/measure.tcl``)
     - +0.149 / +0.321 ns
     - +0.155 / +0.315 ns
   * - Placed cells
     - 47,510 / 49,567
     - 50,380 / 52,451
   * - Utilization
     - 42.84% / 46.41%
     - 43.25% / 46.86%
   * - Power, typical
     - 135.8 / 138.7 mW
     - 135.9 / 138.8 mW
   * - Static IR drop, worst rail
     - 1.94 / 2.36 mV
     - 1.95 / 2.38 mV

The base outline's utilization is now over sign-off's goal of at most 43%, though within the specification's reading of the
requirements' 43% as 42.5 up to 43.5 (*Occlusion classifier*, Outline). The diodes add 15,551 um2
(2,857 pin diodes of 5.44 um2), 0.41% of the core. No cell area was found to give back on the routed layout: OpenROAD's
``repair_timing -recover_power`` crashed (signal 11) on the base outline's ECO database, and the flow was not run again with fewer
diodes, since a diode beside every SRAM input is the fix. The item stands open in ``signoff/pending``.
