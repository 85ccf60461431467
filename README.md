# FINIAL-OCC occlusion classifier

The occlusion classifier of a 1080p frame-rate converter. For every 8x8 block of a frame (240 by 135 blocks) it scores the block's 5x5 neighbourhood of motion vectors for convergence and divergence, labels the block clear, covered or uncovered, filters that label over time against the previous frame's map with a hysteresis counter, and writes the new map back to frame memory. It takes one block per clock at 137.5 MHz in IHP SG13G2, as one flat hard block (`occ`, top module `occ_top`) with 47,143 standard cells as placed and ten SRAMs. The requirements' first estimate was about 31,000 cells; the specification (Size) gives the measured count by class.

![Routed base outline](doc/occ_routed.png)

*Cells and macros of the routed base outline after the ECO (run base-r6 with `make eco`): six row-buffer SRAMs stacked in facing pairs at the north-west, 5 um apart back to back, four map banks in two facing pairs above the south edge, the hub pins on the south edge. Drawn from the final database by `flow/lib/image.tcl` and `scripts/layout_image.py`.*

**Status: not signed off.** `make signoff` on run base-r6 with the ECO (round 2, flow and ECO of commit 0f439e3) gives SIGNOFF OPEN for the base outline: 28 checks pass, DRC, LVS, setup and hold at every corner among them, and one item fails, the core clock's port-register skew at the slow corner (0.524 ns against 0.5 ns at three `vec_in` capture registers), which stands in `signoff/pending` with its cause. The narrow outline is placed and routed from the base's netlist, places and chains, and passes the pin comparison and the floorplan check, but its ECO and sign-off have not run. Release 1.0 is not declared. Sign-off timing is flat timing, since the block is one level.

RTL freeze was declared at commit ac608f2. The first sign-off (run base-r4) showed three RTL-deep paths, so the RTL changed once after freeze, at commit 61fd97a, with that report as its reason (`runs/rtl_timing.rst`). There has been no RTL change since.

## Targets and measured results

| Target | Limit | Measured, base outline | Run |
|---|---|---|---|
| Core clock, slow corner | 7.27 ns, 5% OCV, extracted | WNS +0.337 ns, no miss in 12,549 endpoints (func); shift mode +2.75 ns | base-r6 with the ECO, sign-off |
| Hold, every corner | no miss | worst +0.0175 ns (fast corner), no miss | base-r6 with the ECO, sign-off |
| Port-register skew | at most 0.5 ns | core clock 0.524 ns at the slow corner (3 of 142 port registers over, pending), 0.305 ns or less elsewhere; fabric clock 0.014 ns | base-r6 with the ECO, sign-off |
| Row time | at most 260 cycles | 243 cycles | bench, test=workload |
| Latency, label rows 0 to 132 | at most 13 cycles | 13 cycles | bench, test=workload |
| Latency, label rows 133 and 134 | no target (conflict with raster order, see the specification) | 499 cycles | bench, test=workload |
| Synthesized cells | at most 62,000 | 48,417 (37,775 without buffers and ties) | base-r6, sign-off's size check |
| Standard cells as placed | the measured count (first estimate about 31,000) | 47,178, by class in the specification, Size | base-r6 with the ECO, `scripts/measure.tcl` |
| Utilization, base outline | at most 43% | 41.71% (cells 0.823 mm2, SRAMs 0.810 mm2, core 3.917 mm2) | base-r6 with the ECO, `scripts/measure.tcl` and sign-off |
| Die area | at most 4,008,700 um2 | 4,008,692 um2 (2,820.48 x 1,421.28 um) | sign-off's goals |
| Utilization, narrow outline | at most 48% | not measured; 44.4% expected from the base's routed area *(estimate)* | |
| Static IR drop | 3% per rail | 0.18% (2.19 mV on VDD, 1.68 mV on VSS) at 138.2 mW, of which 49.3 mW in the clock network | base-r6 with the ECO, sign-off |
| Routing | no overflow, no violations, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations, nothing above Metal5 | base-r6 with the ECO, sign-off |
| DRC and LVS | clean | DRC clean (the kit's extra rules left out, as sign-off documents for over 10,000 cells); LVS clean | base-r6 with the ECO, sign-off |

Every figure names a run in `runs/runs.rst` or a run of the testbench (`signoff run signoff/occ.toml --only bench`). The sign-off figures are also in `runs/signoff.csv`. Timing rests on the kit's SRAM Liberty views, which have slow, typical and fast corners.

The testbench has eight runs, and its mutants check catches 27 of 30 mutants over all modules and 20 of 20 in control logic (`make signoff` on base-r6). The survivors are carry bits of the weight product that no legal projection reaches and a fetch bit below the block grid (`tb/` and `runs/` say more). The runs together cover 99.9% of the RTL's lines and 99.7% of its branches, and pass on the synthesized and the final netlist from random and all-ones starts (gatesim).

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. `.ci/run` installs the few Debian packages that the scripts use.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs `signoff run signoff/occ.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make eco` | The flow stage by stage, in `build/occ/base/`, to the GDS, and the scripted ECO on the routed database (`build/occ/base-eco/`). A stage reruns only when the content of its inputs changes. |
| `make <stage> VARIANT=narrow OUTLINE=flow/occ/outline_narrow.mk` | The same on the narrow outline, in `build/occ/narrow/`, from the base's synthesized netlist, cell places and scan chains. |
| `make signoff` | Everything from a clean checkout: both outlines through the flow and the ECO to GDS, the project's own checks on each final database and netlist, `signoff run` for each with `--record` (figures into `runs/signoff.csv`), and the hand-off views of both. About six hours on eight threads, most of it in detailed routing and sign-off. `make signoff-base` and `make signoff-narrow` do one outline each. |
| `make views VARIANT=...`, `make handoff VARIANT=...` | The hand-off views of one outline from its final database, with their check, and the copy of the small ones into `handoff/<outline>/`. |
| `make check-place` | The floorplan and scan check on the placed database. |
| `signoff run signoff/occ.toml` | The full sign-off of the base outline (`signoff/occ_narrow.toml` for the narrow one). Only SIGNOFF PASS is signed off. `-D variant=NAME` judges the flow variant `build/occ/NAME/`. |

`build/` holds every result and is not committed. The flow pins its thread count (`NUM_CORES`, default 8), so a run repeats exactly.

## Checks of our own

`signoff` makes every sign-off check. The project's own scripts cover what it does not measure, and each was seen to fail on a bad input:

| Script | Holds | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, macro places and orientation (R0 or MX), halos, the gap between back-to-back row-buffer SRAMs (at least 1.8 um, no rows), the strip rule on both outlines (every macro with its halo and every north and south pin at least the halo west of x = 2,640.96 um), the outline itself, pin edges and order, scan chains by domain, routing and supply layers | a database with one row buffer turned to R90 and `map_in_valid` moved into the strip, one with a `fab_clk` flop at the head of chain 0, base-r4's placement (gaps of 0.08 um, east bank pair in the strip), the narrow placement checked as the base outline, and one with a row in a gap |
| `flow/lib/checks.tcl` (in `make check-place`) | unconstrained endpoints and constraints that match nothing, in both modes, illegal macros, unconnected supplies | a misspelled port in the SDC, a macro turned to R90, a cell with its VDD pin cut |
| `scripts/xcheck.sh` | no control output unknown after either reset, in four-state simulation (Icarus) | copies with the reset of `error_first` in `occ_ahb_regs` or of `frame_done` removed |
| `scripts/scan_shift.sh` (in `make signoff`) | each of the eight scan chains of the final netlist shifts its own pattern through unchanged, at the depth that the flow reported, one clock at a time (Icarus) | a copy with one chain one flop short, one with two scan inputs swapped, and a chain report that does not match the netlist |
| `scripts/measure.tcl` (in `make signoff`) | utilization as the plan defines it (cells without fill and decap, plus SRAMs, over the core), the placed count in nine classes that must add up, port-register skew and clock arrivals at the registers and SRAMs | the trial core at 48.1% against 43%, a missing parasitics file, a clock net left out of the parasitics, a database with one buffer under a name that no class knows |
| `scripts/compare_pins.tcl` (in `make signoff-narrow`) | the north, south and west pins of the narrow outline's final database against the base's, pin by pin (name, layer, shape, place), the east pins on the moved edge, and every macro's master, place and orientation | a database with `map_in_data[0]` one track east, and one with a map bank one site west (written by `tests/cases/narrow_bad_databases.tcl`) |
| `scripts/check_views.tcl` (in `make views`) | each port group's worst setup and hold slack from the Liberty views, under a top that only instantiates the block, against the flat netlist with its SPEF, at three corners | a slow-corner view replaced by the fast one |
| `flow/lib/views_abstract.tcl` (in `make views`) | the abstract LEF's supply pins are VDD and VSS on TopMetal1 only, with every strap | a database with one VDD strap copied onto Metal5 |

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

Release 1.0 is to hold, for each outline, the GDS, the final netlist, SPEF at three corners, the abstract LEF, Liberty views at three corners, the mode SDCs and the pin file, built by `make signoff` from a clean checkout of the release commit, with both `signoff run signoff/occ.toml --release` and `signoff run signoff/occ_narrow.toml --release` passing. It is not declared: the base outline's sign-off result is given above and the narrow outline has not been signed off. A full `make signoff` takes about six hours on eight threads.

## Open items

- Base outline, `signoff/pending`: the core clock's port-register skew at the slow corner is 0.524 ns against 0.5 ns. Three `vec_in` capture registers (`beat[*]`) hang on leaves that the far-sink pass added below the gated clock of the vector port, which arrives late (its gate 0.41 ns, the leaf 0.26 ns at the slow corner). The next ECO round is to bypass or re-drive those leaves; it has not run. `scripts/measure.tcl` reads 0.491 ns for the same skew, because it takes the clock's mean without the driving cell that the SDC puts on `core_clk` (2.235 against sign-off's 2.305 ns), so it is not a stand-in for sign-off's figure.
- The narrow outline is placed and routed from the base's netlist, cell places and scan chains (narrow-r3), but its ECO, its sign-off (`signoff/occ_narrow.toml`, with the frozen pins, pin order and logic against the base) and the pin comparison have not run, and its hand-off views do not exist yet. Its first attempt with a placement of its own did not route globally (`runs/narrow_outline.rst`).
- Release 1.0 is not declared: neither outline has SIGNOFF PASS with `--release`. `handoff/base/` holds the base outline's small views from the run above, and the narrow outline has none.
- Utilization on the base outline is 41.7%, below the 43% that the outline was sized for. Shared tie cells (0.039 mm2) and the shorter clock tree (0.042 mm2) came after the outline was fixed. A smaller outline would need a new floorplan and a full run, so the outline stands as the one for 43% and within the die-area goal.
- Twenty clock buffers drive nothing: the far-sink pass after the tree moved all their registers to nearer leaves and left them in place. They cost area and a little clock power, and no check fails on them.
- SRAM clock pins arrive 0.54 ns after the register mean at the slow corner and 0.30 ns at the fast one (`scripts/measure.tcl`), above the 0.10 ns that the plan's SRAM budgets assume. Sign-off timing, which holds with it, rests on the kit's SRAM Liberty views.
- The path from the window centre to `u_evidence.e2_forward` was left in the RTL. A copy of the centre for every four candidates made the window-axis paths worse, and placement gave the path +1.41 ns.
- The Liberty views leave on-chip variation out of their input arcs (`write_timing_model` sets the SDC's derates aside), so with 5% derates they read the block's inputs up to 0.29 ns better than flat timing at the slow corner. The hand-off notes tell the chip to add that as uncertainty or to time the hub streams flat.
- The testbench's check of `map_in_ready` is loose: a deliberate fault in a scratch copy of the prior map's ready logic passed the workload and backpressure runs and failed only on edges.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as a release of over 10,000 cells leaves them out.
- The ECO times the nets it changes on placement estimates with the fitted layer RC, so it repairs with a margin (20% on slew and capacitance, 0.2 ns on setup).
- Yosys's `read_slang` takes a signed remainder in a constant function as unsigned. `rtl/occ_evidence.sv` casts around it, and the mutants check found it, because the design as Yosys read it failed the workload.
- Icarus cannot build the RTL, which uses member selects on arrays of structures and constant functions on structures, so the four-state simulation (`scripts/xcheck.sh`) runs on the final netlist. The scan shift simulation gives the kit's flop models a 100 ps clock-to-output in a generated copy, since without it Icarus lost bits behind the clock tree.
- The fabric-reset protection of the configuration transfer rests on its written argument, since zero-delay simulation cannot show metastability.
