VIEWS_BUILD ?= $(BUILD)
VIEWS_OUT ?= $(VIEWS_BUILD)/views
VIEWS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_RULES ?= $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_LOGS := $(VIEWS_OUT)/logs
VIEWS_CORNERS := SS TT FF

# The build's files are named by absolute path, so that make never reaches the flow's rules for
# them. Views are written from whatever the build holds and never start a stage.
VIEWS_SOURCE := $(abspath $(VIEWS_BUILD))
VIEWS_ODB := $(VIEWS_SOURCE)/6_final.odb

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/dse_$(corner).spef)
VIEWS_SDC := $(foreach mode,func shift model,$(VIEWS_OUT)/dse_$(mode).sdc)
VIEWS_LIB := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/dse_$(corner).lib)
VIEWS_FILES := $(VIEWS_OUT)/dse.gds $(VIEWS_OUT)/dse.lef $(VIEWS_OUT)/dse.v $(VIEWS_OUT)/dse_pg.v \
	$(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIB)

VIEWS_RUN = VIEWS_BUILD=$(VIEWS_SOURCE) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	VIEWS_PLATFORM=$(abspath $(VIEWS_PLATFORM)) VIEWS_RULES=$(abspath $(VIEWS_RULES)) \
	$(OPENROAD) flow/views.tcl
VIEWS_CHECK = $(OPENROAD) -python flow/views_check.py --views $(VIEWS_OUT) --build $(VIEWS_SOURCE) \
	--platform $(abspath $(VIEWS_PLATFORM))

.PHONY: views views-one views-fails

$(VIEWS_LOGS):
	mkdir -p $@

# LAYOUT
$(VIEWS_OUT)/dse.gds: $(VIEWS_SOURCE)/6_final.gds | $(VIEWS_LOGS)
	cp $< $@

$(VIEWS_OUT)/dse.lef: $(VIEWS_ODB) flow/views.tcl | $(VIEWS_LOGS)
	VIEWS_STEP=lef $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOGS)/lef.log

# NETLISTS
$(VIEWS_OUT)/dse.v $(VIEWS_OUT)/dse_pg.v &: $(VIEWS_ODB) flow/views.tcl | $(VIEWS_LOGS)
	VIEWS_STEP=netlist $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOGS)/netlist.log

# PARASITICS
$(VIEWS_SPEF) &: $(VIEWS_ODB) $(VIEWS_RULES) flow/views.tcl | $(VIEWS_LOGS)
	VIEWS_STEP=spef $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOGS)/spef.log

# CONSTRAINTS
# func and shift are the sign-off modes. model is the flow's own reading without driving
# cells, from which the timing models are written.
$(VIEWS_OUT)/dse_%.sdc: $(VIEWS_SPEF) $(SDC) flow/views.tcl | $(VIEWS_LOGS)
	VIEWS_STEP=sdc VIEWS_MODE=$* $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log

# TIMING MODELS
$(VIEWS_OUT)/dse_%.lib: $(VIEWS_OUT)/dse_%.spef $(VIEWS_OUT)/dse_model.sdc flow/views.tcl | $(VIEWS_LOGS)
	VIEWS_STEP=liberty VIEWS_CORNER=$* $(VIEWS_RUN) 2>&1 | tee $(VIEWS_LOGS)/liberty_$*.log

# CHECKS
views-one: $(VIEWS_FILES)
	$(VIEWS_CHECK) 2>&1 | tee $(VIEWS_LOGS)/check.log

# BOTH BUILDS
# The frozen build's views come from the installed platform, the ECO build's from the updated
# kit, whose extraction rules carry the raised capacitance.
views:
	$(MAKE) --no-print-directory views-one
	$(MAKE) --no-print-directory views-one VIEWS_BUILD=$(ECO_BUILD) \
		VIEWS_PLATFORM=$(KIT_HOME)/platforms/asap7 VIEWS_RULES=$(KIT_DIR)/rcx_patterns.rules

# An SDC that still sources the sign-off helper names a path outside the repository, so the
# check must fail on it.
views-fails: | $(VIEWS_LOGS)
	! $(VIEWS_CHECK) --only sdc --sdc func=tests/cases/views_sdc_outside.sdc 2>&1 \
		| tee $(VIEWS_LOGS)/check_fails.log
	grep -q "FAIL sdc: func: names no path outside the repository, line [0-9]* /opt/" \
		$(VIEWS_LOGS)/check_fails.log
