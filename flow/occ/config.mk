# Occlusion classifier, base outline
export DESIGN_NAME = occ_top
export DESIGN_NICKNAME = occ
export PLATFORM = ihp-sg13g2

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/occ_pkg.sv $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/occ_func.sdc

# The flow leaves scan_en and test_mode free (see the SDC), and reads the SDC again after the clock tree,
# when the flow's own SDC_FILE is no longer set.
export FLOW_SCAN_FREE = 1
export FLOW_SDC = $(SDC_FILE)

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform bars sg13g2_slgcp_1, but the RTL's clock gates instantiate it. The list is otherwise the
# platform's, and the override keeps the platform's own append from putting the gate back.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# The flow's own metrics reports take minutes a stage, and the Makefile writes a summary of each stage instead.
export SKIP_REPORT_METRICS = 1

# Wire parasitics of every estimate
# The platform's layer values read half the Metal5 capacitance that sign-off extracts and a tenth of its via
# resistance, so global route saw up to 1.4 ns more setup slack than sign-off. Ours are fitted to sign-off's
# extraction and scaled by corner as sign-off scales it.
export LAYER_PARASITICS_FILE = flow/lib/layer_rc.tcl

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270
export SYNTH_SCRIPT = flow/lib/synth.tcl

# Floorplan
# Outline: die, core and the strip line, in a file of their own so that a new outline reuses the synthesized
# netlist
export OUTLINE ?= flow/occ/outline_base.mk
include $(OUTLINE)
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = flow/lib/tracks.tcl
export FASTROUTE_TCL = flow/lib/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/occ/scan_swap.tcl
export IO_CONSTRAINTS = flow/occ/pins.tcl
export MACRO_PLACEMENT_TCL = flow/occ/floorplan.tcl
export MACRO_ROW_HALO = 10
export TAPCELL_TCL = flow/lib/rows.tcl
export PDN_TCL = flow/occ/pdn.tcl

# Placement
# Timing-driven placement keeps a register next to the logic that feeds it. Without it, the E6 fetch registers sat
# 500 um from their drivers, halfway to the map banks, and missed the core clock by 1.2 ns after the tree.
export GPL_TIMING_DRIVEN = 1
# At a density of 0.60 the logic filled a third of the core and global routing overflowed where the row-buffer
# channels meet the window (read and write data of six SRAMs through three 100 um mouths), and 150 rounds did
# not clear it. At 0.45 it cleared within ten.
export PLACE_DENSITY = 0.45
# Every port's buffer stands beside its pin from global placement on (flow/lib/port_buffers.tcl).
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = flow/occ/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/occ/global_place.tcl
export PRE_RESIZE_TCL = flow/occ/fanout_trees.tcl
# Repair keeps a fifth of every limit in hand for the wire that routing adds beyond each stage's estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_RESIZE_TCL = flow/lib/repair_timing.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supplies.tcl

# Clock tree
# The kit's fanout limit of 8 binds clock nets too. Each SRAM's clock pins sit behind a buffer of their own,
# which the tree builder balances with the registers like a clock gate. After the tree, far sinks of the small
# unclustered nets get leaves of their own and late gated branches move up their delay chains. Timing is
# repaired once the port budgets can count from the built tree.
# Buffers 300 um apart in clusters of 100 um took the mean latency at the slow corner from 3.11 to 2.62 ns at
# the same spread, with a third fewer clock cells.
# A leaf buffer drives at most eight clock pins within 100 um, and sg13g2_buf_8 drives that at 0.09 ns of slew
# at the slow corner. Left to choose, the tree builder takes the strongest buffer, sg13g2_buf_16, for every leaf
# and dummy load as well as for the trunk. The trunk keeps it.
# CTS_ARGS replaces the flow's own arguments, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 -sink_clustering_buffer sg13g2_buf_8
export PRE_CTS_TCL = flow/occ/cts_macros.tcl
export POST_CTS_TCL = flow/occ/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03

# Global route
# Setup repair at global route is slow and can't close what the logic itself misses, so the flow's own
# repair is skipped and ours repairs slew, capacitance and hold on the routed lengths, at both corners.
# After the stock 30 congestion rounds one Metal3 edge at the mouth of a row-buffer channel was still over,
# and 50 rounds cleared it. The flow's antenna round has no margin for what detailed routing adds, so our
# own runs after the repair.
export PRE_GLOBAL_ROUTE_TCL = flow/lib/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/lib/global_route.tcl

# Detailed route and fill
# Signals stay on Metal1 to Metal5, TopMetal1 carries the grid and TopMetal2 belongs to the chip. Decap
# cells break the kit's rule M1.b, so the rows are filled with plain fill cells.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Scan chains by clock
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk {0 1 2 3 4 5 6} fab_clk {7}
