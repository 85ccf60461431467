# Occlusion classifier, base outline
export DESIGN_NAME = occ_top
export DESIGN_NICKNAME = occ
export PLATFORM = ihp-sg13g2

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/occ_pkg.sv $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/occ_func.sdc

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

# Synthesis
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7270
export SYNTH_SCRIPT = flow/lib/synth.tcl

# Floorplan
# The strip line lies at 94% of the base core width. The narrow outline ends there, so macros and pins
# are placed from it and not from the current east edge.
export STRIP_X = 2454.24
export DIE_AREA = 0 0 2620.32 1323.0
export CORE_AREA = 10.08 11.34 2610.24 1311.66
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
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = flow/occ/scan_stitch.tcl
export POST_RESIZE_TCL = flow/lib/repair_timing.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supplies.tcl

# Scan chains by clock
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = core_clk {0 1 2 3 4 5 6} fab_clk {7}
