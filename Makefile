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
# Empty until the outline is frozen: the floorplan then sizes the core from the synthesized area.
CORE_SIZE ?=
export CORE_SIZE

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place ci ci-flow early check-plan check-plan-fails clean FORCE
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
	@$(KEY) $@ $< flow/detail_place.tcl flow/setup.tcl $(SDC)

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
ci:
	signoff run signoff/dse.toml --only lock,design,bench
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-plan
	$(MAKE) check-plan-fails

ci-flow: place
	$(OPENROAD) flow/checks.tcl 2>&1 | tee $(LOGS)/checks.log

early: place
	signoff run signoff/dse.toml --early $(BUILD)/3_3_place.odb

check-plan: place
	$(OPENROAD) -python scripts/check_plan.py $(BUILD)/3_3_place.odb

# The deliberately bad case must fail the plan check.
check-plan-fails: place
	! $(OPENROAD) -python scripts/check_plan.py --case tests/cases/plan_bad.json $(BUILD)/3_3_place.odb

clean:
	rm -rf $(BUILD)

FORCE:
