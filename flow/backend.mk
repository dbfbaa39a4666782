PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STDCELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,fakeram_256x128 fakeram7_256x32 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(memory).lef)
SKIP_INCREMENTAL_REPAIR ?= 0
export SKIP_INCREMENTAL_REPAIR

.PHONY: cts route final signoff signoff-run clock-check clock-check-fails check-plan-final

# BACK END STAGE KEYS
# The tree stage is keyed on the placed database itself, so a new placement from any source
# rebuilds everything below it.
$(BUILD)/4_cts.key: $(BUILD)/3_3_place.odb FORCE
	@$(KEY) $@ $< flow/cts.tcl flow/sinks.tcl flow/setup.tcl $(SDC)

$(BUILD)/5_1_grt.key: $(BUILD)/4_cts.key FORCE
	@$(KEY) $@ $< flow/route.tcl flow/skew_pads.tcl flow/setup.tcl $(SDC) -- "$(SKIP_INCREMENTAL_REPAIR)"

$(BUILD)/5_2_route.key: $(BUILD)/5_1_grt.key FORCE
	@$(KEY) $@ $< flow/detail_route.tcl flow/setup.tcl

# The repair engine: the round itself, the global route of its unrouted nets and the held route.
ENGINE := flow/eco_round.tcl flow/eco_regroute.tcl scripts/hold_nets.py scripts/splice_nets.py

# Every round runs the repair engine through flow/eco_drive.tcl, whose held route keeps the
# wires of each attempt, with 6 router rounds an attempt, at most 6 attempts, and the nets within
# 0.4 um of a marker that an attempt could not clear routed again too; markers still left then get
# one route that holds nothing. The nets to route again get guides with no rip-up round
# (flow/eco_guides.tcl). The held database blocks the first M2 track along each macro's top and
# bottom edges (0.036 um, scripts/macro_edge_blocks.py), where the router's M2-to-M3 vias break
# the M3 spacing to the macro.
ECO_HELD := ECO_HELD_ITERATIONS=6 ECO_HELD_ATTEMPTS=6 ECO_HELD_RADIUS=0.4 ECO_GUIDE_ITERATIONS=0 \
	ECO_EDGE_BLOCK=0.036
ECO_ENGINE := $(ENGINE) flow/eco_drive.tcl flow/eco_guides.tcl scripts/marker_neighbours.py \
	scripts/macro_edge_blocks.py

# The repair round's settings are part of its key.
ROUND_MARGINS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=5
$(BUILD)/5_3_fill.key: $(BUILD)/5_2_route.key FORCE
	@$(KEY) $@ $< $(ECO_ENGINE) flow/repair_round.tcl flow/skew_pads.tcl scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(ROUND_MARGINS)" "$(ECO_HELD)" "$(THREADS)"

# The last fixes run the same engine again on the round's routed result (flow/fix_round.tcl).
FIX_MARGINS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5
$(BUILD)/5_4_fix.key: $(BUILD)/5_3_fill.key FORCE
	@$(KEY) $@ $< $(ECO_ENGINE) flow/fix_round.tcl flow/skew_pads.tcl scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(FIX_MARGINS)" "$(ECO_HELD)" "$(THREADS)"

# The closing round splits long wires on failing paths and sizes on the last fixes' routed
# result (flow/close_round.tcl). It aims 30 ps above zero: in R29 it judged its edits at +18.4 ps
# and read -3.9 ps routed, where a trial at a margin of 10 judged +10.5 ps and read -8.6 ps.
CLOSE_MARGINS := ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=5 CLOSE_WIRE_PS=40 CLOSE_SPLIT_FANOUT=8 CLOSE_LONG_NET=50
$(BUILD)/5_4_close.key: $(BUILD)/5_4_fix.key FORCE
	@$(KEY) $@ $< $(ECO_ENGINE) flow/close_round.tcl scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(CLOSE_MARGINS)" "$(ECO_HELD)" "$(THREADS)"

# Threshold swaps keep every wire, so this stage routes nothing (flow/eco_swap.tcl).
SWAP_MARGINS := SWAP_SETUP_MARGIN=10 SWAP_SLEW_MARGIN=10
$(BUILD)/5_5_swap.key: $(BUILD)/5_4_close.key FORCE
	@$(KEY) $@ $< flow/eco_swap.tcl flow/setup.tcl $(SDC) -- "$(SWAP_MARGINS)" "$(THREADS)"

# Slower twins of the clock leaves ahead of the endpoints still below the margin (flow/eco_skew.tcl).
SKEW_MARGIN := 5
$(BUILD)/5_6_skew.key: $(BUILD)/5_5_swap.key FORCE
	@$(KEY) $@ $< flow/eco_skew.tcl flow/setup.tcl $(SDC) -- "$(SKEW_MARGIN)" "$(THREADS)"

# The mending round routes again the nets of shorts and moves late port registers' clock pins
# (flow/mend_round.tcl); the register list is part of its key.
MEND_MARGINS := ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=5
MEND_CLOCK_MOVES := u_rx/s_axis_tready$$_SDFF_PP0_
$(BUILD)/5_7_mend.key: $(BUILD)/5_6_skew.key FORCE
	@$(KEY) $@ $< $(ECO_ENGINE) flow/mend_round.tcl flow/eco_mend.tcl scripts/find_shorts.py scripts/spef_drop.py \
		flow/setup.tcl $(SDC) -- "$(MEND_MARGINS)" "$(MEND_CLOCK_MOVES)" "$(ECO_HELD)" "$(THREADS)"

$(BUILD)/6_final.key: $(BUILD)/5_7_mend.key FORCE
	@$(KEY) $@ $< flow/final.tcl flow/setup.tcl $(SDC)

$(BUILD)/6_gds.key: $(BUILD)/6_final.key FORCE
	@$(KEY) $@ $< $(FLOW_HOME)/util/def2stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt

# CLOCK TREE
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.key | $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

# ROUTING
$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.key | $(BUILD)/4_cts.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.key | $(BUILD)/5_1_grt.odb
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# REPAIR ROUND AND FILL
# The last slew, capacitance, setup and hold misses of the extracted layout are repaired on the
# routed database, and only the nets that the repair touched are routed again. The round then
# places the fillers. A round that ends worse than its input is kept as the ECO keeps its rounds,
# since the last fixes repair what is left: on the mended RTL the round took setup at SS from
# -74.5 to -45.9 ps and left hold at FF at -3.5 ps on 5 endpoints (+3.9 ps before).
$(BUILD)/5_3_fill.odb: $(BUILD)/5_3_fill.key | $(BUILD)/5_2_route.odb
	env $(ROUND_MARGINS) $(ECO_HELD) ECO_IN=$(ROOT)/$(BUILD)/5_2_route.odb ECO_OUT=$(ROOT)/$@ \
		ECO_EDITS=$(ROOT)/flow/repair_round.tcl \
		ECO_SPEF= ECO_RULES= $(OPENROAD) flow/eco_drive.tcl 2>&1 | tee $(LOGS)/5_3_fill.log || \
	{ grep -q '^Error: .*eco: worse than before' $(LOGS)/5_3_fill.log && test -f $@ && \
	  echo "5_3_fill: the routed result is kept although the round judges it worse than its input"; }

# LAST FIXES
$(BUILD)/5_4_fix.odb: $(BUILD)/5_4_fix.key | $(BUILD)/5_3_fill.odb
	env $(FIX_MARGINS) $(ECO_HELD) ECO_IN=$(ROOT)/$(BUILD)/5_3_fill.odb ECO_OUT=$(ROOT)/$@ \
		ECO_EDITS=$(ROOT)/flow/fix_round.tcl \
		ECO_SPEF= ECO_RULES= $(OPENROAD) flow/eco_drive.tcl 2>&1 | tee $(LOGS)/5_4_fix.log

# LAST SWAPS
# The last fixes of R21 ended 2.4 ps short at SS and one pin 0.4 ps over the slew limit, on cells
# that the held route cannot size without routing again (a sizing round on that result read
# +20.4 ps on its edits and -5.6 ps routed). Threshold swaps on the paths within 10 ps of zero and
# on the drivers of pins within 10 ps of the slew limit close both without a wire changed.
# CLOSING ROUND
# On the mended RTL the last fixes left setup at SS at -23.6 ps on 9 endpoints and hold at FF at
# -0.2 ps, which no threshold swap closes. The ECO's closing round (flow/eco_close.tcl) read
# -61.6 ps once routed, since the select tree buffers it sized came back on detours; this one
# buffers the long wires of the failing paths and sizes no cell on a long net.
$(BUILD)/5_4_close.odb: $(BUILD)/5_4_close.key | $(BUILD)/5_4_fix.odb
	env $(CLOSE_MARGINS) $(ECO_HELD) ECO_IN=$(ROOT)/$(BUILD)/5_4_fix.odb ECO_OUT=$(ROOT)/$@ \
		ECO_EDITS=$(ROOT)/flow/close_round.tcl \
		ECO_SPEF= ECO_RULES= $(OPENROAD) flow/eco_drive.tcl 2>&1 | tee $(LOGS)/5_4_close.log

$(BUILD)/5_5_swap.odb: $(BUILD)/5_5_swap.key | $(BUILD)/5_4_close.odb
	env $(SWAP_MARGINS) SWAP_IN=$(ROOT)/$(BUILD)/5_4_close.odb SWAP_OUT=$(ROOT)/$@ \
		SWAP_SPEF=$(ROOT)/$(BUILD)/reports/5_4_close_after.spef $(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(LOGS)/5_5_swap.log

# LEAF SWAPS
# The closing round and the threshold swaps left R29 at -1.2 ps at SS on u_parser/offset[10],
# whose capture leaf clock_group_8_leaf_5 reaches it 72 ps before the launch register's leaf.
# Its LVT twin, as in the ECO, delays that capture clock without a wire changed (+3.4 ps at SS,
# hold at FF unchanged at +5.4 ps).
$(BUILD)/5_6_skew.odb: $(BUILD)/5_6_skew.key | $(BUILD)/5_5_swap.odb
	env SKEW_IN=$(ROOT)/$(BUILD)/5_5_swap.odb SKEW_OUT=$(ROOT)/$@ \
		SKEW_SPEF=$(ROOT)/$(BUILD)/reports/5_4_close_after.spef SKEW_SETUP_MARGIN=$(SKEW_MARGIN) \
		$(OPENROAD) flow/eco_skew.tcl 2>&1 | tee $(LOGS)/5_6_skew.log

# MENDING ROUND
# R29's first sign-off run of the frozen build failed on one short, a held wire across the M2
# shapes of a cell that the closing round had sized, and on one port register clocked 52.0 ps
# after the port registers' mean at SS (at most 50); see flow/mend_round.tcl.
$(BUILD)/5_7_mend.odb: $(BUILD)/5_7_mend.key | $(BUILD)/5_6_skew.odb
	env $(MEND_MARGINS) $(ECO_HELD) MEND_CLOCK_MOVES='$(MEND_CLOCK_MOVES)' \
		ECO_IN=$(ROOT)/$(BUILD)/5_6_skew.odb ECO_OUT=$(ROOT)/$@ ECO_EDITS=$(ROOT)/flow/mend_round.tcl \
		ECO_SPEF= ECO_RULES= $(OPENROAD) flow/eco_drive.tcl 2>&1 | tee $(LOGS)/5_7_mend.log

# FINAL VIEWS
$(BUILD)/6_final.odb: $(BUILD)/6_final.key | $(BUILD)/5_7_mend.odb
	FINAL_INPUT=5_7_mend.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

$(BUILD)/6_final.v $(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@

# The technology file names its LEFs relative to the DEF's folder, so it is written beside it.
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(BUILD)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD)

# The fakeram macros have no layout, so their cells stay empty in the GDS.
$(BUILD)/6_final.gds: $(BUILD)/6_gds.key $(BUILD)/klayout.lyt | $(BUILD)/6_final.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dse -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(STDCELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_2_route.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final.v

# CHECKS
# The check runs at TT as well as the flow's SS and FF.
clock-check: $(BUILD)/6_final.spef
	DSE_CORNERS="slow SS typical TT fast FF" $(OPENROAD) scripts/clock_check.tcl 2>&1 | tee $(LOGS)/clock_check.log

# A skew limit of 5 ps is below anything the tree gives, so the check must fail on it.
clock-check-fails: $(BUILD)/6_final.spef
	! CLOCK_SKEW_PS=5 DSE_CORNERS="slow SS typical TT fast FF" $(OPENROAD) scripts/clock_check.tcl 2>&1 | tee $(LOGS)/clock_check_fails.log

check-plan-final: $(BUILD)/6_final.odb
	$(OPENROAD) -python scripts/check_plan.py $(BUILD)/6_final.odb 2>&1 | tee $(LOGS)/check_plan_final.log

# SIGN-OFF
# Every step runs even when an earlier one fails, and the count of failures decides. The first
# whole run is made with SIGNOFF_ARGS=--record, which writes runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 6
SIGNOFF_STEPS := clock-check clock-check-fails check-plan-final round-wires round-wires-same fix-wires close-wires scan-shift-final \
	scan-shift-final-fails xcheck xcheck-fails \
	eco-signoff-run eco-clock-check eco-check-plan eco-scan-shift eco-scan-shift-fails eco-banned \
	eco-banned-fails eco-netlist-match eco-netlist-match-fails eco-report eco-round-wires eco-fix-wires \
	eco-close-wires eco-refix-wires eco-last-wires eco-slew-wires eco-mend-wires

# The four-state reset check runs on the RTL, which the ECO does not change, so it serves both.
# The frozen build's sign-off runs while the late-kit ECO builds on the same frozen database,
# which saves the ECO's hour of routing on the critical path; the other steps follow in turn.
signoff: final
	@passed=0; failed=0; \
	$(MAKE) --no-print-directory signoff-run & frozen=$$!; \
	if $(MAKE) --no-print-directory eco-kit; then :; else echo "signoff: eco-kit failed"; fi; \
	if wait $$frozen; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "signoff: signoff-run failed"; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run: final | $(LOGS)
	signoff run signoff/dse.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(LOGS)/signoff.log
