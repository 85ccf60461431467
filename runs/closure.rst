Closure of the base outline
===========================

The first sign-off (run base-r4, record: first sign-off runs on the base outline) failed on setup, slew and capacitance at the row
buffers, clock-pin slew, two scan port buffers, two structure items and 3,417 DRC markers. Each class was taken back to its cause,
and every fix that could be justified went into one full run, base-r6. The RTL changed after freeze for the long paths, with the
base-r4 report as the reason (record: RTL timing, section on long paths after the first sign-off).

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Miss in base-r4
     - Cause
     - Fix
   * - DRC, 3,417 markers (M2.b, M4.b, NW.b1)
     - back-to-back row-buffer SRAMs 0.08 um apart, so their edge shapes broke the spacing rules across the gap
     - pairs 5.04 um apart (5.12 um on the 0.42 um grid), no rows in the gap; ``scripts/check_floorplan.tcl`` holds at least 1.8 um
   * - setup -0.41 ns after the ECO, -1.68 ns before it
     - global route used the platform's layer RC, which reads half of Metal5's capacitance and a tenth of the via resistance that
       sign-off extracts, so it saw -1.24 ns as clean and nothing repaired setup before detailed routing; four paths were RTL-deep
     - layer RC fitted to sign-off's extraction (record: global-route parasitics), setup repaired at global route with a 0.25 ns
       margin, and ``map_in_ready``, ``word_last`` and ``staged_rows`` registered ahead in the RTL
   * - slew at 63 pins and capacitance at 10 (slow corner)
     - repair held the Liberty's 2.5 ns transition, far above what the SRAM inputs (0.595 ns) and timing allow, and the SRAM outputs
       drove long wires to their capture registers
     - a block limit of 1.0 ns and fanout 8 with a 20% margin in every repair, a driver at each row-buffer input and the capture
       registers at the SRAM output pins
   * - clock-pin slew 275 ps at typical (29 pins)
     - the tree builder clusters only nets of more than 200 sinks, so the row buffers' gated staging clock (184 sinks) had leaves up
       to 950 um from their registers, and the SRAM clock pins hung on leaves up to 907 um away
     - far sinks get leaves of their own after the tree, late gated branches move up their delay chains, each SRAM's clock pins sit
       behind a buffer of their own; buffers 300 um apart in 100 um clusters
   * - ``scan_in[3]`` and ``scan_in[4]`` without an input buffer
     - the flow buffered the ports before the chains were stitched
     - every scan port gets its buffer after stitching
   * - constant ``ahb_hrdata`` bits, unread AHB inputs
     - register map and AHB-Lite
     - ``[[allow]]`` entries with a reason for each bit

Tie cells were shared by place in the same run: the flow gave each of the 7,218 tied pins a tie cell of its own, 1.3% of the core,
and after global placement each group of at most eight neighbouring loads keeps one (1,755 ties).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Outcome
   * - base-r5
     - all fixes above, clock buffers 100 um apart
     - after the tree 47,714 cells, 0.853 mm2 (42.5%), of which 2,449 ``sg13g2_buf_16`` clock buffers (0.111 mm2); global route
       0 overflow, setup -0.50 ns before and +0.26 ns after repair on the fitted RC, hold -0.011 ns at one scan input
     - stopped in detailed routing for the tree settings below
   * - base-r6
     - clock buffers 300 um apart in 100 um clusters
     - after the tree 46,385 cells, 0.811 mm2 (41.4%); global route 0 overflow, setup +0.011 ns before and +0.26 ns after repair
       on the fitted RC, hold +0.03 ns at the margin, 155 antenna diodes
     - routed, see below

Global routing of base-r6, final congestion report::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          268566        100760           37.52%             0 /  0 /  0
  Metal3          679272        206992           30.47%             0 /  0 /  0
  Metal4          656567        107802           16.42%             0 /  0 /  0
  Metal5          850585         71231            8.37%             0 /  0 /  0
  Total          2454990        486785           19.83%             0 /  0 /  0

Detailed routing of base-r6 took 42 minutes at eight threads: 14,967 violations after the first pass and none after the eleventh,
then one antenna round (20 nets, 31 diodes) and 24 violations that the second route cleared. The final stage's extraction, scaled as
sign-off scales it, gave the ECO +0.37 ns of setup at the slow corner where base-r4 had -1.68 ns.

ECO rounds on base-r6
---------------------

.. list-table::
   :header-rows: 1

   * - Round
     - What the ECO saw before repair
     - Repair
     - Sign-off afterwards
   * - 1
     - setup +0.373 ns slow, hold -0.016 ns fast at 6 endpoints, 18 pins over the block's 1.0 ns transition
     - 165 new, resized or moved cells, 351 nets routed again
     - SIGNOFF FAIL: setup +0.345 ns, hold -0.136 ns fast at 12 ``vec_in`` endpoints (-0.131 ns slow), core-clock port skew
       0.529 ns against 0.5 ns at the slow corner; DRC clean, LVS clean, electrical and clock-pin slew clean, IR drop 0.18%,
       power 138.2 mW (49.3 mW in the clock network)
   * - 2
     - the same database with the port budgets counted from the routed tree, as sign-off counts them: hold -0.124 ns fast at 18
       endpoints
     - 195 new, resized or moved cells, 379 nets routed again; the ECO's own extraction then gave setup +0.338 ns slow and
       hold +0.017 ns fast
     - SIGNOFF OPEN, 28 checks passed: setup +0.337 ns, hold +0.0175 ns fast, DRC and LVS clean, IR drop 0.18%, power 138.2 mW;
       open: core-clock port skew 0.524 ns against 0.5 ns at the slow corner (3 of 142 port registers, ``beat[24]`` at 2.829 ns
       against the mean of 2.305 ns)

The port registers over the skew limit are ``vec_in`` capture registers on leaves that the far-sink pass added after the tree,
below the vector port's gated clock, which is itself late (gate 0.41 ns, leaf 0.26 ns at the slow corner, from sign-off's hold
report)::

  u_vec_in.u_port_gate.u_cell/GCLK (sg13g2_slgcp_1)     0.4134   2.3310
  clkbuf_0_u_vec_in.port_clk/X (sg13g2_buf_16)          0.1884   2.5194
  clkbuf_3_1__f_u_vec_in.port_clk/X (sg13g2_buf_16)     0.1968   2.7162
  clock_leaf_buffer_175/X (sg13g2_buf_16)               0.2592   2.9755
  beat[24]\\sg13g2_dfrbpq_1/CLK                          0.0003   2.9757

Round 3 adds a clock step to the ECO (``flow/lib/eco_clock.tcl``). It measures each clock's port registers against their mean
arrival as sign-off does, finds the clock gates whose port registers stand beyond 0.9 of the bound from the mean, and feeds such a
gate from a net of the same tree that arrives earlier by the registers' offset, within the setup slack of the gate and of its
registers less 0.3 ns. The row buffer's read registers (``read_word``), also late by 0.44 ns, have 0.48 ns of setup slack on the
SRAM read path, so they stay. Round 3 ran on the same base-r6 database, at commit dddb4b6:

.. list-table::
   :header-rows: 1

   * - Round
     - What the ECO saw before repair
     - Repair
     - Sign-off afterwards
   * - 3
     - as in round 2, and core-clock port registers up to 0.523 ns from the mean of 2.298 ns at the slow corner (``beat[24]``)
     - ``u_vec_in.u_port_gate.u_cell`` moved from ``delaynet_50_core_clk`` (1.931 ns) to ``delaynet_53_core_clk`` (1.535 ns),
       634 um away, which the ECO estimated to bring the worst port register to 0.429 ns; 212 new, resized or moved cells, 392
       nets routed again; its extraction gave setup +0.313 ns slow and hold +0.017 ns fast
     - every check passed but ``record``, whose recorded count of excepted endpoints (1,774) came from round 2 against 1,766 now:
       setup +0.313 ns, hold +0.0175 ns fast, core-clock port skew 0.427 ns at the slow corner (``u_rowbuf.read_word[0][0]``),
       0.342 ns typical, 0.278 ns fast; DRC and LVS clean, IR drop 0.18%, power 138.2 mW

The moved gate's clock wire is 634 um long, and it adds to the tree's length where the rest of the tree is balanced; it is listed
as a weakness. Run a60908c, ``make signoff`` from a clean checkout of that commit, rebuilt the same layout (see the README, Targets and
measured results).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base-r4 with its ECO
     - base-r6 with the ECO, round 2
     - base-r6 with the ECO, round 3
   * - Setup, slow corner (sign-off)
     - -0.413 ns at 4 endpoints
     - +0.337 ns
     - +0.313 ns
   * - Hold, fast corner (sign-off)
     - +0.026 ns
     - +0.0175 ns
     - +0.0175 ns
   * - DRC markers
     - 3,417
     - 0
     - 0
   * - Slew and capacitance misses (slow)
     - 63 and 10
     - 0 and 0
     - 0 and 0
   * - Clock-pin slew (typical)
     - 275 ps at 29 pins
     - 86 ps worst
     - 86 ps worst
   * - Mean core-clock latency (slow, sign-off)
     - 2.67 ns
     - 2.30 ns
     - 2.30 ns
   * - Placed cells, cell area, utilization
     - 52,162, 0.861 mm2, 42.67%
     - 47,178, 0.823 mm2, 41.71%
     - 47,190, 0.823 mm2, 41.71%
   * - Power (typical), of which clock network
     - 146 mW, 58.5 mW
     - 138.2 mW, 49.3 mW
     - 138.2 mW, 49.2 mW
   * - Sign-off verdict
     - FAIL, 24 passed
     - OPEN, 28 passed, one item pending
     - 29 passed, ``record`` failed on the count recorded from round 2
