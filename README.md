# FINIAL-OCC occlusion classifier

The occlusion classifier of a 1080p frame-rate converter. For every 8x8 block of a frame (240 by 135 blocks) it scores the block's 5x5 neighbourhood of motion vectors for convergence and divergence, labels the block clear, covered or uncovered, filters that label over time against the previous frame's map with a hysteresis counter, and writes the new map back to frame memory. It takes one block per clock at 137.5 MHz in IHP SG13G2, as one flat hard block (`occ`, top module `occ_top`) with about 31,000 planned standard cells and ten SRAMs.

![Placement of the base outline](doc/occ_placement.png)

*Placement of the base outline (run place-ab3-repair): six row-buffer SRAMs stacked in facing pairs at the north-west, four map banks in two facing pairs above the south edge, the hub pins on the south edge. Drawn by `scripts/layout_image.py`.*

**Status: not signed off.** The full design is placed at 7.27 ns on the planned floorplan, and the testbench and its mutants pass on the RTL. Placed timing is within 0.10 ns of the clock (TNS -0.09 ns). One run of the flow has reached GDS, on an intermediate RTL, to get the clock-tree, routing and final stages working, and no sign-off run has been made. The open items are listed below.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 7.27 ns at the slow corner, 5% OCV | WNS -0.05 ns (SRAM data input -0.10 ns), TNS -0.09 ns after placement | place-ab3-repair |
| Row time | at most 260 cycles | 243 cycles | bench, test=workload |
| Latency, label rows 0 to 132 | at most 13 cycles | 13 cycles | bench, test=workload |
| Latency, label rows 133 and 134 | no target (conflict with raster order, see the specification) | 499 cycles | bench, test=workload |
| Standard cells as placed | about 31,000 | 48,417 | place-ab3-repair |
| Utilization, base outline | 43% | 46.1% at placement on the trial core of 2,600 x 1,300 um, and 48.1% routed on an intermediate RTL | place-ab3-repair, route-1 |
| Utilization, narrow outline | at most 48% | not run | |
| Static IR drop | 3% per rail | not run | |
| Routing | no overflow, no violations, signals on Metal1 to Metal5 | 0 overflow, 0 router violations, 0 antennas, nothing above Metal5, on an intermediate RTL | route-1 |
| DRC and LVS (KLayout, Magic) | clean | not run | |

Every figure names a run in `runs/runs.rst` or a run of the testbench (`signoff run signoff/occ.toml --only bench`). Timing rests on the kit's SRAM Liberty views and on placement parasitics, so it is an estimate until extraction.

The testbench has eight runs, and its mutants check catches 27 of 30 mutants over all modules and 19 of 20 in control logic. The survivors are carry bits of the weight product that no legal projection reaches, a fetch bit below the block grid, and a counter snapshot that only gets fresher (`tb/` and `runs/` say more).

## Using the repository

Tools the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit at `$PDK_ROOT`. `.ci/run` installs the few Debian packages that the scripts use.

| Command | What it does |
|---|---|
| `make ci` | The test command. Runs `signoff run signoff/occ.toml --only lock,design,bench,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl`. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The flow stage by stage, in `build/occ/base/`, to the GDS. A stage reruns only when the content of its inputs changes. |
| `make check-place` | The floorplan and scan check on the placed database. |
| `signoff run signoff/occ.toml` | The full sign-off. Only SIGNOFF PASS is signed off. |

`build/` holds every result and is not committed. The flow pins its thread count (`NUM_CORES`, default 8), so a run repeats exactly.

## Checks of our own

`signoff` makes every sign-off check. The project's own scripts cover what it does not measure, and each was seen to fail on a bad input:

| Script | Holds | Seen to fail on |
|---|---|---|
| `scripts/check_floorplan.tcl` | utilization, macro places and orientation (R0 or MX), halos, pin edges and order, the east strip, scan chains by domain, routing and supply layers | a database with one row buffer turned to R90 and `map_in_valid` moved into the strip, and one with a `fab_clk` flop at the head of chain 0 |
| `flow/lib/checks.tcl` (in `make check-place`) | unconstrained endpoints and constraints that match nothing, in both modes, illegal macros, unconnected supplies | a misspelled port in the SDC, a macro turned to R90, a cell with its VDD pin cut |
| `scripts/xcheck.sh` | no control output unknown after either reset, in four-state simulation (Icarus) | copies with the reset of `error_first` in `occ_ahb_regs` or of `frame_done` removed |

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
| `scripts/` | the project's own checks |

## Open items

- Placed timing misses the core clock by 0.10 ns at three endpoints. The earlier misses of up to 4.5 ns were fixed in the RTL within the eleven edges of the plan, and the rest by repairing every violating endpoint at placement (`runs/rtl_timing.rst`).
- The placed cell count is half again the planned 31,000 at the smallest candidate count that the architects accept (12). The delay-oriented mapping costs about 1.2 times the cells of the area mapping.
- The locked limit `cells = 62000` is twice the planned size, so sign-off's size check allows 93,000 cells. It stands in `signoff/pending` as `locked_cells_limit`, and the placed count is measured by the flow instead.
- The flow's clock-tree, routing and final stages have run once, on an intermediate RTL (`runs/first_route.rst`). That run skipped the repair at global route, so its extracted timing (-6.69 ns) shows slew misses around the SRAMs, and the repair now in the flow has not run end to end. The full sign-off run, the outline for 43% utilization (about 12% more core area than the trial core), the narrow revision and the hand-off views are not done.
- Yosys's `read_slang` takes a signed remainder in a constant function as unsigned. `rtl/occ_evidence.sv` casts around it, and the mutants check found it, because the design as Yosys read it failed the workload.
- The four-state simulation (`scripts/xcheck.sh`) passes on the synthesized netlist of run place-ab3, but Icarus cannot build the RTL, which uses member selects on arrays of structures and constant functions on structures.
