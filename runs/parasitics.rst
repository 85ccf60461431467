Global-route parasitics against extraction
==========================================

Base-r4 missed setup by 1.68 ns after routing, and the flow's own figures before routing had not shown it. We
compared the global-route estimate with sign-off's extraction net by net on base-r4, fitted new layer RC, and used it
for a setup repair at global route. Every figure below is at the slow corner unless it says otherwise.

Cause
-----

The -0.04 ns reported for base-r4 after routing came from the stage summary, which times a database without SPEF on
placement estimates (Steiner trees with the platform's wire RC). On base-r4's global-routed database the placement
estimate reads -0.042 ns, while the global-route estimate with the platform's layer RC reads -1.244 ns. The flow did
not repair setup at global route, so neither figure changed the design. Sign-off on base-r4's final database before
the ECO gives -1.682 ns for setup and -0.624 ns for recovery on the core reset tree. The -0.62 ns quoted for sign-off
before the ECO is that recovery item.

The platform's layer RC comes from a correlation on five small designs. Against OpenRCX with the kit's rules, it has
half the Metal5 capacitance, 1.4 to 5.8 times the wire resistance, a tenth of the via resistance, and no corner
scaling where sign-off adds 12% of capacitance at the slow corner. The errors cancel in the totals over the die but
not along a path. The long nets on the worst paths run mostly on Metal5, and the estimate gave them a third less
capacitance than extraction on average (58% less at worst), so the small gates that drive them looked fast. The Metal3
nets of the window paths got too much resistance and looked 0.2 ns slow.

Method
------

Sign-off's parasitics and slack checks were run on base-r4's final database before the ECO::

  signoff run signoff/occ.toml --only parasitics,slack -D variant=rc -j 4 --out build/rc/signoff-pre-eco

Its slow-corner SPEF equals the flow's own extraction with the capacitance unit set to 1.12 (599.85 against 535.58 pF
in all, 7,993.7 kohm in both). OpenROAD sessions on base-r4's global-routed database wrote the global-route estimate
as SPEF (``estimate_parasitics -global_routing -spef_file``), once with the platform's RC, once with the fitted RC,
and with unit resistance and capacitance on one layer at a time or on the vias, which gives each net's global-route
length per layer and its via count. Lengths of the detailed routes came from the final DEF. Per net we compared total
capacitance, total resistance and the largest Elmore delay from the driver to a sink (wire only).

Resistance and capacitance per layer were then fitted by least squares over the 7,215 signal nets longer than 100 um,
against the global-route lengths, so that the values carry the detours and pin wiring that detailed routing adds. The
fitted RC is the nominal value, scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales it. The
wire RC for placement estimates was fitted the same way against Steiner length.

.. list-table:: Layer RC (resistance in ohm/um, capacitance in fF/um at nominal, vias in ohm a cut)
   :header-rows: 1

   * - Layer
     - Platform R
     - Extracted R per drawn um
     - Fitted R
     - Platform C
     - Extracted C per drawn um
     - Fitted C
     - Detailed over global-route length
   * - Metal2
     - 2.54
     - 0.44
     - 0.48
     - 0.169
     - 0.136
     - 0.122
     - 0.75
   * - Metal3
     - 1.54
     - 0.44
     - 0.44
     - 0.183
     - 0.158
     - 0.155
     - 1.01
   * - Metal4
     - 0.63
     - 0.44
     - 0.47
     - 0.166
     - 0.176
     - 0.173
     - 0.99
   * - Metal5
     - 0.68
     - 0.44
     - 0.47
     - 0.086
     - 0.159
     - 0.159
     - 1.00
   * - Via1 to Via4
     - 2
     - 20
     - 16
     -
     -
     -
     - 0.83 (vias)
   * - Placement, signal
     - 2.07
     -
     - 1.00
     - 0.173
     -
     - 0.186
     -
   * - Placement, clock
     - 2.49
     -
     - 1.17
     - 0.145
     -
     - 0.191
     -

The values are in ``flow/lib/layer_rc.tcl``, which the global-route step sources.

Per-net comparison
------------------

Errors are the estimate over sign-off's slow-corner extraction, less one. Before means the platform's RC, after the
fitted RC, both on base-r4's global routes.

.. list-table::
   :header-rows: 1

   * - Nets
     - C before
     - C after
     - R before
     - R after
     - Elmore before
     - Elmore after
   * - Sample of 30, median
     - -18.7%
     - -5.4%
     - +30.7%
     - +1.8%
     - +20.3%
     - -0.2%
   * - Sample of 30, mean of magnitude
     - 23.0%
     - 13.7%
     - 44.4%
     - 5.0%
     - 66.2%
     - 24.1%
   * - All 7,215 over 100 um, median
     - -0.8%
     - -3.7%
     - +0.9%
     - +3.4%
     - +42.1%
     - +4.3%
   * - All 7,215 over 100 um, 10th to 90th percentile
     - -27% to +26%
     - -21% to +28%
     - -31% to +86%
     - -10% to +13%
     - -32% to +194%
     - -36% to +61%

The spread of capacitance that remains is the difference between global and detailed routes of the same net, which no
layer value removes. The sample holds the two nets of most capacitance on each of the seven worst sign-off paths, six
SRAM pin nets spread over length, and long nets by their main layer.

.. csv-table:: Sample nets (capacitance in fF, resistance in ohm, Elmore delay in ps)
   :header: Net, Kind, Routed (um), Main layer, C extracted, C before, C after, R extracted, R before, R after, Elmore extracted, Elmore before, Elmore after

   "_33544_", "path to map_in_ready", 1022, "Metal5 76%", 223.5, 107.3, 183.3, 952, 818, 801, 65.5, 39.7, 59.0
   "_33630_", "path to map_in_ready", 934, "Metal5 70%", 163.9, 103.1, 169.6, 772, 735, 698, 29.4, 35.6, 51.4
   "net15353", "path to u_evidence.window_axis[86]", 875, "Metal3 58%", 178.6, 145.0, 156.1, 985, 1239, 968, 59.0, 86.8, 48.5
   "net15343", "path to u_evidence.window_axis[86]", 892, "Metal3 65%", 174.0, 160.3, 154.9, 1076, 1472, 1021, 45.0, 70.4, 36.8
   "_10269_", "path to u_map_out.word_last", 941, "Metal5 77%", 232.1, 98.4, 170.7, 715, 706, 702, 82.3, 34.8, 51.3
   "net17440", "path to u_map_out.word_last", 1159, "Metal5 79%", 189.7, 123.5, 204.8, 829, 1108, 865, 72.1, 64.6, 72.3
   "net15862", "path to bank 2 B_ADDR[5]", 1248, "Metal4 72%", 244.1, 216.0, 236.9, 670, 1148, 715, 101.1, 123.2, 80.9
   "_21564_", "path to bank 2 B_ADDR[5]", 1181, "Metal4 70%", 236.7, 172.1, 226.1, 740, 850, 810, 67.1, 69.6, 81.4
   "core_rst_n_sync", "path to frame_config[61]", 1572, "Metal5 71%", 309.6, 179.7, 286.7, 1074, 1387, 1100, 62.5, 34.8, 55.3
   "core_rst_n_sync_tree_2_1_net", "path to frame_config[61]", 1806, "Metal4 53%", 299.4, 299.2, 335.0, 1337, 1872, 1291, 80.4, 102.3, 67.9
   "u_rowbuf.held_slots[4]", "path to staged_rows[16]", 1391, "Metal5 66%", 267.8, 158.5, 254.1, 1155, 1093, 1142, 87.1, 82.9, 115.5
   "u_rowbuf.staged_next[16]", "path to staged_rows[16]", 835, "Metal5 60%", 208.8, 99.7, 154.6, 568, 600, 590, 20.2, 30.4, 43.4
   "net17550", "path to u_evidence.window[116]", 913, "Metal3 64%", 217.5, 161.3, 167.1, 764, 1211, 695, 71.5, 96.8, 51.0
   "net17551", "path to u_evidence.window[116]", 958, "Metal5 66%", 208.5, 107.9, 175.5, 744, 677, 675, 52.9, 36.3, 56.6
   "net18882", "SRAM pin", 112, "Metal2 71%", 18.7, 19.2, 17.3, 170, 252, 168, 1.1, 1.4, 0.9
   "u_rowbuf.g_buffer[2].u_sram.read_data[43]", "SRAM pin", 229, "Metal2 68%", 43.9, 41.8, 35.5, 201, 561, 210, 2.9, 10.6, 2.9
   "net19113", "SRAM pin", 596, "Metal3 56%", 104.4, 103.2, 107.7, 403, 734, 434, 21.6, 31.2, 21.0
   "net17482", "SRAM pin", 825, "Metal4 54%", 154.3, 125.6, 151.1, 625, 782, 641, 38.8, 45.6, 38.7
   "net15741", "SRAM pin", 1263, "Metal4 49%", 246.5, 190.6, 235.2, 818, 1164, 865, 94.4, 103.5, 98.1
   "net15740", "SRAM pin", 1619, "Metal5 44%", 315.8, 213.1, 295.0, 1054, 1393, 1069, 153.1, 160.4, 159.9
   "u_evidence.e2_forward[127]", "long, Metal2", 200, "Metal2 84%", 31.3, 35.9, 29.9, 329, 543, 327, 3.6, 8.2, 3.4
   "net17488", "long, Metal2", 602, "Metal2 72%", 121.7, 105.4, 89.4, 367, 1396, 399, 16.6, 69.3, 16.6
   "net16937", "long, Metal2", 794, "Metal2 59%", 129.9, 170.1, 168.8, 986, 1434, 971, 37.1, 49.3, 30.3
   "u_rowbuf.read_word[0][25]", "long, Metal3", 200, "Metal3 82%", 38.3, 36.6, 33.5, 369, 415, 367, 1.9, 6.0, 2.4
   "u_evidence.cover_finalists[56]", "long, Metal3", 601, "Metal3 62%", 115.8, 108.8, 110.6, 546, 831, 556, 14.3, 42.6, 20.7
   "net15549", "long, Metal3", 1490, "Metal3 53%", 311.2, 261.6, 272.5, 1298, 1842, 1346, 72.2, 233.3, 111.2
   "_35433_", "long, Metal4", 200, "Metal4 89%", 33.1, 33.8, 37.6, 285, 217, 322, 2.9, 3.0, 3.9
   "net17601", "long, Metal4", 598, "Metal4 56%", 115.7, 93.7, 111.1, 505, 576, 537, 24.6, 27.5, 21.5
   "net15747", "long, Metal4", 1532, "Metal4 56%", 305.5, 206.6, 288.3, 1015, 1092, 1033, 123.5, 114.5, 148.3
   "u_evidence.motion[47]", "long, Metal5", 202, "Metal5 98%", 20.5, 17.9, 36.5, 249, 176, 258, 2.5, 1.6, 4.1

Slack on the same database
--------------------------

Each row but the last times base-r4 in one OpenROAD session with both corners and the flow's SDC, on the global-routed
database for the estimates and on the final one for sign-off's SPEF. The last row is the sign-off command's own. TNS
counts setup and recovery together.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Worst recovery (ns)
     - Hold WNS, fast (ns)
   * - placement estimate, platform wire RC
     - -0.042
     - -0.04
     - 1
     - +0.21
     - +0.024
   * - placement estimate, fitted wire RC
     - -0.448
     - -3.22
     - 16
     - -0.30
     - +0.036
   * - global-route estimate, platform RC
     - -1.244
     - -172.76
     - 231
     - +0.47
     - +0.027
   * - global-route estimate, fitted RC
     - -1.562
     - -114.56
     - 321
     - -0.70
     - -0.045
   * - sign-off's SPEF
     - -1.682
     - -140.43
     - 277
     - -0.624
     - -0.051
   * - ``signoff run``
     - -1.682
     - -132.3 (setup)
     - 242 and 34
     - -0.624
     - -0.052

The estimate's slack less sign-off's, at the endpoints that fail setup or recovery in sign-off (slack printed to 10
ps):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Endpoints
     - 10th percentile
     - Median
     - 90th percentile
     - 95th percentile
     - Largest
   * - global route, platform RC
     - 275
     - -0.29
     - -0.22
     - +0.85
     - +0.99
     - +1.38
   * - global route, fitted RC
     - 276
     - -0.09
     - +0.17
     - +0.24
     - +0.36
     - +0.97
   * - placement, platform wire RC
     - 227
     - +0.72
     - +1.80
     - +1.92
     -
     - +2.59
   * - placement, fitted wire RC
     - 263
     - +0.44
     - +1.56
     - +1.74
     -
     - +2.29

Endpoints that the placement estimate put above 1.5 ns of slack are missing from its rows (49 with the platform's RC,
13 with the fitted one), so its figures are a lower bound. Placement estimates stay about 1.6 ns optimistic whatever
the RC, because the Steiner trees miss the routes around the SRAMs. Only global route can be calibrated. The largest
remaining optimism at global route is at ``staged_rows[16]`` (0.97 ns) and at window registers fed from the row
buffers (up to 0.62 ns), whose detailed routes detour at the mouths of the row-buffer channels. Hold at the fast
corner, over endpoints under 0.1 ns in sign-off, lay between -0.04 and +0.04 ns of sign-off's (10th to 90th
percentile) with the platform's RC, and between -0.02 and +0.02 ns with the fitted RC.

Setup repair at global route
----------------------------

``flow/lib/global_route.tcl`` now repairs setup with a margin of 0.25 ns, the 90th percentile above, after the slew,
capacitance and hold repairs, and repairs hold again before the antenna repair. Both runs below started from base-r4's
clock-tree database in variant ``rc`` with four threads (``make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=rc NUM_CORES=4
do-5_1_grt``). Run rc-1 is the step as written, which also reads the block's own slew and fanout limits. Run rc-2 left
those limits out, to show what the RC and the setup repair do alone. Slack is the global-route estimate with the
fitted RC.

.. list-table::
   :header-rows: 1

   * - Step
     - base-r4 (platform RC, eight threads)
     - rc-1
     - rc-2
   * - slew and capacitance
     - 54 and 13 found, 69 buffers
     - 602 and 11 found (1.0 ns limit), 491 buffers, 398 resized
     - 76 and 28 found, 100 buffers, 2 resized
   * - hold
     - 348 endpoints, 354 buffers
     - 139 endpoints, 121 buffers
     - 131 endpoints, 118 buffers
   * - setup, margin 0.25 ns
     - not run
     - 15 endpoints, -0.018 to +0.222 ns, 23 resized, 8 buffers
     - 402 endpoints, -1.672 to +0.109 ns, 37 resized, 23 buffers
   * - hold again
     - not run
     - none found
     - 2 endpoints, 1 buffer
   * - antenna diodes
     - 226
     - 173
     - 229
   * - time of the step's own script
     - 242 s
     - 595 s
     - 246 s
   * - setup WNS, slow
     - -1.562
     - +0.231
     - +0.105
   * - hold WNS, fast
     - -0.045
     - +0.030
     - +0.030
   * - cells, cell area
     - 52,002, 0.859 mm2
     - 52,146, 0.864 mm2
     - 51,824, 0.857 mm2
   * - pins over slew and capacitance limits
     - 47 and 22
     - 28 over 1.0 ns and 0
     - 1 and 1

In rc-2 the setup repair closed -1.67 ns with 37 resized cells and 23 buffers, and the step's script took about as
long as base-r4's did with twice the threads. It left ``map_in_ready`` at 0.109 ns, short of the margin. In rc-1 the
tighter slew limit did most of the work before setup repair began. Most of its 28 remaining slew misses (up to 1.37
ns) are on nets that the later antenna repair loaded with diodes. With the fitted RC the hold repair inserts a third
as many buffers as with the platform's. Base-r4's 354 still left sign-off hold at -0.052 ns at the fast corner.

Not checked
-----------

* Neither rc run was routed in detail or extracted, so their sign-off slack is unknown. From base-r4's spread, most
  endpoints should land within 0.25 ns of the global-route figure, and the channel detours above by up to 1 ns.
* The fit was made and judged on the same database. A detailed route of an rc database would test it on another.
* The typical corner is not set, since the flow times only slow and fast.
* Clock nets use the signal values. With the clock tree's wider spacing they read 3% high in capacitance and 7% in
  resistance (median over clock nets over 100 um).
* The fitted hold estimate lies within 0.02 ns of sign-off for nine in ten near-critical endpoints, but 0.12 ns
  optimistic at the worst one, and the fewer hold buffers have not been judged by sign-off.
* The fitted wire RC for placement was not run through placement or the clock tree.
