ECO_IN ?= $(BUILD)/5_2_route.odb
ECO_OUT ?= $(BUILD)/5_3_eco.odb
ECO_EDITS ?=
ECO_SPEF ?=
ECO_RULES ?=
ECO_SETUP_SEQUENCE ?= vt_swap
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 5
ECO_SLEW_MARGIN ?= 0
ECO_CAP_MARGIN ?= 0
ECO_MAX_MARKERS ?= 0
ECO_SETTINGS := ECO_SETUP_SEQUENCE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN \
	ECO_CAP_MARGIN ECO_MAX_MARKERS ECO_SPEF ECO_RULES
export ECO_IN ECO_OUT ECO_EDITS $(ECO_SETTINGS)

ECO_KEY := $(basename $(ECO_OUT)).key
ECO_LOG := $(dir $(ECO_OUT))logs/$(notdir $(basename $(ECO_OUT))).log

.PHONY: eco

# ECO ROUND
# The key covers the input database, the engine, the edits script and every setting, so a
# change to any of them runs the round again.
$(ECO_KEY): $(ECO_IN) FORCE
	@$(KEY) $@ $(ECO_IN) $(ENGINE) flow/setup.tcl $(SDC) $(ECO_EDITS) -- \
		"$(THREADS)" $(foreach setting,$(ECO_SETTINGS),"$($(setting))")

$(ECO_OUT): $(ECO_KEY)
	mkdir -p $(dir $(ECO_LOG))
	$(OPENROAD) flow/eco_round.tcl 2>&1 | tee $(ECO_LOG)

eco: $(ECO_OUT)
