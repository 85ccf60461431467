# Occlusion classifier: physical flow on OpenROAD-flow-scripts

DESIGN := occ
VARIANT ?= base
# Every run uses the same thread count, so that its results repeat.
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow

# Yosys's abc hangs with a long TMPDIR
export TMPDIR := /tmp

export VERILOG_FILES ?= rtl/occ_pkg.sv $(filter-out rtl/occ_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONFIG := flow/$(DESIGN)/config.mk
OUTLINE ?= flow/$(DESIGN)/outline_base.mk
export OUTLINE
SDC := constraints/$(DESIGN)_func.sdc
MODE_SDCS := $(wildcard constraints/$(DESIGN)_*.sdc)

WORK := build/$(DESIGN)/$(VARIANT)
RESULTS := $(WORK)/results
REPORTS := $(WORK)/reports
LOGS := $(WORK)/logs
STAMPS := $(WORK)/stamps

# The stock flow's stages run one after another in one call, so it takes one job at a time, under make -j too
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
  FLOW_VARIANT=$(VARIANT) WORK_HOME=build/$(DESIGN) NUM_CORES=$(NUM_CORES) \
  LOG_DIR=$(LOGS) OBJECTS_DIR=$(WORK)/objects REPORTS_DIR=$(REPORTS) RESULTS_DIR=$(RESULTS)
ifeq ($(VARIANT),narrow)
ORFS += POST_GLOBAL_PLACE_TCL=flow/occ/revision_place.tcl
endif

.PHONY: all synth floorplan place cts route final eco ci ci-sources ci-crossing ci-place ci-early ci-floorplan ci-narrow check-place clean FORCE \
  signoff signoff-floorplan signoff-measure signoff-scan signoff-xcheck
all: eco

# Stage inputs
# A stage runs again when the content of its inputs changes, whatever their dates. Each stage's list of
# input hashes sits beside its output, and the next stage's list takes it in. The list is first written to a file
# named with the shell's process number, since the two outlines' sign-off targets check the base's stamps side by side.
SYNTH_INPUTS := $(VERILOG_FILES) $(SDC) $(CONFIG) flow/lib/synth.tcl
FLOORPLAN_INPUTS := $(CONFIG) $(OUTLINE) flow/occ/floorplan.tcl flow/occ/pins.tcl flow/occ/pdn.tcl flow/occ/scan_swap.tcl \
  flow/lib/scan.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/rows.tcl
PLACE_INPUTS := $(CONFIG) flow/occ/pre_global_place.tcl flow/lib/port_buffers.tcl flow/occ/global_place.tcl flow/lib/share_ties.tcl flow/occ/scan_stitch.tcl flow/lib/scan.tcl flow/lib/fastroute.tcl flow/lib/repair_timing.tcl \
  flow/lib/supplies.tcl flow/occ/fanout_trees.tcl flow/lib/fanout_tree.tcl flow/lib/layer_rc.tcl \
  flow/occ/sram_pins.tcl
# The narrow outline keeps the base's cell places and scan chains
ifeq ($(VARIANT),narrow)
export PLACEMENT_FROM := build/$(DESIGN)/base/results/3_3_place_gp.odb
export SCAN_ORDER := build/$(DESIGN)/base/reports/scan_chains.txt
PLACE_INPUTS += flow/occ/revision_place.tcl flow/lib/copy_placement.tcl $(PLACEMENT_FROM) $(SCAN_ORDER)
endif
CTS_INPUTS := $(CONFIG) $(SDC) flow/occ/cts_macros.tcl flow/occ/cts_tree.tcl flow/occ/cts_repair.tcl flow/lib/macro_clocks.tcl \
  flow/lib/layer_rc.tcl
ROUTE_INPUTS := $(CONFIG) flow/lib/fastroute.tcl flow/lib/global_route.tcl flow/lib/layer_rc.tcl flow/lib/pin_diodes.tcl
FINAL_INPUTS := $(CONFIG)

define input_hashes
	@mkdir -p $(STAMPS)
	@{ echo "NUM_CORES=$(NUM_CORES)"; echo "FLOW_HOME=$(FLOW_HOME)"; sha256sum $(filter-out FORCE,$^); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

# The narrow outline takes the base's netlist (Narrow outline, below)
ifneq ($(VARIANT),narrow)
$(STAMPS)/synth.inputs: $(SYNTH_INPUTS) FORCE
	$(input_hashes)
endif

$(STAMPS)/floorplan.inputs: $(STAMPS)/synth.inputs $(FLOORPLAN_INPUTS) FORCE | $(RESULTS)/1_synth.odb
	$(input_hashes)

$(STAMPS)/place.inputs: $(STAMPS)/floorplan.inputs $(PLACE_INPUTS) FORCE | $(RESULTS)/2_floorplan.odb
	$(input_hashes)

$(STAMPS)/cts.inputs: $(STAMPS)/place.inputs $(CTS_INPUTS) FORCE | $(RESULTS)/3_place.odb
	$(input_hashes)

$(STAMPS)/route.inputs: $(STAMPS)/cts.inputs $(ROUTE_INPUTS) FORCE | $(RESULTS)/4_cts.odb
	$(input_hashes)

$(STAMPS)/final.inputs: $(STAMPS)/route.inputs $(FINAL_INPUTS) FORCE | $(RESULTS)/5_route.odb
	$(input_hashes)

# Stages
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

ifneq ($(VARIANT),narrow)
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.inputs
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cat $(REPORTS)/synth_cells.txt
endif

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	rm -f $(RESULTS)/2_*
	$(ORFS) do-floorplan
	$(call stage_summary,2_floorplan)
	$(call stage_image,2_floorplan)

$(RESULTS)/3_place.odb: $(STAMPS)/place.inputs
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	$(call stage_summary,3_place)
	$(call stage_image,3_place)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.inputs
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts
	$(call stage_summary,4_cts)

$(RESULTS)/5_route.odb: $(STAMPS)/route.inputs
	rm -f $(RESULTS)/5_* $(RESULTS)/route.guide
	$(ORFS) do-route
	$(call stage_summary,5_route)

# Fill cells go in with routing. The final stage extracts parasitics and streams the GDS.
$(RESULTS)/6_final.gds: $(STAMPS)/final.inputs
	rm -f $(RESULTS)/6_*
	$(ORFS) do-final
	$(ORFS) do-gds
	$(call stage_summary,6_final)
	$(call stage_image,6_final)

# ECO
# The last setup, hold, slew and capacitance misses are repaired on the routed database, with the final stage's
# extracted parasitics. Extraction in the ECO's own session would drop the router's patches, so it reads the final
# stage's database and parasitics and writes 6_1_fill.odb in a variant of its own, on which the final stage's
# report and GDS steps then run.
ECO_WORK := build/$(DESIGN)/$(VARIANT)-eco
ECO_RESULTS := $(ECO_WORK)/results
ECO_REPORTS := $(ECO_WORK)/reports
ECO_INPUTS := $(CONFIG) $(SDC) flow/lib/eco.tcl flow/lib/eco_clock.tcl flow/lib/eco_macro_pins.tcl flow/lib/eco_ports.tcl flow/lib/eco_drivers.tcl flow/lib/fastroute.tcl flow/lib/layer_rc.tcl flow/lib/pin_diodes.tcl
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(VARIANT)-eco LOG_DIR=$(ECO_WORK)/logs OBJECTS_DIR=$(ECO_WORK)/objects \
  REPORTS_DIR=$(ECO_REPORTS) RESULTS_DIR=$(ECO_RESULTS)

eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco.inputs: $(STAMPS)/final.inputs $(ECO_INPUTS) FORCE | $(RESULTS)/6_final.gds
	$(input_hashes)

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.inputs
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(ECO_RESULTS)
	$(ECO_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_extract ECO_ROUND=0
	$(ECO_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_ROUND=1
	$(ECO_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round2 ECO_ROUND=2
	$(ECO_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round3 ECO_ROUND=3
	$(ECO_ORFS) run RUN_SCRIPT=flow/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_round4 ECO_ROUND=4
	$(ECO_ORFS) do-6_report do-gds
	$(ECO_ORFS) run RUN_SCRIPT=flow/lib/summary.tcl RUN_LOG_NAME_STEM=6_final_summary STAGE=6_final \
	  REPORT=$(ECO_REPORTS)/6_final_summary.txt
	ODB=$(ECO_RESULTS)/6_final.odb SHAPES=$(ECO_REPORTS)/6_final_shapes.txt openroad -no_init -no_splash -exit flow/lib/image.tcl > /dev/null
	klayout -zz -r scripts/layout_image.py -rd shapes=$(ECO_REPORTS)/6_final_shapes.txt -rd image=$(ECO_REPORTS)/6_final.png

# Cells, utilization and slack of a stage's database
define stage_summary
	$(ORFS) run RUN_SCRIPT=flow/lib/summary.tcl RUN_LOG_NAME_STEM=$(1)_summary STAGE=$(1) \
	  REPORT=$(REPORTS)/$(1)_summary.txt
endef

# Picture of a stage's placement
define stage_image
	ODB=$(RESULTS)/$(1).odb SHAPES=$(REPORTS)/$(1)_shapes.txt openroad -no_init -no_splash -exit flow/lib/image.tcl > /dev/null
	klayout -zz -r scripts/layout_image.py -rd shapes=$(REPORTS)/$(1)_shapes.txt -rd image=$(REPORTS)/$(1).png
endef

# Continuous integration: the flow through placement, then the checks that stop a landing
# The flow's run target hides the tool's exit code, so the verdict is read from the log.
check-place: $(RESULTS)/3_place.odb
	@failed=""; \
	for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=flow/lib/checks.tcl RUN_LOG_NAME_STEM=check_$$mode ODB=$< MODE_SDC=$$sdc; \
	  grep -q '^Checks passed' $(LOGS)/check_$$mode.log || failed="$$failed $$sdc"; \
	done; \
	if [ -n "$$failed" ]; then echo "Checks failed with$$failed"; exit 1; fi

# Continuous integration
# Every step runs even after one has failed, and the last line counts them. A step that needs the placed
# database fails when there is none, and never starts the flow again.
CI_STEPS := ci-sources ci-crossing ci-antenna ci-place ci-early ci-floorplan ci-narrow
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-sources:
	signoff run signoff/occ.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/occ.ci

# Status and enable crossings with a synchronizer model whose first stage resolves late bits at random
ci-crossing:
	scripts/crossing_sim.sh --out build/crossing

# The strict antenna check on small layouts that it must fail and pass
ci-antenna:
	tests/antenna_cases.sh --out build/antenna_cases

ci-place: check-place

ci-early:
	@test -f $(RESULTS)/3_place.odb || { echo "No placed database at $(RESULTS)/3_place.odb"; exit 1; }
	signoff run signoff/occ.toml --early $(RESULTS)/3_place.odb

# The narrow outline's placement from the base's netlist, places and chains, with the same checks
ci-narrow:
	$(MAKE) --no-print-directory check-place VARIANT=narrow OUTLINE=flow/$(DESIGN)/outline_narrow.mk
	$(MAKE) --no-print-directory ci-floorplan VARIANT=narrow OUTLINE=flow/$(DESIGN)/outline_narrow.mk

ci-floorplan:
	@test -f $(RESULTS)/3_place.odb || { echo "No placed database at $(RESULTS)/3_place.odb"; exit 1; }
	ODB=$(RESULTS)/3_place.odb STAGE=placed FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl

# Sign-off
# The flow and the ECO to GDS from a clean checkout, the project's own checks on the final database and netlist, and the
# sign-off command in both modes, whose figures go into runs/signoff.csv. Every check runs even after one has
# failed, and the last line counts them.
SIGNOFF_STEPS := signoff-floorplan signoff-measure signoff-scan signoff-xcheck
# make signoff records sign-off's figures in runs/signoff.csv. A release run applies sign-off's release bars, under which an
# open item fails, and compares the figures with the committed record, which sign-off won't write in the same run, and the
# committed views with the ones just written: run make signoff, make handoff for each outline, commit runs/signoff.csv and
# handoff/, then run make signoff RELEASE=1 on a clean checkout of that commit.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory place VARIANT=base OUTLINE=$(BASE_OUTLINE) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -j2 signoff-layout-base signoff-layout-narrow || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -j4 signoff-views-base signoff-views-narrow signoff-antenna-base signoff-antenna-narrow \
	  || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -j2 signoff-base signoff-narrow || failed=$$((failed + 1)); \
	echo "Base, narrow, their views and sign-off: $$failed failed"; \
	[ $$failed -eq 0 ]

# The narrow outline starts from the base's netlist, cell places and chains, so the two outlines go through the
# flow side by side once the base is placed. Their views are written side by side, then both are signed off side by
# side, since sign-off compares the committed views with the ones just written.
# The strict antenna check of each GDS runs beside the views.
.PHONY: signoff-layout-base signoff-layout-narrow signoff-views-base signoff-views-narrow signoff-antenna-base \
  signoff-antenna-narrow signoff-antenna
signoff-layout-base:
	$(MAKE) --no-print-directory eco VARIANT=base OUTLINE=$(BASE_OUTLINE)

signoff-layout-narrow:
	$(MAKE) --no-print-directory eco VARIANT=narrow OUTLINE=$(NARROW_OUTLINE)

signoff-views-base:
	$(MAKE) --no-print-directory views VARIANT=base OUTLINE=$(BASE_OUTLINE)

signoff-views-narrow:
	$(MAKE) --no-print-directory views VARIANT=narrow OUTLINE=$(NARROW_OUTLINE)

signoff-antenna-base:
	$(MAKE) --no-print-directory signoff-antenna VARIANT=base OUTLINE=$(BASE_OUTLINE)

signoff-antenna-narrow:
	$(MAKE) --no-print-directory signoff-antenna VARIANT=narrow OUTLINE=$(NARROW_OUTLINE)

# Antennas on the final GDS with the metal and gates inside the macros, where a diode or driver protects a gate only
# from the metal that joins it (scripts/antenna_strict.sh)
ANTENNA_THREADS := 2
signoff-antenna:
	scripts/antenna_strict.sh --gds $(ECO_RESULTS)/6_final.gds --top occ_top --out $(ECO_WORK)/antenna \
	  --threads $(ANTENNA_THREADS)

signoff-base: eco
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Step $$step failed"; fi; \
	done; \
	signoff run signoff/occ.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || failed=$$((failed + 1)); \
	echo "$$passed of the project's checks passed, $$failed steps failed"; \
	[ $$failed -eq 0 ]

signoff-floorplan:
	ODB=$(ECO_RESULTS)/6_final.odb STAGE=final FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit \
	  scripts/check_floorplan.tcl

# Utilization, placed cells, port-register skew and clock arrivals of the final database
signoff-measure:
	rm -f $(ECO_REPORTS)/6_final_measure.txt
	$(ORFS) run RUN_SCRIPT=scripts/measure.tcl RUN_LOG_NAME_STEM=6_final_measure ODB=$(ECO_RESULTS)/6_final.odb SDC=$(SDC) \
	  SPEF_SLOW=$(ECO_RESULTS)/6_final.spef SPEF_FAST=$(ECO_RESULTS)/6_final.spef REPORT=$(ECO_REPORTS)/6_final_measure.txt
	@tail -n 1 $(ECO_REPORTS)/6_final_measure.txt | grep -q '^MEASURE PASS'

signoff-scan:
	scripts/scan_shift.sh --netlist $(ECO_RESULTS)/6_final.v --chains $(REPORTS)/scan_chains.txt --out $(ECO_WORK)/scan_shift

signoff-xcheck:
	scripts/xcheck.sh --netlist $(ECO_RESULTS)/6_final.v --out $(ECO_WORK)/xcheck

clean:
	rm -rf $(WORK) $(ECO_WORK)

# Narrow outline
# The second revision places and routes the base's synthesized netlist on the narrow outline. Its synthesis
# stage copies the base's results and their input hashes and never runs Yosys, so that both outlines start
# from one netlist. Its sign-off compares the kept pins and macros with the base's final database.
BASE_OUTLINE := flow/$(DESIGN)/outline_base.mk
NARROW_OUTLINE := flow/$(DESIGN)/outline_narrow.mk
BASE_WORK := build/$(DESIGN)/base
BASE_FINAL := build/$(DESIGN)/base-eco/results/6_final.odb
NARROW := VARIANT=narrow OUTLINE=$(NARROW_OUTLINE)

.PHONY: signoff-base signoff-narrow signoff-pins

ifeq ($(VARIANT),narrow)
ifneq ($(OUTLINE),$(NARROW_OUTLINE))
$(error The narrow variant is built with OUTLINE=$(NARROW_OUTLINE))
endif

$(STAMPS)/synth.inputs: FORCE
	@test -f $(BASE_WORK)/stamps/synth.inputs || { echo "No base netlist in $(BASE_WORK): make synth first"; exit 1; }
	@mkdir -p $(STAMPS)
	@cmp -s $(BASE_WORK)/stamps/synth.inputs $@ || { cp $(BASE_WORK)/stamps/synth.inputs $@; echo "Base netlist changed"; }

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.inputs
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(BASE_WORK)/results/1_* $(BASE_WORK)/results/clock_period.txt $(RESULTS)
	cp $(BASE_WORK)/reports/synth_* $(REPORTS)
endif

# North, south and west pins and the macros against the base's final database
signoff-pins:
	REFERENCE=$(BASE_FINAL) ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/compare_pins.tcl

# The same steps as signoff, on the narrow outline, with the pin comparison
signoff-narrow:
	$(MAKE) --no-print-directory eco VARIANT=base OUTLINE=$(BASE_OUTLINE)
	$(MAKE) --no-print-directory eco $(NARROW)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS) signoff-pins; do \
	  if $(MAKE) --no-print-directory $$step $(NARROW); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "Step $$step failed"; fi; \
	done; \
	signoff run signoff/$(DESIGN)_narrow.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || failed=$$((failed + 1)); \
	echo "$$passed of the project's checks passed, $$failed steps failed"; \
	[ $$failed -eq 0 ]

# Hand-off views
# Each outline is handed over with views written from the ECO stage's final database: GDS, netlist, abstract LEF,
# Liberty models and their minimum clock-to-output copies, SPEF at three corners, an SDC for each mode and corner,
# and the pin file. The small views are then copied into handoff/<outline>/, and the large ones are listed in a
# manifest with their size and SHA-256.
VIEWS := build/$(DESIGN)/$(VARIANT)-views
VIEWS_TOP := occ_top
VIEWS_CORNERS := slow typ fast
VIEWS_SDC := $(VIEWS)/$(DESIGN)_func_views.sdc
VIEWS_LARGE := $(VIEWS_TOP).gds $(VIEWS_TOP).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).spef) \
  $(VIEWS_TOP)_scan_chains.txt
VIEWS_SMALL := $(VIEWS_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).lib $(VIEWS_TOP)_$(corner)_min.lib) \
  $(foreach sdc,$(MODE_SDCS),$(foreach corner,$(VIEWS_CORNERS),$(basename $(notdir $(sdc)))_$(corner).sdc)) \
  $(VIEWS_TOP)_pins.csv manifest.txt
VIEWS_ENV := ODB=$(ECO_RESULTS)/6_final.odb VIEWS=$(VIEWS) DESIGN_NAME=$(VIEWS_TOP) VIEWS_SDC=$(VIEWS_SDC) \
  FLOW_HOME=$(FLOW_HOME)
VIEWS_OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# A session's log is shown only when it fails.
views_session = $(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) $(1) > $(VIEWS)/$(3).log 2>&1 || \
  { tail -n 20 $(VIEWS)/$(3).log; exit 1; }

.PHONY: views views-check handoff-sdc-check handoff
views:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "No final database at $(ECO_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/$(VIEWS_TOP).gds
	cp $(REPORTS)/scan_chains.txt $(VIEWS)/$(VIEWS_TOP)_scan_chains.txt
# write_timing_model counts the input ports' driving cell into every arc, so the models are written from a copy of
# the functional SDC without it.
	grep -v '^set_driving_cell ' $(SDC) > $(VIEWS_SDC)
	@test $$(grep -c '^set_driving_cell ' $(SDC)) -ge 1 && ! grep -q 'set_driving_cell' $(VIEWS_SDC) || \
	  { echo "$(SDC) must set the driving cell on lines of their own"; exit 1; }
	$(call views_session,flow/lib/views_extract.tcl,,extract)
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,flow/lib/views_model.tcl,CORNER=$$corner,model_$$corner); \
	done
# The hand-off SDCs read without sign-off's procedures: one for each mode and corner, with the mean register
# arrival resolved to a number.
	for sdc in $(MODE_SDCS); do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(call views_session,flow/lib/views_sdc.tcl,CORNER=$$corner MODE_SDC=$$sdc,sdc_$$(basename $$sdc .sdc)_$$corner); \
	  done; \
	done
	cat $(VIEWS)/sdc_*.log
	$(call views_session,flow/lib/views_abstract.tcl,,abstract)
	cat $(VIEWS)/abstract.log
	$(MAKE) --no-print-directory views-check
	$(MAKE) --no-print-directory handoff-sdc-check
	{ echo "# Large views of $(VIEWS_TOP), written by make views from $(ECO_RESULTS)/6_final.odb"; \
	  echo "# $$(sha256sum < $(ECO_RESULTS)/6_final.odb | cut -d ' ' -f 1)  source database"; \
	  echo "file,bytes,sha256"; \
	  for file in $(VIEWS_LARGE); do \
	    echo "$$file,$$(stat -c %s $(VIEWS)/$$file),$$(sha256sum < $(VIEWS)/$$file | cut -d ' ' -f 1)"; \
	  done; } > $(VIEWS)/manifest.txt
	cat $(VIEWS)/manifest.txt

# Each port's slack from the Liberty models against the flat netlist with its SPEF
views-check:
	$(VIEWS_ENV) THREADS=$(NUM_CORES) $(VIEWS_OPENROAD) scripts/check_views.tcl > $(VIEWS)/check.txt 2>&1; \
	  status=$$?; cat $(VIEWS)/check.txt; exit $$status

# Each port group's slack under the hand-off SDCs against the sign-off SDCs, on the flat netlist with its SPEF
handoff-sdc-check:
	$(VIEWS_ENV) MODE_SDCS="$(MODE_SDCS)" THREADS=$(NUM_CORES) $(VIEWS_OPENROAD) scripts/check_handoff_sdc.tcl \
	  > $(VIEWS)/check_sdc.txt 2>&1; status=$$?; cat $(VIEWS)/check_sdc.txt; exit $$status

# The small views go into handoff/<outline>/ once the check has passed, for the outline whose die they have.
OUTLINE_NAME = $(patsubst outline_%.mk,%,$(notdir $(OUTLINE)))
handoff:
	@tail -n 1 $(VIEWS)/check.txt 2>/dev/null | grep -q '^VIEWS CHECK PASS' || \
	  { echo "No passed views check in $(VIEWS)"; exit 1; }
	@tail -n 1 $(VIEWS)/check_sdc.txt 2>/dev/null | grep -q '^HANDOFF SDC PASS' || \
	  { echo "No passed hand-off SDC check in $(VIEWS)"; exit 1; }
	@die=$$(sed -n 's/^export DIE_AREA = //p' $(OUTLINE)); \
	  size=$$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;$$/\1 \2/p' $(VIEWS)/$(VIEWS_TOP).lef); \
	  echo "$$die $$size" | awk '{ exit !(NF == 6 && $$1 == 0 && $$2 == 0 && $$3 == $$5 && $$4 == $$6) }' || \
	  { echo "The views' die ($$size) is not the die of $(OUTLINE) ($$die)"; exit 1; }
	rm -rf handoff/$(OUTLINE_NAME)
	mkdir -p handoff/$(OUTLINE_NAME)
	cp $(addprefix $(VIEWS)/,$(VIEWS_SMALL)) handoff/$(OUTLINE_NAME)/
