# FINIAL-OCC occlusion classifier

The occlusion classifier of a 1080p frame-rate converter. For every 8x8 block of a frame (240 by 135 blocks) it scores the block's 5x5 neighbourhood of motion vectors for convergence and divergence, labels the block clear, covered or uncovered, filters that label over time against the previous frame's map with a hysteresis counter, and writes the new map back to frame memory. It takes one block per clock at 137.5 MHz in IHP SG13G2, as one flat hard block (`occ`, top module `occ_top`) with about 31,000 planned standard cells and ten SRAMs.

![Routed base outline](doc/occ_routed.png)

*Cells and macros of the routed base outline after the ECO (run base-r4 with `make eco`): six row-buffer SRAMs stacked in facing pairs at the north-west, four map banks in two facing pairs above the south edge, the hub pins on the south edge. Drawn from the final database by `flow/lib/image.tcl` and `scripts/layout_image.py`.*

**Status: not signed off.** RTL freeze stands at commit ac608f2: from there on every RTL change needs a reason from a report, a review or a failing test, and none has been made. The frozen RTL is placed, routed, repaired by a scripted ECO and streamed to GDS on the base outline (core 2,800 x 1,399 um), and `make signoff` has run on it. Sign-off fails on five checks: setup at the slow corner (-0.41 ns at 4 endpoints), slew and capacitance at the row buffers, clock-pin slew at typical, two structure items that want [[allow]] entries, and DRC where the row-buffer SRAMs stand back to back; the other 24 checks pass, LVS and IR drop among them. Every miss stands in `signoff/pending` with its figure, and the open items are listed below. Sign-off timing is flat timing, since the block is one level.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.27 ns, 5% OCV, extracted | WNS -0.41 ns, TNS -0.81 ns, 4 of 12,433 endpoints (func); shift mode +2.53 ns | base-r4 with ECO, sign-off |
| Hold, both corners | no miss | worst +0.026 ns (fast corner), no miss | base-r4 with ECO, sign-off |
| Row time | at most 260 cycles | 243 cycles | bench, test=workload |
| Latency, label rows 0 to 132 | at most 13 cycles | 13 cycles | bench, test=workload |
| Latency, label rows 133 and 134 | no target (conflict with raster order, see the specification) | 499 cycles | bench, test=workload |
| Standard cells as placed | about 31,000 | 52,162 | base-r4 with ECO, `scripts/measure.tcl` |
| Utilization, base outline | 43% | 42.67% (cells 0.861 mm2, SRAMs 0.810 mm2, core 3.917 mm2) | base-r4 with ECO, `scripts/measure.tcl` |
| Utilization, narrow outline | at most 48% | not run | |
| Static IR drop | 3% per rail (1.5% the block's share) | 0.21% (2.55 mV) at 146 mW | base-r4 with ECO, sign-off |
| Routing | no overflow, no violations, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antenna violations, nothing above Metal5 | base-r4 with ECO, sign-off |
| DRC and LVS | clean | LVS clean; DRC 3,417 markers of M2.b, M4.b and NW.b1, all at the two abutments of the row-buffer stack | base-r4 with ECO, sign-off |

Every figure names a run in `runs/runs.rst` or a run of the testbench (`signoff run signoff/occ.toml --only bench`). The sign-off figures are also in `runs/signoff.csv`. Timing rests on the kit's SRAM Liberty views, which have slow, typical and fast corners.

The testbench has eight runs, and its mutants check catches 27 of 30 mutants over all modules and 19 of 20 in control logic (90% and 95% in `make signoff` on base-r4). The survivors are carry bits of the weight product that no legal projection reaches, a fetch bit below the block grid, and a counter snapshot that only gets fresher (`tb/` and `runs/` say more). The runs together cover 99.9% of the RTL's lines and 99.7% of its branches (coverage run of this session), and pass on the synthesized and the final netlist from random and all-ones starts (gatesim).

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. `.ci/run` installs the few Debian packages that the scripts use.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs `signoff run signoff/occ.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The flow stage by stage, in `build/occ/base/`, to the GDS. A stage reruns only when the content of its inputs changes. |
| `make signoff` | Everything from a clean checkout: the flow to GDS, the project's own checks on the final database and netlist, and `signoff run signoff/occ.toml --record`, whose figures go into `runs/signoff.csv`. It takes about three hours on eight threads. |
| `make check-place` | The floorplan and scan check on the placed database. |
| `signoff run signoff/occ.toml` | The full sign-off. Only SIGNOFF PASS is signed off. `-D variant=NAME` judges the flow variant `build/occ/NAME/`. |

`build/` holds every result and is not committed. The flow pins its thread count (`NUM_CORES`, default 8), so a run repeats exactly.

## Checks of our own

`signoff` makes every sign-off check. The project's own scripts cover what it does not measure, and each was seen to fail on a bad input:

| Script | Holds | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, macro places and orientation (R0 or MX), halos, pin edges and order, the east strip, scan chains by domain, routing and supply layers | a database with one row buffer turned to R90 and `map_in_valid` moved into the strip, and one with a `fab_clk` flop at the head of chain 0 |
| `flow/lib/checks.tcl` (in `make check-place`) | unconstrained endpoints and constraints that match nothing, in both modes, illegal macros, unconnected supplies | a misspelled port in the SDC, a macro turned to R90, a cell with its VDD pin cut |
| `scripts/xcheck.sh` | no control output unknown after either reset, in four-state simulation (Icarus) | copies with the reset of `error_first` in `occ_ahb_regs` or of `frame_done` removed |
| `scripts/scan_shift.sh` (in `make signoff`) | each of the eight scan chains of the final netlist shifts its own pattern through unchanged, at the depth that the flow reported, one clock at a time (Icarus) | a copy with one chain one flop short, one with two scan inputs swapped, and a chain report that does not match the netlist |
| `scripts/measure.tcl` (in `make signoff`) | utilization as the plan defines it (cells without fill and decap, plus SRAMs, over the core), placed cells against the plan, port-register skew and clock arrivals at the registers and SRAMs | the trial core at 48.1% against 43%, a missing parasitics file, a clock net left out of the parasitics |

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
| `tests/` | test benches of the project's own checks, and `tests/cases/` for their inputs |

## Open items

- Sign-off misses on the base outline, each with its figure in `signoff/pending` and its cause in `runs/first_signoff.rst`. Setup misses by 0.41 ns at four endpoints after one ECO round. Slew is over the limit at 63 pins at the slow corner (SRAM inputs of the row buffers at up to 1.01 ns against 0.595 ns, and two staging registers at 3.74 ns), capacitance at 10, and clock-pin slew reaches 275 ps at typical at 29 staging registers. Two scan inputs have no input buffer. Six constant AHB read-data bits and eleven unread AHB inputs are features of the register map that want [[allow]] entries. DRC, below.
- DRC: every marker lies where two row-buffer SRAMs stand back to back. The floorplan puts the lower SRAM of one pair on the upper SRAM of the next, 0.08 um apart, and the macros' own Metal2, Metal4 and N-well shapes break spacing across that gap (NW.b1 needs 1.80 um). The stack needs a gap of a few micrometres between pairs, which moves every row buffer below the top pair and so needs the flow run again from the floorplan.
- The placed cell count is 1.7 times the planned 31,000 at the smallest candidate count that the architects accept (12). The delay-oriented mapping costs about 1.2 times the cells of the area mapping.
- The locked limit `cells = 62000` is twice the planned size, so sign-off's size check allows 93,000 cells. It stands in `signoff/pending` as `locked_cells_limit`, and `scripts/measure.tcl` reports the placed count against 31,000 instead.
- The locked `ir_drop_pct = 3` gives the block the whole 3% per rail, while the integration notes give it 1.5%. It stands in `signoff/pending` as `ir_drop_share`; the block's own drop is in the table above.
- The kit's extra DRC rules are left out of sign-off (`[decks] extra_rules = false`), as a release of over 10,000 cells leaves them out. On the run before the ECO they had not ended after an hour.
- The narrow revision and the hand-off views are not done. The flow puts the strip line at 94% of the core width, while the specification's narrow core gives up 6% of the die width and would end 0.9 um inside the east map-bank pair; one rule has to be chosen before the narrow floorplan is built.
- The ECO repairs on placement estimates for the nets it changes, which miss routing detours. On this run it took the slow corner from -1.68 to -0.41 ns (its own scaled extraction) in one round. A second round has not been run.
- SRAM clock pins arrive 0.12 ns after the mean of the registers at both corners (`scripts/measure.tcl`), above the 0.10 ns that the plan's SRAM budgets assume.
- Yosys's `read_slang` takes a signed remainder in a constant function as unsigned. `rtl/occ_evidence.sv` casts around it, and the mutants check found it, because the design as Yosys read it failed the workload.
- Icarus cannot build the RTL, which uses member selects on arrays of structures and constant functions on structures, so the four-state simulation (`scripts/xcheck.sh`) runs on the final netlist. The scan shift simulation gives the kit's flop models a 100 ps clock-to-output in a generated copy, since without it Icarus lost bits behind the clock tree.
- The fabric-reset protection of the configuration transfer rests on its written argument, since zero-delay simulation cannot show metastability.
