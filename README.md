# FINIAL-OCC occlusion classifier

The occlusion classifier of a 1080p frame-rate converter. For every 8x8 block of a frame (240 by 135 blocks) it scores the block's 5x5 neighbourhood of motion vectors for convergence and divergence, labels the block clear, covered or uncovered, filters that label over time against the previous frame's map with a hysteresis counter, and writes the new map back to frame memory. It takes one block per clock at 137.5 MHz in IHP SG13G2, as one flat hard block (`occ`, top module `occ_top`) with 50,489 standard cells as placed on the base outline (run 5f0c1dd) and ten SRAMs. The requirements' first estimate was about 31,000 cells; the specification (Size) gives the measured count by class.

![Routed base outline](doc/occ_routed.png)

*Cells and macros of the routed base outline after the ECO (run 5f0c1dd): six row-buffer SRAMs stacked in facing pairs at the north-west, about 5 um apart back to back, their channels holding only the capture registers and input drivers at the pins, four map banks in two facing pairs above the south edge with the pocket under the west pair kept free of logic but the map-in port's, the hub pins on the south edge. Drawn from the final database by `flow/lib/image.tcl` and `scripts/layout_image.py`.*

**Status: commit 5f0c1dd is not signed off on the base outline: sign-off's electrical check fails on 10 pins (nine scan-enable pins and an antenna diode) over the 1.0 ns transition limit (up to 1.481 ns at the slow corner), behind a buffer that the ECO added. Its utilization, 42.84%, passes sign-off's goal of at most 43%. It is signed off on the narrow outline (SIGNOFF PASS). Release 1.3 (commit c569f70) is the last release, and its GDS breaks the antenna limit at four SRAM inputs.** Commit 82596fc puts an antenna diode beside every SRAM input, every input pin of the block and every cell input on an input port's net, and adds a strict antenna check of each final GDS (record: Antenna diodes at the SRAM inputs). The diodes took the base outline to 43.25%; commit 1a569b4 builds the clock tree's leaves on the base outline from `sg13g2_buf_8` in place of the `sg13g2_buf_16` that the tree builder took for every clock buffer, which takes the cell area from 833,539 to 817,714 um2 and the utilization to 42.84% (record: Clock tree leaves sized to their load). Run 5f0c1dd (`make signoff`'s steps on commit 5f0c1dd: the base outline's ECO again from run 1a569b4's final database, the narrow outline from its floorplan) passed the strict antenna check on both outlines and every check of our own. No release run was made of it. What stays open is under Open items.

RTL freeze was declared at commit ac608f2. The first sign-off (run base-r4) showed three RTL-deep paths, so the RTL changed once after freeze, at commit 61fd97a, with that report as its reason (record: Long paths fixed in the RTL). After release 1.2 it changed again, at commit cf9bb23, to make the status and enable crossings whole (record: Status crossing).

## Targets and measured results

Every figure below comes from run 5f0c1dd (record: Clock tree leaves sized to their load): sign-off's figures from `signoff run ... --record`, which also wrote them into `runs/signoff.csv`, and the project's own figures from `scripts/measure.tcl` and `scripts/antenna_strict.sh` in the same run. The bench figures come from sign-off's bench check in the same run. Release 1.3's figures (run cf9bb23) are in the record Antenna diodes at the SRAM inputs.

| Target | Limit | Base outline | Narrow outline |
|---|---|---|---|
| Core clock, slow corner | 7.27 ns, 5% OCV, extracted | WNS +0.228 ns (func); shift mode +3.18 ns | WNS +0.102 ns (func); shift mode +3.15 ns |
| Hold, every corner | no miss | worst +0.014 ns (fast corner) | worst +0.032 ns (fast corner) |
| Port-register skew, core clock | at most 0.5 ns | 0.329 ns at the slow corner | 0.272 ns at the slow corner |
| Row time | at most 260 cycles | 243 cycles | 243 cycles |
| Latency, label rows 0 to 132 | at most 13 cycles | 13 cycles | 13 cycles |
| Latency, label rows 133 and 134 | no target (conflict with raster order, see the specification) | 499 cycles | 499 cycles |
| Synthesized cells | at most 62,000 | 48,214 (37,697 without buffers and ties) | the base's netlist |
| Standard cells as placed | the measured count (first estimate about 31,000) | 50,489 | 52,451 |
| Utilization | at most 43% (base), at most 48% (narrow) | 42.84% | 46.86% |
| Die area | at most 4,008,700 um2 | 3,891,416 um2 (2,820.48 x 1,379.70 um) | 3,657,640 um2 (2,651.04 x 1,379.70 um) |
| Static IR drop | 3% per rail | 0.18% (2.17 mV) at 126.9 mW | 0.20% (2.38 mV) at 138.8 mW |
| Power (typical, workload activity) | none given | 126.9 mW | 138.8 mW |
| Routing | no overflow, no violations, signals on Metal1 to Metal5 | 0 router violations, 0 antenna violations, nothing above Metal5 | the same |
| Antennas with the metal inside the SRAMs (`scripts/antenna_strict.sh`) | cumulative ratio at most 200 (the technology LEF's), up to 220 standing as allowed | PASS: nothing reported | PASS: no SRAM pin; one gate at 200.3, standing |
| DRC and LVS | clean | clean (the kit's extra rules left out, as sign-off documents for over 10,000 cells) | clean, the same |
| Kept pins and macros (narrow) | unchanged | | `scripts/compare_pins.tcl` PASS; sign-off's frozen logic, pins and pin order pass |

The sign-off figures are also in `runs/signoff.csv`; the run table in the records lists every run that decided something. Timing rests on the kit's SRAM Liberty views, which have slow, typical and fast corners.

The testbench has nine runs, and its mutants check catches 27 of 30 mutants over all modules and 20 of 20 in control logic (run 5f0c1dd, as in release 1.3). The survivors are carry bits of the weight product that no legal projection reaches and a fetch bit below the block grid (`tb/` and `runs/` say more). The runs together cover 99.9% of the RTL's lines and 99.7% of its branches, and pass on the synthesized and the final netlist from random and all-ones starts (gatesim). The bench compares `map_in_ready` in every cycle with the value that the flow-control rule of the interface specification (Interface, Flow control) gives for the frame's configuration and the beats that have moved, and sign-off's faults check plants `tests/cases/map_in_ready_fault.patch`, a prior map whose load runs one row too far ahead of the fetch, and expects the workload run to fail on it.

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. `.ci/run` installs the few Debian packages that the scripts use.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs `signoff run signoff/occ.toml --only lock,design,bench,mutants,coverage`, `scripts/crossing_sim.sh`, `tests/antenna_cases.sh`, the flow through global placement with its checks, `signoff run --early` on the placed database, `scripts/check_floorplan.tcl`, and the narrow outline's floorplan, placement and the same checks. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco` | The flow stage by stage, in `build/occ/base/`, to the GDS, and the scripted ECO on the routed database (`build/occ/base-eco/`). A stage reruns only when the content of its inputs changes. |
| `make <stage> VARIANT=narrow OUTLINE=flow/occ/outline_narrow.mk` | The same on the narrow outline, in `build/occ/narrow/`, from the base's synthesized netlist, cell places and scan chains. |
| `make signoff` | Everything from a clean checkout: the base placed first, then both outlines through the flow and the ECO side by side, the hand-off views of both with their check and the strict antenna check of both GDS side by side, the project's own checks on each final database and netlist, and `signoff run` for each with `--record` (figures into `runs/signoff.csv`). `make signoff RELEASE=1` runs sign-off with `--release` instead, which compares the figures with the committed record and fails on any open item; so a release runs `make signoff` and `make handoff` for each outline, commits `runs/signoff.csv` and `handoff/`, and runs `make signoff RELEASE=1` on a clean checkout of that commit. Release 1.2's release run took 3 h 29 min on this machine at eight threads a run, two runs at a time. `make signoff-base` and `make signoff-narrow` sign off one outline each. |
| `make views VARIANT=...`, `make handoff VARIANT=...` | The hand-off views of one outline from its final database, with their check, and the copy of the small ones into `handoff/<outline>/`. |
| `make check-place` | The floorplan and scan check on the placed database. |
| `signoff run signoff/occ.toml` | The full sign-off of the base outline (`signoff/occ_narrow.toml` for the narrow one). Only SIGNOFF PASS is signed off. `-D variant=NAME` judges the flow variant `build/occ/NAME/`. |

`build/` holds every result and is not committed. The flow pins its thread count (`NUM_CORES`, default 8), so a run repeats exactly.

## Checks of our own

`signoff` makes every sign-off check. The project's own scripts cover what it does not measure, and each was seen to fail on a bad input:

| Script | Holds | Seen to fail on |
|---|---|---|
| `scripts/crossing_sim.sh` (in `make ci`) | `test=crossing` over eight seeds, with a synchronizer model whose first stage takes a bit that changed within 2 ns before the edge old or new at random: every `STATUS` and `IRQ_STATUS` read returns a value that the core held within the stated age (17 fabric cycles), and `irq` never falls while the pending bits and every `IRQ_ENABLE` value written within the transfer bound hold it high (Verilator) | release 1.2's RTL (commit 34cc549), on all eight seeds; a copy of the RTL that stops the simulation (every seed fails on its exit status) |
| `scripts/antenna_strict.sh` (in `make signoff`; its cases, `tests/antenna_cases.sh`, in `make ci`) | antennas on the final GDS with the metal and gates inside the SRAMs, where a diode or driver protects a gate only from the metal that joins it: the kit's KLayout antenna deck, rewritten at run time so that each layer's ratio counts only the diodes that the layers up to it join, against its cumulative limit of 200 (the technology LEF's); a cumulative metal ratio up to 220 stands and is listed, as the customer allows for this way of counting; a deck that the edits don't fit, a crash, a time-out or a report without every category fails | a gate of 0.2 um2 under 100 um2 of Metal2 with no diode, the same with a diode that joins only through Metal3, and a report cut short (`tests/cases/antenna/make_cases.py`); it passes the same gate with the diode joined on Metal2, and a gate at 202 within the allowance |
| `scripts/check_floorplan.tcl` | utilization (at most 43% on the routed base outline, at most 48% on the narrow one), macro places and orientation (R0 or MX), halos, the gap between back-to-back row-buffer SRAMs (at least 1.8 um, no rows), the strip rule on both outlines (every macro with its halo and every north and south pin at least the halo west of x = 2,640.96 um), the outline itself, pin edges and order, every cell on a signal port's net within 50 um of its pin, scan chains by domain, routing and supply layers | a database with one row buffer turned to R90 and `map_in_valid` moved into the strip, one with a `fab_clk` flop at the head of chain 0, base-r4's placement (gaps of 0.08 um, east bank pair in the strip), the narrow placement checked as the base outline, one with a row in a gap, run 117f177's routed base database (the outline before the present one), run 36e5e0d's routed base database (43.25%), and run f16c470's base database (29 port cells up to 629 um from their pins) |
| `flow/lib/checks.tcl` (in `make check-place`) | unconstrained endpoints and constraints that match nothing, in both modes, illegal macros, unconnected supplies | a misspelled port in the SDC, a macro turned to R90, a cell with its VDD pin cut |
| `scripts/xcheck.sh` | no control output unknown after either reset, in four-state simulation (Icarus) | a copy of run 1e9a9dd's narrow netlist with the reset of `u_ahb.error_first` tied off (`ahb_hresp` unknown); the narrow netlist itself before the flops had a delay on Q (unknowns from 716 ns, a race). A copy with `frame_done`'s reset tied off passes, since that flop loads a known value at the first edge after reset, before the check starts |
| `scripts/scan_shift.sh` (in `make signoff`) | each of the eight scan chains of the final netlist shifts its own pattern through unchanged, at the depth that the flow reported, one clock at a time (Icarus) | a copy with one chain one flop short, one with two scan inputs swapped, and a chain report that does not match the netlist |
| `scripts/measure.tcl` (in `make signoff`) | utilization as the plan defines it (cells without fill and decap, plus SRAMs, over the core; at most 43% on the base outline, at most 48% on the narrow one), the placed count in nine classes that must add up, port-register skew, clock arrivals at the registers, no clock buffer without a load, and SRAM clock pins within 0.50 ns of the register mean | the trial core at 48.1% against 43%, run 36e5e0d's routed base database at 43.25%, a missing parasitics file, a clock net left out of the parasitics, a database with one buffer under a name that no class knows, run f16c470's base database (22 unloaded clock buffers) |
| `scripts/power_parts.py` | the power of the clock network, registers, SRAMs and other logic from sign-off's per-instance table, for the integration notes, whose parts must add up to sign-off's total | a missing table, a wrong header, a line with a figure that does not parse, a negative leakage |
| `scripts/compare_pins.tcl` (in `make signoff-narrow`) | the north, south and west pins of the narrow outline's final database against the base's, pin by pin (name, layer, shape, place), the east pins on the moved edge, and every macro's master, place and orientation | a database with `map_in_data[0]` one track east, and one with a map bank one site west (written by `tests/cases/narrow_bad_databases.tcl`) |
| `scripts/check_views.tcl` (in `make views`) | each port's setup and hold slack from the Liberty views (hold from their minimum copies), under a top that only instantiates the block, against the flat netlist with its SPEF, with the SDC's 5% derates, at three corners: at most 50 ps worse and 10 ps better | a slow-corner view replaced by the fast one; release 1.1's base views (inputs up to 0.215 ns better); the flat session fails on a netlist without the antenna diodes (41 drivers partly annotated on run 1e9a9dd's narrow outline) |
| `scripts/check_handoff_sdc.tcl` (in `make views`) | each port group's worst setup and hold slack under the hand-off SDCs in plain `sta` against the sign-off SDCs in OpenROAD, on the flat netlist with its SPEF, in both modes at three corners, within 5 ps | release 1.1's `handoff/base/occ_func.sdc`, which reads sign-off's procedures; a copy of `occ_func_slow.sdc` with the hub inputs' setup delay 0.1 ns larger |
| `flow/lib/views_abstract.tcl` (in `make views`) | the abstract LEF's supply pins are VDD and VSS on TopMetal1 only, with every strap; every cell pin on a port's net has antenna areas in the cells' LEF, which give the port's gate and diffusion areas | a database with one VDD strap copied onto Metal5; a copy of the cells' LEF without the gate area of `sg13g2_buf_1` |

`scripts/power_sources.tcl` lists sign-off's supply feed points from the database, and `scripts/congestion_shapes.py` adds global-route overflow to the layout picture.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the self-checking testbench and the reference model, written from the interface specification |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: `flow/lib/` for every block, `flow/occ/` for this block's setup, floorplan, pins, grid, clock and scan |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks and the scripts that make pictures and feed points |
| `handoff/` | the small hand-off views of each outline (abstract LEF, Liberty, SDC, pin file) and a manifest of the large ones, written by `make handoff` |
| `tests/` | test benches of the project's own checks, and `tests/cases/` for their inputs |

## Release

Since release 1.3, not yet released (records: Antenna diodes at the SRAM inputs; Clock tree leaves sized to their load):

- Release 1.3's GDS breaks the technology LEF's cumulative antenna limit at four map-bank BIST inputs (225 on the base, 227 to 273 on the narrow outline, as the customer's check of the GDS with the metal inside the macros gave them; not run here). Sign-off's antenna check passes it.
- Every SRAM input, every input pin of the block and every cell input on an input port's net has an antenna diode of its own beside it (`flow/lib/pin_diodes.tcl`), and every input pin of the abstract LEF carries a diffusion area.
- `scripts/antenna_strict.sh` checks each final GDS in `make signoff`; `tests/antenna_cases.sh` runs it on small layouts in `make ci`.
- The base outline's clock tree leaves are `sg13g2_buf_8` (commit 1a569b4); the narrow outline keeps the tree builder's `sg13g2_buf_16` (commit 5f0c1dd). The project's floorplan and measure checks hold the routed base outline to at most 43%, sign-off's goal.
- The ECO has up to four rounds (commit 5f0c1dd).
- Run 5f0c1dd: the strict check passes on both outlines; the base outline's utilization is 42.84%; setup +0.228 ns on the base and +0.102 ns on the narrow outline, hold +0.014 and +0.032 ns; the base outline fails sign-off's transition check on 10 pins.

Release 1.3 is commit c569f70. On a clean checkout of it, with `build/` linked to an empty folder, `make signoff RELEASE=1` (the release run, from 16:23 to 18:16 on this machine, 1 h 53 min, with CI running beside it for 23 minutes) placed the base, built both outlines through the flow and the ECO side by side, wrote both outlines' views (views check PASS on each, every port at every corner between -0.016 and -0.014 ns view minus flat; hand-off SDC check PASS), ran the project's checks (floorplan, measure, scan shift, four-state, and the pin comparison on the narrow outline, all pass) and `signoff run ... --release` on each outline: SIGNOFF PASS for `occ` (31 passed) and `occ_narrow` (32 passed), with `record` 18 of 18 and `rebuilt` 14 of 14 on each. Both final databases have the SHA-256 that the views' manifests give (run cf9bb23's), and the small views it wrote equal `handoff/` file for file but the manifests, whose GDS and SPEF hashes differ at equal sizes (their headers carry the write time). Sign-off's `lock` check had nothing to compare in that checkout, since the lock is not beside it. The ECO is a scripted stage of the flow that runs on any routed database, so no ECO script or patch of an earlier layout is left over (record: Status crossing, Release run of c569f70).

What changed since release 1.2 (record: Status crossing):

- `STATUS`, `IRQ_STATUS` and the interrupt enables cross between the clocks as whole values: BUSY, START_PENDING and the pending bits ride in the counters' snapshot, `STATUS.CORE_RESET` crosses alone and the other bits read 0 while it reads 1, and the enables travel in the configuration's set, which the core clears and gates on a fabric reset so that `irq` still falls within 4 core cycles.
- The interface states the read age (17 fabric cycles), the enables' transfer bound (12 fabric plus 12 core cycles), the pending bits after a fabric reset, what a read returns in the 17 fabric cycles after a fabric reset, and that the two clear bits cross on their own.
- A crossing check in `make ci` (`scripts/crossing_sim.sh`), whose synchronizer model takes a late bit old or new at random; it fails on release 1.2's RTL on all eight seeds.
- A new layout of both outlines from synthesis (run cf9bb23): setup +0.266 ns on the base and +0.052 ns on the narrow outline, hold +0.002 and +0.030 ns.

Release 1.2 was commit 34cc549. On a clean checkout of it, with `build/` linked to an empty folder, `make signoff RELEASE=1` (the release run, from 20:53 to 00:23 on this machine, 3 h 29 min) placed the base, built both outlines through the flow and the ECO side by side, wrote both outlines' views (views check PASS on each, every port at every corner between -0.016 and -0.014 ns view minus flat; hand-off SDC check PASS), ran the project's checks (floorplan, measure, scan shift, four-state, and the pin comparison on the narrow outline, all pass) and `signoff run ... --release` on each outline: SIGNOFF PASS for `occ` (31 passed) and `occ_narrow` (32 passed), with `record` 18 of 18 and `rebuilt` 14 of 14 on each. Both final databases have the SHA-256 that the views' manifests give. Sign-off's `lock` check had nothing to compare in that checkout, since the lock is not beside it. The release before it, run 43d9749's, failed only `rebuilt`, since `write_timing_model` wrote `fab_rst_n`'s timing groups in either order; commit 34cc549 writes each pin's groups in a fixed order (record: Release 1.2: ports at their pins, limits and margins, Run 43d9749).

What changed since release 1.1 (record: Release 1.2: ports at their pins, limits and margins; Hand-off SDCs and on-chip variation in the views):

- Hand-off SDCs for each mode and corner that read in plain OpenSTA with only the kit and the hand-off files, their port delays counted from the clock pin with the reference arrival resolved to a number, and a check that times the block with both SDC sets at every corner (port groups within 5 ps).
- Liberty views whose input constraints hold each input's on-chip variation, and a views check port by port (at most 50 ps worse and 10 ps better than flat timing with the derates).
- Every port's buffer, input and output, beside its pin before global placement, fixed and sized; the ECO's port step moved nothing.
- The block's 1.0 ns transition and fanout 8 in the SDC of each mode, so sign-off holds them on every net.
- A soft blockage over the pocket under the west map banks, and ECO rounds timed on sign-off's extraction: setup +0.336 ns on the base and +0.189 ns on the narrow outline.
- No clock buffer without a load, which `scripts/measure.tcl` now fails on; the SRAM clock budget derived again (0.50 ns).
- The bench checks `map_in_ready` in every cycle from the rule in the interface specification, and sign-off's faults check plants a fault in the prior map's ready logic, which the workload run catches.
- The hand-off netlist keeps the antenna diodes that the SPEF names, every views session fails on a partly annotated net, the four-state simulation gives flops 100 ps on Q, and each view's timing groups stand in a fixed order.

Release 1.1 was commit 875d7c5 (release run 1 h 19 min; setup +0.115 ns on the base and +0.001 ns on the narrow outline). On a clean checkout of it, with `build/` linked to an empty folder, `make signoff RELEASE=1` (the release run, from 00:44 to 02:04 on this machine, 1 h 19 min, with CI running beside it for 18 minutes) placed the base, built both outlines through the flow and the ECO side by side, wrote both outlines' views (views check PASS on each, at every corner), ran the project's checks (floorplan, measure, scan shift, four-state, and the pin comparison on the narrow outline, all pass) and `signoff run ... --release` on each outline: SIGNOFF PASS for `occ` (30 passed) and `occ_narrow` (31 passed), which fails on any open item, compares every main figure with `runs/signoff.csv` (`record`, 18 of 18 within 2%) and the committed views with the ones just written (`rebuilt`, 10 of 10). Both final databases have the SHA-256 of run f16c470's, and the views equal `handoff/` (the manifests differ only in the GDS's hash, since the GDS header carries its write time). Sign-off's `lock` check had nothing to compare in that checkout, since the lock is not beside it; `signoff lock` in the working tree gives LOCK PASS. The commits after 875d7c5 change documentation and one comment in `flow/occ/floorplan.tcl`, which states the overflow that the release's records give; no result depends on it, but a build of a later commit redoes the stages from the floorplan on, since a stage follows its inputs' content.

Release 1.0 was commit 451fb4b, on the outline before the present one (core 2,800 x 1,399 um, 41.71%); its release run took 1 h 37 min.

What the release holds, for each outline (`base`, `narrow`):

- In `handoff/<outline>/`, committed: the abstract LEF with the supply pins on TopMetal1 and the signal pins' gate and diffusion antenna areas, Liberty timing models of the func mode at the slow, typical and fast corners (each written in a session of its own, from an SDC without the port driver) with a minimum clock-to-output copy of each (`occ_top_<corner>_min.lib`, for `read_liberty -min`), the SDC of each mode and corner, which reads without the sign-off tool (written by `make views`), the pin file (name, direction, edge, layer, coordinates) and a manifest.
- Written by `make views` into `build/occ/<outline>-views/` and listed in the manifest with their sizes and SHA-256 sums, since the repository holds no layout data: the GDS, the final Verilog netlist, SPEF at each corner and the scan-chain report.
- The hand-off notes (`doc/` integration notes): ports and budgets, clocks and resets, the supply pins and the feed points that the IR figure assumed, the measured power, the test-mode and scan connection, the strip rule, and what the views leave out.

Closed in release 1.3: every target of the requirements in the table above, on both outlines, including the base outline's 43% utilization (42.84%; release 1.0 had 41.71%), except the bottom-row latency, which has no target because the requirements' 13 cycles conflict with raster order for label rows 133 and 134 (the specification, Latency, states the conflict; measured 499 cycles). The specification's die-area limit (at most 4,008,700 um2) was set from the outline at RTL freeze, 2,820.48 x 1,421.28 um; the present base die is 41.58 um lower. Open since: release 1.3's antenna faults at four SRAM inputs, fixed in the layout of run 5f0c1dd, which is not released; and the listed weaknesses below.

To rebuild: clone the release commit, make `build/` a link to an empty folder with about 10 GB free, and run `make signoff RELEASE=1` (1 h 53 min for release 1.3's release run here, 3 h 29 min for release 1.2's, 1 h 19 min for release 1.1's; 2.5 hours for run a60908c with other runs beside it; most of it in detailed routing, the ECO and sign-off). `make ci` is the shorter test (18 minutes for 875d7c5 beside the release run, 33 minutes on an idle machine for an earlier commit).

## Open items

`signoff/pending` holds no item. Open, so the base outline is not signed off:

- Sign-off's `electrical` check fails on the base outline in run 5f0c1dd: 10 pins over the 1.0 ns transition limit at the slow corner, in both modes, the worst 1.481 ns. All ten are on one net: nine scan-enable pins (`SCE`) and an antenna diode spread over about 200 um, which the ECO's last round split off a scan-enable net for its fanout and gave an `sg13g2_buf_1` (`fanout22963`), sized on placement estimates. The fourth ECO round did not mend it: its driver step sized round 3's buffer up, and its `repair_design` split the net again. The fix is in the ECO (new buffers sized on the extraction, or diodes left out of the fanout that `repair_design` repairs); it was not made. In the same run every other sign-off check passed on the base outline but two: `goals`, only on the pending row for utilization, which its utilization item (42.84 against at most 43) had met and which is gone since, and `rebuilt`, on the views of run 36e5e0d, which passes 14 of 14 (`signoff run --only rebuilt`) with this run's views now in `handoff/base/`.

These weaknesses are listed as well; none fails a check but the ECO's transition miss above:

- The strict antenna check lets a cumulative metal ratio up to 220 stand, as the customer allows for its way of counting; in run 5f0c1dd nothing stands on the base outline and one `sg13g2_buf_2` input stands at 200.3 on the narrow one (`scan_en_tree_0_397`). It was not run on release 1.3's GDS here, so it has not been seen to find the four SRAM pins that the customer's check found there; it was seen to fail on the small layouts of `tests/cases/antenna/` and on run 1a569b4's narrow GDS, where two map-bank SRAM inputs read 237.4 and 220.4 from Metal2 up although each has its own diode. It runs only in `make signoff` (about 21 minutes a GDS at 2 threads), not in `make ci`.
- A pin's diode stands on the free site nearest the pin, up to 35 um from it; whether it protects the pin's gate at every layer depends on the route that joins them, which only the strict check on the GDS judges. In run 1a569b4's narrow outline (`sg13g2_buf_8` leaves) two SRAM inputs were joined to their diodes only above Metal2 (record: Clock tree leaves sized to their load); the narrow outline now keeps `sg13g2_buf_16` leaves, and the route itself was not changed to prevent it.
- The ECO can leave a transition miss that no round repairs: `repair_design` sizes the buffers it adds on placement estimates, and it counts antenna diodes as fanout, which sign-off does not. On the base outline of run 5f0c1dd, rounds 3 and 4 each split a scan-enable net of nine pins and a diode and gave the new part an `sg13g2_buf_1` (1.481 ns after routing, against 1.0). A driver already at its family's largest size (a scan flop at `sg13g2_sdfrbpq_2`) cannot be sized up by the ECO's driver step either (run 1a569b4's narrow outline).
- The far-sink step of the clock tree (`flow/occ/cts_tree.tcl`) gives each new leaf its parent's buffer, so 142 leaves on the base outline are `sg13g2_buf_16` although the tree builder's leaves are `sg13g2_buf_8`.

- The SRAM clock pins arrive between 0.121 ns before the register mean (base) and 0.315 ns after it (narrow) at the slow corner in run 5f0c1dd (0.486 ns on the base in release 1.2). The tree balances the SRAM buffers on placement estimates, which read the registers' latency about 0.6 ns long. The specification's budget is 0.50 ns, derived from the kit's Liberty (read path 0.40 ns left, an estimate); sign-off times the real arrivals. Balancing on the ECO's extraction was not done.
- The views carry a flat 15 ps margin on every input constraint and clock-to-output table, because `write_timing_model`'s own table error put a few ports 1 to 2 ps outside the 10 ps limit without it.
- Hold repair may put a delay cell between a pin and its port buffer; every cell on a port's net stays within 50 um of the pin (`scripts/check_floorplan.tcl`), and the longest port wire was 27.1 um on the base outline in release 1.2 (not measured again in run cf9bb23).
- Hold on the base outline is +0.014 ns at the fast corner in run 5f0c1dd (+0.002 ns in release 1.3); it passes, with little margin.
- `sta::max_fanout_violation_count` crashed the ECO session, so the ECO's round trigger leaves fanout to `repair_design` and sign-off, which passes.
- The minimum clock-to-output views equal flat timing at the SDC's output load by their construction, and keep the longest path's change with load; their error at other loads (from the port driver's input transition, which differs between the two paths) was not measured.
- The ECO's clock step can feed a port's clock gate from an earlier net of the tree: in run 117f177 it fed the vector port's gate from a net 634 um away on the base (588 um on the narrow outline), outside the balanced tree. In run f16c470 it moved no gate.
- Shared tie cells are grouped by the place of their loads, and an SRAM's pins all take the macro's origin as their place, so one tie can drive pins along 600 um of an SRAM's edge. In run 117f177, 19 such pins on the narrow outline broke their slew limit and the ECO gave them ties of their own; in run f16c470 the ECO gave 2 map-bank input pins on the base and 4 on the narrow outline a driver of their own, on buffer nets. The grouping itself was not changed.
- The path from the window centre to `u_evidence.e2_forward` was left in the RTL. A copy of the centre for every four candidates made the window-axis paths worse, and placement gave the path +1.41 ns.
- The LEF's antenna data leave out the metal inside the block, and the Liberty views have no power tables (the hand-off notes, What the views leave out).
- `scripts/measure.tcl` takes the clock's mean arrival without the driving cell that the SDC puts on `core_clk`, so its port-skew figure is not a stand-in for sign-off's (0.375 against sign-off's 0.380 ns on the narrow outline's validation run).
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as a release of over 10,000 cells leaves them out.
- The ECO times the nets it changes on placement estimates with the fitted layer RC, so it repairs with a margin (20% on slew and capacitance, 0.2 ns on setup); up to three more rounds, each timed on sign-off's extraction of the last routing, repair what is left under a 0.10 ns setup margin or over a limit.
- Yosys's `read_slang` takes a signed remainder in a constant function as unsigned. `rtl/occ_evidence.sv` casts around it, and the mutants check found it, because the design as Yosys read it failed the workload.
- Icarus cannot build the RTL, which uses member selects on arrays of structures and constant functions on structures, so the four-state simulation (`scripts/xcheck.sh`) runs on the final netlist. The scan shift simulation gives the kit's flop models a 100 ps clock-to-output in a generated copy, since without it Icarus lost bits behind the clock tree.
- The fabric-reset protection of the configuration transfer rests on its written argument, since zero-delay simulation cannot show metastability.
- The crossing check's model resolves only the first synchronizer stage, within 2 ns of the edge, so bits that land whole cycles apart under the full 7.27 and 10 ns bounds are not modelled, and each draw catches a changing bit about one time in twenty. Its monitor does not check the three counters or late and extra rises of `irq`, and accepts 0 for 17 fabric cycles after a fabric reset. In that window it accepts an older value only within the read age, where the interface also allows any value that the core held before or during the reset (*Interface*, Fabric reset), so a read after a longer fabric reset could fail it on correct behaviour; `test=crossing`'s fabric resets last 2 to 6 fabric cycles. `test=crossing` holds `map_out_ready` low across the edge at which the core enters reset, because the bench's `frame_done` check does not accept a frame whose last word moves at that edge (record: Status crossing).
- `test=fabric_reset` requires `IRQ_STATUS` to read 0 in the fourth transfer after the fabric reset's release, where the interface allows a value that the core held before or during the reset; the present RTL passes it (run cf9bb23). No check measures how long after a fabric reset the present values take to come through: the 17 fabric cycles are derived from the constrained crossing delays, as the read age is.
- The two clear bits of `IRQ_STATUS` cross as separate toggles, so a write of 3 can clear them in different core cycles (*Interface*, Interrupts). Each acts on its own pending bit, so no read shows a value that the core did not hold.
