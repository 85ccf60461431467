Status crossing
===============

Release 1.2 passed every check, yet ``STATUS``, ``IRQ_STATUS`` and the interrupt enables could cross between the clocks as values
that never existed. This record gives the cause, the fix in commit cf9bb23, the test that shows both, and the layout run of that
commit on both outlines.

Cause
-----

``occ_cfg_sync`` passed BUSY, START_PENDING, the two pending bits and the core reset to the fabric through one five-bit
``occ_sync``, which is a separate two-flop chain for each bit, and the register file read the synchronized bits side by side. Several
of them change at one core edge. When a remembered frame starts, BUSY rises and START_PENDING falls at the same edge (0x2 to 0x1).
A fabric edge that samples within the skew between the two wires, which the functional SDC allows up to 7.27 ns, or within a flop's
aperture, takes one bit old and the other new and reads 0x0 ("idle, nothing pending") while a frame is starting. Core reset entry
(0x1 to 0x4) and DONE and OVERRUN set or cleared together fail the same way. The enables went the other way through a two-bit
``occ_sync``, so a write from 1 to 2 with both bits pending could leave the core with no enable for one cycle and drop ``irq``.

Zero-delay simulation samples every bit at one instant, so the bench could not show it, and sign-off's crossings check accepts a
synchronizer on each bit.

Fix
---

The status and pending bits now go into the counter snapshot, which the counter handshake already carried whole, and the fabric
takes them with the counters at one edge. CORE_RESET still crosses alone, because the snapshot stops while the core is in reset.
While it reads 1, BUSY, START_PENDING and the pending bits read 0, which is what the core holds in reset, so no read mixes it with a
snapshot taken before the reset. The enables are loaded into the configuration shadow and taken by the core with the set. The core
clears its copy while it sees a fabric reset and gates the enables at once, so ``irq`` still falls within 4 core cycles of the
reset. Each clear bit keeps its own toggle, since each acts on its own pending bit.

A read now shows a value up to 17 fabric cycles older than the edge that ends its address phase, against 12 stated before. The bound
adds the handshake's four crossings, each at its constrained delay and worst phase, and the capture of the next snapshot, less one
fabric cycle: 37.27 + 31.81 + 37.27 + 31.81 + 37.27 - 10 = 165.4 ns. An ``IRQ_ENABLE`` write now reaches the core within the
configuration's bound (12 fabric plus 12 core cycles) instead of 4 fabric plus 8 core cycles.

Test
----

``scripts/crossing_sim.sh`` builds the bench in Verilator with ``tb/occ_sync_model.sv`` in place of ``occ_sync``. The model's first
stage takes a bit that changed within 2 ns before the edge as its old or its new value at random, each bit on its own.
``tb/occ_crossing_monitor.sv`` checks every ``STATUS`` and ``IRQ_STATUS`` read against the values that the core held within the
stated age, and every fall of ``irq`` against the enables written. ``test=crossing`` polls both registers back to back through 96
rounds of remembered starts, starts at the last word, overruns, clears of 3, enable writes between 1 and 2, and core and fabric
resets, with eight seeds, each with its own clock phase.

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds failing
     - STATUS failures a seed
     - IRQ_STATUS failures a seed
     - irq falls failing a seed
   * - release 1.2 (commit 34cc549)
     - 8 of 8
     - 2 to 5
     - 1 to 3
     - 4 to 11
   * - commit cf9bb23
     - 0 of 8
     - 0
     - 0
     - 0

Some lines from seed 1 on release 1.2's RTL::

  CROSSING ERROR at 21962.67 ns: STATUS read with address phase at 21948.71 ns returns 0x0, core held 0x3 from 21450.13 ns 0x2 from 21929.96 ns 0x1 from 21937.22 ns
  CROSSING ERROR at 10643.28 ns: IRQ_STATUS read with address phase at 10628.71 ns returns 0x2, core held 0x0 from 10065.32 ns 0x3 from 10617.83 ns
  CROSSING ERROR at 51696.97 ns: irq falls at the core edge at 51693.33 ns with pending bits 0x3, IRQ_ENABLE held 0x1 from 51428.00 ns 0x2 from 51678.00 ns

With the window at 0 the model behaves as the real synchronizer, and the same build passes on all eight seeds on release 1.2's RTL,
so every failure comes from bits that resolve apart. On the new RTL the oldest value read in simulation was 13 fabric cycles old (the
check fails at an age of 12 and passes at 13).

The bench's other runs now wait the stated age before they expect a new value, where they waited 6 to 12 fabric cycles, and the
enable checks wait the configuration's bound. Sign-off's bench (13 of 13, now with ``test=crossing``), coverage and mutants (27 of
30, and 20 of 20 in control logic) pass on commit cf9bb23.

Not covered
-----------

* The model resolves only the first stage, within a 2 ns window. Bits that land whole cycles apart under the full 7.27 and 10 ns
  bounds are not modelled.
* Each draw catches a changing bit about one time in twenty. DONE and OVERRUN set at one edge failed in only 2 of the 8 seeds on
  release 1.2's RTL.
* The monitor does not check the three counters, nor late or extra rises of ``irq``. It accepts 0 for 17 fabric cycles after a
  fabric reset, where a wrong 0 would pass.
* ``test=crossing`` holds ``map_out_ready`` low across the edge at which the core enters reset. A word that moved at that edge would
  meet a ``frame_done`` that the reset has cleared, which the bench's ``frame_done`` check does not accept.

Layout run cf9bb23
------------------

``make signoff`` on commit cf9bb23 built both outlines from synthesis, with the ECO rounds, views and sign-off. The first attempt
built the base outline's placement from a netlist of an earlier edit of ``occ_cfg_sync``: a flow process of a stopped run went on
writing into the same build folder. Sign-off caught it on that database (``equiv``: ``irq``'s next state differed from the
synthesized netlist; the narrow outline's ``frozen`` logic check: 5,831 changes against the base), so the base was built again from
an empty folder. Its global placement came out byte for byte as before (SHA-256 ed4f4261...), so the narrow outline, which copies
it, was not built again.

Sign-off then passed every check on both outlines but ``rebuilt`` (30 passed on ``occ``, 31 on ``occ_narrow``), since ``handoff/``
still held release 1.2's views. With the views of this run in ``handoff/``, ``signoff run ... --only rebuilt`` passed 14 of 14 on
each outline. Floorplan, measure, scan shift, four-state, pin comparison, views check and hand-off SDC check all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run aeab685), base / narrow
     - Run cf9bb23, base / narrow
   * - Setup WNS, func, slow corner
     - +0.336 / +0.189 ns
     - +0.266 / +0.052 ns
   * - Hold, worst corner (fast)
     - +0.023 / +0.031 ns
     - +0.002 / +0.030 ns
   * - Port-register skew, slow corner
     - 0.391 / 0.267 ns
     - 0.338 / 0.279 ns
   * - SRAM clock offset, slow corner
     - +0.486 / +0.332 ns
     - +0.149 / +0.321 ns
   * - Placed cells
     - 47,730 / 49,377
     - 47,510 / 49,567
   * - Utilization
     - 42.86% / 46.28%
     - 42.84% / 46.41%
   * - Power, typical
     - 135.7 / 138.3 mW
     - 135.8 / 138.7 mW
   * - Static IR drop, worst rail
     - 2.06 / 1.45 mV
     - 1.94 / 2.36 mV

Release run of c569f70
----------------------

The commits after cf9bb23 up to c569f70 change only the hand-off views, ``runs/``, the layout picture and the documentation, which no
stage of the flow reads; sign-off's ``rebuilt`` and ``record`` compare with the first two. ``make signoff RELEASE=1`` ran from a
clean checkout of c569f70 and an empty build, at eight threads, from 16:23 to 18:16 on this machine (1 h 53 min; CI ran beside it
for 23 minutes). Both final databases have the SHA-256 that the views' manifests give (run cf9bb23's). The project's checks passed
on both outlines, and so did the views check (every port at every corner between -0.016 and -0.014 ns, view minus flat) and the
hand-off SDC check. The small views equal ``handoff/`` file for file; the manifests differ only in the GDS and SPEF hashes, at equal
sizes, since those files carry their write time. Sign-off with ``--release``: SIGNOFF PASS for ``occ`` (31 passed) and
``occ_narrow`` (32 passed), ``record`` 18 of 18 and ``rebuilt`` 14 of 14 on each. This is release 1.3.
