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
     - first_placement.rst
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
     - first_placement.rst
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
     - rtl_timing.rst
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
     - rtl_timing.rst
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
     - rtl_timing.rst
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
     - first_route.rst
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
     - rtl_timing.rst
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
     - rtl_timing.rst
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
     - base_outline.rst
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
     - base_outline.rst
   * - base-r4
     - as d45 at eight threads, Metal3 derated 0.3; routed, filled, extracted, GDS
     - -1.17 (flow's extraction); sign-off -0.62
     - -39.76
     - -0.04 fast (flow); sign-off +0.41
     - 0
     - 0 (router); sign-off routing passed
     - 52,045
     - 0.859
     - 42.6%
     - base_outline.rst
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
     - first_signoff.rst
