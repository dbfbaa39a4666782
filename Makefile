SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build/dse
LOGS := $(BUILD)/logs
THREADS := 8
KEY := scripts/stage_key

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export BUILD_DIR := $(ROOT)/$(BUILD)
export DSE_ROOT := $(ROOT)

# SOURCES
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/dse.sdc

# SYNTHESIS
# The platform rewrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has
# no scan twin, and without it flops map to DFFHQN, which SDFH replaces.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/dse/base
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(ORFS_WORK) \
	NUM_CORES=$(THREADS) DSE_RTL="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"

# FLOORPLAN
# The outline is fixed at RTL freeze: a 1.6:1 die of 235.008 x 146.88 um, whose core holds the
# first synthesis at STASH_DEPTH 4 at 52.0%. An empty value sizes the core from the synthesized area.
CORE_SIZE ?= 230.688 142.56
export CORE_SIZE

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place ci function ci-flow early check-plan check-plan-fails check-plan-outline-fails check-parser-span units-picture tree-picture model clean FORCE
all: place

$(BUILD) $(LOGS):
	mkdir -p $@

# STAGE KEYS
$(BUILD)/1_synth.key: FORCE | $(BUILD)
	@$(KEY) $@ $(RTL) $(SDC) flow/config.mk -- "$(DONT_USE)" "$(THREADS)"

$(BUILD)/2_1_floorplan.key: $(BUILD)/1_synth.key FORCE
	@$(KEY) $@ $< flow/floorplan.tcl -- "$(CORE_SIZE)"

$(BUILD)/2_2_pins.key: $(BUILD)/2_1_floorplan.key FORCE
	@$(KEY) $@ $< flow/pins.tcl

$(BUILD)/2_3_macros.key: $(BUILD)/2_2_pins.key FORCE
	@$(KEY) $@ $< flow/macros.tcl

$(BUILD)/2_4_taps.key: $(BUILD)/2_3_macros.key FORCE
	@$(KEY) $@ $< flow/taps.tcl

$(BUILD)/2_5_pdn.key: $(BUILD)/2_4_taps.key FORCE
	@$(KEY) $@ $< flow/pdn.tcl

$(BUILD)/2_6_scan.key: $(BUILD)/2_5_pdn.key FORCE
	@$(KEY) $@ $< flow/scan_swap.tcl

$(BUILD)/3_1_global.key: $(BUILD)/2_6_scan.key FORCE
	@$(KEY) $@ $< flow/global_place.tcl flow/setup.tcl $(SDC)

$(BUILD)/3_2_stitch.key: $(BUILD)/3_1_global.key FORCE
	@$(KEY) $@ $< flow/scan_stitch.tcl

$(BUILD)/3_3_place.key: $(BUILD)/3_2_stitch.key FORCE
	@$(KEY) $@ $< flow/detail_place.tcl flow/sinks.tcl flow/setup.tcl $(SDC)

$(BUILD)/3_4_report.key: $(BUILD)/3_3_place.key FORCE
	@$(KEY) $@ $< flow/report.tcl flow/setup.tcl $(SDC)

# SYNTHESIS
$(BUILD)/1_synth.odb: $(BUILD)/1_synth.key | $(LOGS)
	rm -rf $(ORFS_WORK)
	$(ORFS) synth 2>&1 | tee $(LOGS)/1_synth.log > /dev/null
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/dse/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN STAGES
$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.key | $(BUILD)/1_synth.odb
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_pins.odb: $(BUILD)/2_2_pins.key | $(BUILD)/2_1_floorplan.odb
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(LOGS)/2_2_pins.log

$(BUILD)/2_3_macros.odb: $(BUILD)/2_3_macros.key | $(BUILD)/2_2_pins.odb
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(LOGS)/2_3_macros.log

$(BUILD)/2_4_taps.odb: $(BUILD)/2_4_taps.key | $(BUILD)/2_3_macros.odb
	$(OPENROAD) flow/taps.tcl 2>&1 | tee $(LOGS)/2_4_taps.log

$(BUILD)/2_5_pdn.odb: $(BUILD)/2_5_pdn.key | $(BUILD)/2_4_taps.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_5_pdn.log

$(BUILD)/2_6_scan.odb: $(BUILD)/2_6_scan.key | $(BUILD)/2_5_pdn.odb
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_6_scan.log

# PLACEMENT STAGES
$(BUILD)/3_1_global.odb: $(BUILD)/3_1_global.key | $(BUILD)/2_6_scan.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_2_stitch.key | $(BUILD)/3_1_global.odb
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_stitch.log

$(BUILD)/3_3_place.odb: $(BUILD)/3_3_place.key | $(BUILD)/3_2_stitch.odb
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_place.log

$(BUILD)/3_4_report.done: $(BUILD)/3_4_report.key | $(BUILD)/3_3_place.odb
	$(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/3_4_report.log
	touch $@

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_6_scan.odb
place: $(BUILD)/3_4_report.done

# CHECKS
CI_STEPS := function ci-flow early check-plan check-plan-fails check-plan-outline-fails check-straps-fails xcheck xcheck-fails scan-shift

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

function:
	signoff run signoff/dse.toml --only lock,design,bench,coverage,mutants

ci-flow: place
	$(OPENROAD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks.log

early: place
	signoff run signoff/dse.toml --early $(BUILD)/3_3_place.odb

check-plan: place
	$(OPENROAD) -python scripts/check_plan.py $(BUILD)/3_3_place.odb

# The deliberately bad case must fail the plan check.
check-plan-fails: place
	! $(OPENROAD) -python scripts/check_plan.py --case tests/cases/plan_bad.json $(BUILD)/3_3_place.odb

# The parser's register groups are held to 64 um in the plan, which the placement does not meet
# yet (R10). The check stays outside CI as a listed miss.
check-parser-span: place
	$(OPENROAD) -python scripts/check_plan.py --parser-span $(BUILD)/3_3_place.odb

# The R09 outline, sized from a 1.6:1 core, must fail the die's aspect.
check-plan-outline-fails: place
	! $(OPENROAD) -python scripts/check_plan.py --case tests/cases/plan_bad_outline.json $(BUILD)/3_3_place.odb

# The placed block in each unit's colour, with a legend (runs/units.png). Outside CI: it needs
# ImageMagick to turn the drawing into a PNG.
units-picture: place
	$(OPENROAD) -python scripts/units_picture.py $(BUILD)/3_3_place.odb $(BUILD)/reports/units.svg
	convert $(BUILD)/reports/units.svg -colors 64 runs/units.png

# The clock tree of the register-centre trial (flow/trials/clock_tree), drawn from a database that
# the trial's tree stage wrote.
TREE_ODB ?= $(BUILD)/4_1_tree.odb
tree-picture:
	mkdir -p $(BUILD)/reports
	$(OPENROAD) -python scripts/tree_picture.py $(TREE_ODB) $(BUILD)/reports/tree.svg
	convert $(BUILD)/reports/tree.svg -colors 64 runs/r27_tree.png

# PROTOCOL MODELS
# Outside CI: Debian's rumur generates the checkers.
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model model

-include flow/backend.mk
-include flow/checks.mk
-include flow/kit.mk
-include flow/views.mk

clean:
	rm -rf $(BUILD)

FORCE:
-include flow/eco.mk
-include flow/eco_kit.mk
