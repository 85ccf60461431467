Runs
====

One row for each run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) with placement parasitics unless the stage says otherwise. Area is standard-cell area without fill. The records beside this table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Utilization
     - Record
   * - place-1
     - placement, no timing repair
     - -10.69
     - -9,730
     - not run
     - not run
     - not run
     - 46,550
     - 0.684
     - 44.2%
     - First placement of the full design
   * - place-2
     - placement with setup repair
     - -4.22
     - -3,233
     - not run
     - 0 (trial global route)
     - not run
     - 46,614
     - 0.684
     - 44.2%
     - First placement of the full design
   * - place-rt_front
     - placement with setup repair, control paths pipelined
     - -0.93
     - -206
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - Long paths fixed in the RTL
   * - place-ab_main
     - placement, control and first evidence round
     - -1.46
     - -727
     - -0.28 (slow)
     - not run
     - not run
     - 48,227
     - 0.732
     - 45.6%
     - Long paths fixed in the RTL
   * - place-ab3
     - placement, second evidence round and first-column flag
     - -0.54
     - -37
     - -0.26 (slow)
     - not run
     - not run
     - 48,387
     - 0.747
     - 46.0%
     - Long paths fixed in the RTL
   * - route-1
     - GDS, on an intermediate RTL
     - -6.69 extracted (-0.93 at the tree)
     - -428
     - -0.14 slow, -0.04 fast
     - 0 (50 rounds)
     - 0 (router)
     - 50,218
     - 0.817
     - 48.1%
     - First pass to GDS
   * - place-ab3-repair
     - placement, final RTL, setup repair on every violating endpoint
     - -0.05 (SRAM data input -0.10)
     - -0.09
     - -0.26 (slow, before the tree)
     - not run
     - not run
     - 48,417
     - 0.748
     - 46.1%
     - Long paths fixed in the RTL
   * - ci-ca4f2b9
     - placement in make ci on a clean checkout of commit ca4f2b9
     - -0.05
     - -0.09
     - -0.26 (slow, before the tree)
     - not run
     - not run
     - 48,417
     - 0.748
     - 46.1%
     - Long paths fixed in the RTL
   * - base-r2
     - clock tree on the base outline, density 0.60, placement not timing-driven; global route did not converge
     - -1.25 (tree)
     - -21.15
     - 0 (tree)
     - stopped with about 830 overflowed gcells
     - not run
     - 51,985
     - 0.865
     - 42.8%
     - Base outline and global routing
   * - d45
     - timing-driven placement at density 0.45, four threads, to detailed routing
     - 0.00 (tree)
     - 0.00
     - 0 (tree)
     - 0
     - 0 (router)
     - 51,574 (tree)
     - 0.856 (tree)
     - 42.5% (tree)
     - Base outline and global routing
   * - base-r4
     - as d45 at eight threads, Metal3 derated 0.3; routed, filled, extracted, GDS
     - -1.17 (flow's extraction); sign-off -1.68
     - -39.76
     - -0.04 fast (flow); sign-off +0.41
     - 0
     - 0 (router); sign-off routing passed
     - 52,045
     - 0.859
     - 42.6%
     - Base outline and global routing
   * - base-r4 with ECO
     - make eco and make signoff on base-r4
     - -0.41 (sign-off)
     - -0.81
     - +0.026 fast (sign-off)
     - 0
     - 0 (router); DRC 3,417 markers at the row-buffer abutments
     - 52,162
     - 0.861
     - 42.67%
     - First sign-off runs on the base outline
   * - base-r5
     - RTL long paths registered ahead, new floorplan (5 um pair gap, east pair inside the narrow core), fitted layer RC, block
       transition and fanout limits, SRAM pin drivers, shared ties, setup repair at global route, clock tree corrections with
       buffers 100 um apart
     - +0.26 (global route, fitted RC)
     - 0
     - -0.011 (global route)
     - 0
     - not run (stopped in detailed routing)
     - 47,714 (tree)
     - 0.853 (tree)
     - 42.5% (tree)
     - Closure of the base outline
   * - base-r6
     - as base-r5 with clock buffers 300 um apart in 100 um clusters; routed, filled, extracted, GDS
     - +0.37 (ECO's scaled extraction, before repair)
     - 0
     - -0.016 fast (ECO's extraction); -0.13 fast with sign-off's port budgets
     - 0
     - 0 (router)
     - 47,038
     - 0.821
     - 41.65%
     - Closure of the base outline
   * - base-r6 with ECO, round 1
     - make eco and make signoff on base-r6
     - +0.345 (sign-off)
     - 0
     - -0.136 fast (sign-off), 12 endpoints at vec_in
     - 0
     - 0 (router); DRC clean
     - 47,143
     - 0.823
     - 41.69%
     - Closure of the base outline
   * - base-r6 with ECO, round 2
     - the ECO again with the port budgets counted from the routed tree
     - +0.337 (sign-off)
     - 0
     - +0.0175 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,178
     - 0.823
     - 41.71%
     - Closure of the base outline
   * - narrow-r1
     - base-r6's netlist on the narrow outline, base's chains, own placement
     - not judged
     -
     -
     - 747 edges at round 45, not converging
     - not run
     - 45,456 (placed)
     - 0.749 (placed)
     - 42.4% (placed)
     - Narrow outline
   * - narrow-r2
     - as narrow-r1 with the base's places copied, placer's own buffers left where they were
     - -15.7 (placement repair)
     -
     -
     - not run
     - not run
     -
     -
     -
     - Narrow outline
   * - narrow-r3
     - as narrow-r2 with the placer's buffers at the centre of their connections
     - +0.157 (global route, fitted RC, after repair)
     - 0
     - -0.05 fast at 7 endpoints (flow's final report, before any ECO)
     - 0 (23 extra rounds)
     - 0 (router)
     - 48,395
     - 0.839
     - 44.82%
     - Narrow outline
   * - base-r6 with ECO, round 3
     - the ECO with its clock step, at commit dddb4b6
     - +0.313 (sign-off)
     - 0
     - +0.0175 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,190 (sign-off)
     - 0.823
     - 41.71%
     - Closure of the base outline
   * - narrow-r3 with ECO
     - narrow-r3 with the same ECO, at commit dddb4b6
     - +0.140 (sign-off)
     - 0
     - -0.0021 fast at 1 endpoint (sign-off); 20 SRAM input pins over their slew limit
     - 0
     - 0 (router); DRC clean
     - 48,530 (sign-off)
     - 0.841
     - 44.88%
     - Narrow outline
   * - narrow-r3 with ECO, two rounds
     - the ECO with drivers at macro pins and a second round, on the same database (by hand, as ``make eco`` runs it)
     - +0.136 (ECO's extraction)
     - 0
     - +0.002 fast (ECO's extraction)
     - 0
     - 0 (router); DRC clean
     - 48,553
     - 0.841
     - 44.88%
     - Narrow outline
   * - a60908c, base
     - ``make signoff`` from a clean checkout of commit a60908c
     - +0.313 (sign-off)
     - 0
     - +0.0175 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,190
     - 0.824
     - 41.71%
     - Closure of the base outline
   * - a60908c, narrow
     - the same run, narrow outline
     - +0.043 (sign-off)
     - 0
     - +0.0022 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 48,553
     - 0.841
     - 44.88%
     - Narrow outline
   * - a115011, narrow
     - ECO redone at commit a115011 on run a60908c's routed database, with the port step; stopped in its first round
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - Narrow outline
   * - 117f177, base
     - ECO, sign-off and views redone at commit 117f177 (views at 152c297) on run a60908c's earlier stages; final database
       identical to run a60908c's
     - +0.313 (sign-off)
     - 0
     - +0.0175 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,190
     - 0.824
     - 41.71%
     - Narrow outline
   * - 117f177, narrow
     - the same run, narrow outline, with the port step
     - +0.189 (sign-off)
     - 0
     - +0.0022 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 48,550
     - 0.841
     - 44.88%
     - Narrow outline
   * - 451fb4b, release
     - ``make signoff RELEASE=1`` from a clean checkout of commit 451fb4b and an empty build, both outlines; final databases
       byte for byte run 117f177's; SIGNOFF PASS on both with ``--release``
     - +0.313 base, +0.189 narrow (sign-off)
     - 0
     - +0.0175 base, +0.0022 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,190 base, 48,550 narrow
     - 0.824 base, 0.841 narrow
     - 41.71% base, 44.88% narrow
     - Narrow outline
   * - befec09, base
     - ``make signoff`` at commit befec09 (core of 359 rows) on run 117f177's synthesis; ECO done, views and sign-off not run
     - +0.222 (ECO's parasitics)
     - 0
     - +0.032 fast (ECO's parasitics)
     - 0 (15 extra rounds)
     - 0 (router)
     - 47,113
     - 0.821
     - 42.92%
     - Base outline at 43%
   * - befec09, narrow
     - the same run, narrow outline; global route stopped after 234 extra rounds, still overflowing at the lowest row-buffer
       channel's ends
     - not reached
     - not reached
     - not reached
     - 71 edges at round 40, not converging
     - not run
     - 43.5% placed
     -
     -
     - Base outline at 43%
   * - 1069976, base
     - soft blockages over the row-buffer channels; placed in a separate build, then ``make eco`` at commit 1069976
     - +0.256 (ECO's parasitics)
     - 0
     - +0.025 fast (ECO's parasitics)
     - 0 (6 extra rounds)
     - 0 (router)
     -
     -
     -
     - Base outline at 43%
   * - 1069976, narrow
     - the same change, narrow outline; views check failed on ``frame_start`` (0.089 ns at the slow corner)
     - +0.005 (ECO's parasitics); -0.357 before the ECO
     - 0
     - +0.009 fast (ECO's parasitics)
     - 0 (10 extra rounds)
     - 0 (router)
     -
     -
     -
     - Base outline at 43%
   * - f16c470, base
     - the ECO at commit f16c470 (input buffers at their pins) on run 1069976's routed database, views, sign-off
     - +0.115 (sign-off)
     - 0
     - +0.025 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,080
     - 0.818
     - 42.85%
     - Base outline at 43%
   * - f16c470, narrow
     - the same run, narrow outline
     - +0.001 (sign-off)
     - 0
     - +0.009 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 48,537
     - 0.838
     - 46.18%
     - Base outline at 43%
   * - 875d7c5, release
     - ``make signoff RELEASE=1`` from a clean checkout of commit 875d7c5 and an empty build, both outlines; final databases
       byte for byte run f16c470's; SIGNOFF PASS on both with ``--release``
     - +0.115 base, +0.001 narrow (sign-off)
     - 0
     - +0.025 base, +0.009 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,080 base, 48,537 narrow
     - 0.818 base, 0.838 narrow
     - 42.85% base, 46.18% narrow
     - Base outline at 43%
   * - aeab685, base
     - ``make place``, both layouts, their views and sign-off with the flow of commit aeab685, from an empty build: port
       buffers at their pins, the block's transition and fanout limits in the SDC, ECO rounds on sign-off's extraction
     - +0.336 (sign-off)
     - 0
     - +0.023 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,730
     - 0.819
     - 42.86%
     - Release 1.2: ports at their pins, limits and margins
   * - aeab685, narrow
     - the same run, narrow outline; the views check and the four-state simulation failed, both on faults of those checks
     - +0.189 (sign-off)
     - 0
     - +0.031 fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 49,377
     - 0.842
     - 46.28%
     - Release 1.2: ports at their pins, limits and margins
   * - 1e9a9dd, both
     - ``make signoff`` at commit 1e9a9dd from an empty build on a new machine; base final database byte for byte run
       aeab685's, sign-off figures unchanged on both outlines; SIGNOFF PASS on both at commit 72c4fcb with the checks' faults
       fixed
     - +0.336 base, +0.189 narrow (sign-off)
     - 0
     - +0.023 base, +0.031 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,730 base, 49,377 narrow
     - 0.819 base, 0.842 narrow
     - 42.86% base, 46.28% narrow
     - Release 1.2: ports at their pins, limits and margins
   * - 43d9749, release
     - ``make signoff RELEASE=1`` from a clean checkout of commit 43d9749 and an empty build, both outlines; final databases byte
       for byte run 1e9a9dd's; SIGNOFF FAIL on both, only ``rebuilt`` (order of ``fab_rst_n``'s timing groups in the views)
     - +0.336 base, +0.189 narrow (sign-off)
     - 0
     - +0.023 base, +0.031 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,730 base, 49,377 narrow
     - 0.819 base, 0.842 narrow
     - 42.86% base, 46.28% narrow
     - Release 1.2: ports at their pins, limits and margins
   * - 34cc549, release 1.2
     - ``make signoff RELEASE=1`` from a clean checkout of commit 34cc549 and an empty build, both outlines; final databases byte
       for byte run 1e9a9dd's; SIGNOFF PASS on both with ``--release``
     - +0.336 base, +0.189 narrow (sign-off)
     - 0
     - +0.023 base, +0.031 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,730 base, 49,377 narrow
     - 0.819 base, 0.842 narrow
     - 42.86% base, 46.28% narrow
     - Release 1.2: ports at their pins, limits and margins
   * - cf9bb23, both
     - ``make signoff`` on commit cf9bb23 (status crossing) from synthesis, base built again after a stray flow process; SIGNOFF
       FAIL on both only on ``rebuilt`` before the new views were committed, then ``rebuilt`` 14 of 14 on each
     - +0.266 base, +0.052 narrow (sign-off)
     - 0
     - +0.002 base, +0.030 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,510 base, 49,567 narrow
     - 0.818 base, 0.847 narrow
     - 42.84% base, 46.41% narrow
     - Status crossing
   * - c569f70, release 1.3
     - ``make signoff RELEASE=1`` from a clean checkout of commit c569f70 and an empty build, both outlines; final databases byte
       for byte run cf9bb23's; SIGNOFF PASS on both with ``--release``
     - +0.266 base, +0.052 narrow (sign-off)
     - 0
     - +0.002 base, +0.030 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 47,510 base, 49,567 narrow
     - 0.818 base, 0.847 narrow
     - 42.84% base, 46.41% narrow
     - Status crossing
   * - 36e5e0d, both
     - ``make signoff``'s steps on the flow of commit 82596fc (a diode beside every SRAM and block input) with the strict antenna
       check of commit 36e5e0d, from an empty build folder; strict antenna check PASS on both; SIGNOFF PASS on the narrow outline,
       SIGNOFF FAIL on the base only on utilization (43.254 against at most 43), then SIGNOFF OPEN with it pending
     - +0.280 base, +0.102 narrow (sign-off)
     - 0
     - +0.007 base, +0.032 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 50,380 base, 52,451 narrow
     - 0.834 base, 0.863 narrow
     - 43.25% base, 46.86% narrow
     - Antenna diodes at the SRAM inputs
   * - 1a569b4, both
     - ``make signoff`` on commit 1a569b4 (clock leaves of ``sg13g2_buf_8``), from an empty build folder; strict antenna check
       PASS on the base, FAIL on the narrow outline (two SRAM inputs at 237.4 and 220.4); SIGNOFF FAIL on both on
       ``electrical`` (10 and 13 pins over the transition limit) and ``rebuilt``, and on the base on the met pending row
     - +0.233 base, +0.134 narrow (sign-off)
     - 0
     - +0.014 base, +0.032 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 50,482 base, 52,354 narrow
     - 0.818 base, 0.844 narrow
     - 42.84% base, 46.34% narrow
     - Clock tree leaves sized to their load
   * - 5f0c1dd, both
     - ``make signoff``'s steps on commit 5f0c1dd (a fourth ECO round; the narrow outline's leaves back to ``sg13g2_buf_16``);
       strict antenna check PASS on both; base SIGNOFF FAIL on ``electrical`` (10 pins, up to 1.481 ns), its utilization goal
       met; narrow SIGNOFF PASS (32 passed), its final database equal to run 36e5e0d's
     - +0.228 base, +0.102 narrow (sign-off)
     - 0
     - +0.014 base, +0.032 narrow, fast (sign-off)
     - 0
     - 0 (router); DRC clean
     - 50,489 base, 52,451 narrow
     - 0.818 base, 0.863 narrow
     - 42.84% base, 46.86% narrow
     - Clock tree leaves sized to their load
