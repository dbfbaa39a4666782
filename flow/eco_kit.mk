# LATE-KIT ECO
# The frozen build stays as make builds it. The ECO starts from its final database in a folder
# of its own, with the updated kit standing in for the platform: a flow home whose asap7 is the
# kit, so that every script reads the kit's Liberty, layer RC and extraction rules unchanged.
ECO_BUILD := build/dse_eco
ECO_LOGS := $(ECO_BUILD)/logs
KIT_HOME := build/kit_home
# The ECO's held route takes up to 12 router rounds an attempt where the frozen build's rounds
# take 6. The first round routes some 1,860 nets, many of them in the channel between the frame
# store and the table SRAMs, where M4 is close to full. On R29's frozen build its first attempt
# read 2,879, 771, 580, 227, 169, 149 and 128 markers over 6 rounds, and 107, 90, 89, 81, 69 and
# 67 over the next 6, then 67 again; each later attempt of 6 rounds, which starts the router again
# on fewer nets among more held wires, had ended higher (91, 101, 167). The router stops at the
# first round without a marker, so the other rounds lose nothing by the higher limit.
ECO_KIT_HELD := $(filter-out ECO_HELD_ITERATIONS=%,$(ECO_HELD)) ECO_HELD_ITERATIONS=12
ECO_KIT_RUN = FLOW_HOME=$(abspath $(KIT_HOME)) BUILD_DIR=$(ROOT)/$(ECO_BUILD) $(ECO_KIT_HELD)
# The rounds after the first run the repair engine through flow/eco_kit_drive.tcl, whose route that
# holds nothing starts again after DRT-1231 (see there); the first round keeps flow/eco_drive.tcl,
# as the frozen build does.
ECO_KIT_ENGINE := $(filter-out flow/eco_drive.tcl,$(ECO_ENGINE)) flow/eco_kit_drive.tcl
KIT_FILES = $(KIT_DIR)/dont_use.txt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules

.PHONY: eco-kit eco-signoff-run eco-clock-check eco-check-plan eco-scan-shift eco-scan-shift-fails \
	eco-banned eco-banned-fails eco-report

$(ECO_LOGS):
	mkdir -p $@

$(KIT_HOME)/platforms/asap7: | $(KIT_DIR)/dont_use.txt
	mkdir -p $(KIT_HOME)/platforms
	ln -sfn ../../kit $@

# ECO STAGE KEYS
# New cells whose box, grown by 1 um, has M2 covered to 0.24 or more (the mean cover of the channel
# between the frame store and the table SRAMs, against 0.06 in the open core) get the routed
# nets over them routed again in the first round (scripts/crowded_nets.py).
ECO_CROWD := ECO_CROWD_FRACTION=0.24 ECO_CROWD_MARGIN=1.0
$(ECO_BUILD)/5_3_fill.key: FORCE | $(BUILD)/6_final.odb $(KIT_DIR)/dont_use.txt
	@$(KEY) $@ $(BUILD)/6_final.odb $(KIT_FILES) flow/eco_kit.tcl flow/eco_replace.tcl scripts/spef_drop.py \
		scripts/crowded_nets.py $(ECO_ENGINE) flow/setup.tcl $(SDC) -- "$(ECO_KIT_HELD)" "$(ECO_CROWD)" "$(THREADS)"

# The last fixes' settings are part of their key.
ECO_FIX_MARGINS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5
$(ECO_BUILD)/5_4_fix.key: $(ECO_BUILD)/5_3_fill.key FORCE
	@$(KEY) $@ $< flow/eco_fix.tcl flow/fix_round.tcl flow/skew_pads.tcl $(ECO_KIT_ENGINE) \
		scripts/detoured_nets.py scripts/spef_drop.py flow/setup.tcl $(SDC) -- "$(ECO_FIX_MARGINS)" "$(ECO_KIT_HELD)" "$(THREADS)"

# The closing rounds aim 30 ps above zero, since their routed result reads below their estimate
# (R29's frozen closing round: +18.4 ps judged, -3.9 ps routed; +10.5 and -8.6 ps at a margin
# of 10 in a trial), and split and size as the frozen build's closing round does.
ECO_CLOSE_MARGINS := ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=5 CLOSE_WIRE_PS=40 CLOSE_SPLIT_FANOUT=8 \
	CLOSE_LONG_NET=50
$(ECO_BUILD)/5_5_close.key: $(ECO_BUILD)/5_4_fix.key FORCE
	@$(KEY) $@ $< flow/eco_close.tcl flow/close_round.tcl $(ECO_KIT_ENGINE) scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(ECO_CLOSE_MARGINS)" "$(ECO_KIT_HELD)" "$(THREADS)"

# A second pass of both rounds on the closing round's result.
$(ECO_BUILD)/5_6_fix.key: $(ECO_BUILD)/5_5_close.key FORCE
	@$(KEY) $@ $< flow/eco_fix.tcl flow/fix_round.tcl flow/skew_pads.tcl $(ECO_KIT_ENGINE) \
		scripts/detoured_nets.py scripts/spef_drop.py flow/setup.tcl $(SDC) -- "$(ECO_FIX_MARGINS)" "$(ECO_KIT_HELD)" "$(THREADS)"

$(ECO_BUILD)/5_7_close.key: $(ECO_BUILD)/5_6_fix.key FORCE
	@$(KEY) $@ $< flow/eco_last.tcl flow/eco_close.tcl flow/close_round.tcl $(ECO_KIT_ENGINE) scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(ECO_CLOSE_MARGINS)" "$(ECO_KIT_HELD)" "$(THREADS)"

$(ECO_BUILD)/5_8_slew.key: $(ECO_BUILD)/5_7_close.key FORCE
	@$(KEY) $@ $< flow/eco_slew.tcl flow/eco_close.tcl flow/close_round.tcl $(ECO_KIT_ENGINE) scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(ECO_CLOSE_MARGINS)" "$(ECO_KIT_HELD)" "$(THREADS)"

ECO_SWAP_MARGIN := 5
ECO_SWAP_SLEW_MARGIN := 10
$(ECO_BUILD)/5_9_swap.key: $(ECO_BUILD)/5_8_slew.key FORCE
	@$(KEY) $@ $< flow/eco_swap.tcl flow/setup.tcl $(SDC) -- "$(ECO_SWAP_MARGIN)" "$(ECO_SWAP_SLEW_MARGIN)" "$(THREADS)"

$(ECO_BUILD)/5_10_mend.key: $(ECO_BUILD)/5_9_swap.key FORCE
	@$(KEY) $@ $< flow/eco_mend.tcl scripts/find_shorts.py $(ECO_KIT_ENGINE) scripts/spef_drop.py flow/setup.tcl $(SDC) \
		-- "$(ECO_CLOSE_MARGINS)" "$(ECO_KIT_HELD)" "$(THREADS)"

ECO_SKEW_MARGIN := 5
$(ECO_BUILD)/5_11_skew.key: $(ECO_BUILD)/5_10_mend.key FORCE
	@$(KEY) $@ $< flow/eco_skew.tcl flow/setup.tcl $(SDC) -- "$(ECO_SKEW_MARGIN)" "$(THREADS)"

$(ECO_BUILD)/6_final.key: $(ECO_BUILD)/5_11_skew.key FORCE
	@$(KEY) $@ $< flow/final.tcl flow/setup.tcl $(SDC)

# ECO ROUND
# Banned cells are replaced, then slew, capacitance, setup and hold are repaired under the raised
# capacitance, and only the touched nets are routed again. The replacement is not optional, as a
# repair is, so a routed result that the round judges worse than its input is kept, with the
# round's own figures in the log, and sign-off judges it against the same limits (R14 lost its
# only routed ECO database to that refusal).
$(ECO_BUILD)/5_3_fill.odb: $(ECO_BUILD)/5_3_fill.key | $(KIT_HOME)/platforms/asap7 $(ECO_LOGS)
	$(ECO_KIT_RUN) ECO_IN=$(ROOT)/$(BUILD)/6_final.odb ECO_OUT=$(ROOT)/$@ \
		ECO_EDITS=$(ROOT)/flow/eco_kit.tcl ECO_BAN_LIST=$(abspath $(KIT_DIR))/dont_use.txt $(ECO_CROWD) \
		ECO_SPEF= ECO_RULES= ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 \
		$(OPENROAD) flow/eco_drive.tcl 2>&1 | tee $(ECO_LOGS)/5_3_fill.log || \
	{ grep -q '^Error: .*eco: worse than before' $(ECO_LOGS)/5_3_fill.log && test -f $@ && \
	  echo "eco-kit: the routed ECO is kept although the round judges it worse than its input"; }

# LAST FIXES AND CLOSING ROUND ON THE ROUTED ECO
# The repair engine runs again on the ECO's routed result, each time timed on the result's
# own extraction. The last fixes (flow/eco_fix.tcl) route again the nets that the ECO's route laid
# far longer than the frozen build had them, swap thresholds, take hold buffers off failing paths,
# pad early capture groups and repair hold. The closing round (flow/eco_close.tcl) sizes the
# cells of the paths still failing and repairs hold. As in the ECO round, each keeps its routed
# result where it judges it worse than its input in some figure, with its own figures in the log,
# and sign-off judges the last: in R18 the last fixes took setup at SS from -116.4 to -44.2 ps and
# slew from 60 pins to 21, and were judged worse for hold at FF (-4.2 to -5.7 ps), which the
# closing round repairs.
#
# A second pass of both (5_6_fix, and 5_7_close with slew repair ahead of it, flow/eco_last.tcl)
# follows, since each round's own route costs it part of what it gained: in R18 the closing round judged its edits at +7.2 ps and read -29.5 ps once
# routed, the worst path again through u_parser/net9252 (107.1 um in the frozen build, 181.7 um
# after the ECO's route, 138.9 um after the last fixes). The second last fixes judge detours on
# every net that an earlier round routed again.
#
# $(call eco_pass,EDITS,INPUT,MARGINS,EXTRA SETTINGS,WHAT)
define eco_pass
	$(ECO_KIT_RUN) $(3) ECO_IN=$(ROOT)/$(ECO_BUILD)/$(2) ECO_OUT=$(ROOT)/$@ \
		ECO_EDITS=$(ROOT)/flow/$(1) ECO_SPEF= ECO_RULES= $(4) \
		$(OPENROAD) flow/eco_kit_drive.tcl 2>&1 | tee $(ECO_LOGS)/$(basename $(notdir $@)).log || \
	{ grep -q '^Error: .*eco: worse than before' $(ECO_LOGS)/$(basename $(notdir $@)).log && test -f $@ && \
	  echo "eco-kit: $(5) routed result is kept although the round judges it worse than its input"; }
endef

ECO_FROZEN_DB := ECO_FROZEN=$(ROOT)/$(BUILD)/6_final.odb

# The first round's routed nets are its touched nets and the nets beside new cells under crowded
# M2 (scripts/crowded_nets.py), which it routed again on purpose.
$(ECO_BUILD)/5_4_fix.odb: $(ECO_BUILD)/5_4_fix.key | $(ECO_BUILD)/5_3_fill.odb
	cat $(ECO_BUILD)/reports/5_3_fill_crowded.txt $(ECO_BUILD)/reports/5_3_fill_rerouted.txt | sort -u \
		> $(ECO_BUILD)/reports/5_3_fill_routed.txt
	$(call eco_pass,eco_fix.tcl,5_3_fill.odb,$(ECO_FIX_MARGINS),\
		$(ECO_FROZEN_DB) ECO_REROUTED=$(ROOT)/$(ECO_BUILD)/reports/5_3_fill_routed.txt,the last fixes')

$(ECO_BUILD)/5_5_close.odb: $(ECO_BUILD)/5_5_close.key | $(ECO_BUILD)/5_4_fix.odb
	$(call eco_pass,eco_close.tcl,5_4_fix.odb,$(ECO_CLOSE_MARGINS),,the closing round's)

$(ECO_BUILD)/5_6_fix.odb: $(ECO_BUILD)/5_6_fix.key | $(ECO_BUILD)/5_5_close.odb
	cut -d' ' -f1 $(ECO_BUILD)/reports/5_4_fix_detoured.txt | cat - $(ECO_BUILD)/reports/5_3_fill_routed.txt \
		$(ECO_BUILD)/reports/5_4_fix_rerouted.txt $(ECO_BUILD)/reports/5_5_close_rerouted.txt | sort -u \
		> $(ECO_BUILD)/reports/5_6_fix_earlier.txt
	$(call eco_pass,eco_fix.tcl,5_5_close.odb,$(ECO_FIX_MARGINS),\
		$(ECO_FROZEN_DB) ECO_REROUTED=$(ROOT)/$(ECO_BUILD)/reports/5_6_fix_earlier.txt,the second last fixes')

$(ECO_BUILD)/5_7_close.odb: $(ECO_BUILD)/5_7_close.key | $(ECO_BUILD)/5_6_fix.odb
	$(call eco_pass,eco_last.tcl,5_6_fix.odb,$(ECO_CLOSE_MARGINS),,the last round's)

# The slew that the design repair cannot mend on a routed database (flow/eco_slew.tcl).
$(ECO_BUILD)/5_8_slew.odb: $(ECO_BUILD)/5_8_slew.key | $(ECO_BUILD)/5_7_close.odb
	$(call eco_pass,eco_slew.tcl,5_7_close.odb,$(ECO_CLOSE_MARGINS),,the slew round's)

# Threshold swaps on the slew round's routed result, which need no routing (flow/eco_swap.tcl).
$(ECO_BUILD)/5_9_swap.odb: $(ECO_BUILD)/5_9_swap.key | $(ECO_BUILD)/5_8_slew.odb
	$(ECO_KIT_RUN) SWAP_IN=$(ROOT)/$(ECO_BUILD)/5_8_slew.odb SWAP_OUT=$(ROOT)/$@ \
		SWAP_SPEF=$(ROOT)/$(ECO_BUILD)/reports/5_8_slew_after.spef SWAP_SETUP_MARGIN=$(ECO_SWAP_MARGIN) \
		SWAP_SLEW_MARGIN=$(ECO_SWAP_SLEW_MARGIN) \
		$(OPENROAD) flow/eco_swap.tcl 2>&1 | tee $(ECO_LOGS)/5_9_swap.log

# The nets of each short that the held route laid without a router marker, found by overlapping
# shapes on one layer (scripts/find_shorts.py), routed again (flow/eco_mend.tcl).
$(ECO_BUILD)/5_10_mend.odb: $(ECO_BUILD)/5_10_mend.key | $(ECO_BUILD)/5_9_swap.odb
	$(call eco_pass,eco_mend.tcl,5_9_swap.odb,$(ECO_CLOSE_MARGINS),,the mending round's)

# Slower threshold twins of the clock leaf buffers ahead of the endpoints still below the margin,
# which delay their capture clocks without routing (flow/eco_skew.tcl).
$(ECO_BUILD)/5_11_skew.odb: $(ECO_BUILD)/5_11_skew.key | $(ECO_BUILD)/5_10_mend.odb
	$(ECO_KIT_RUN) SKEW_IN=$(ROOT)/$(ECO_BUILD)/5_10_mend.odb SKEW_OUT=$(ROOT)/$@ \
		SKEW_SPEF=$(ROOT)/$(ECO_BUILD)/reports/5_10_mend_after.spef SKEW_SETUP_MARGIN=$(ECO_SKEW_MARGIN) \
		$(OPENROAD) flow/eco_skew.tcl 2>&1 | tee $(ECO_LOGS)/5_11_skew.log

# FINAL VIEWS
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.key | $(ECO_BUILD)/5_11_skew.odb
	$(ECO_KIT_RUN) FINAL_INPUT=5_11_skew.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_LOGS)/6_final.log

$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb
	@test -f $@

$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(ECO_LOGS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(LAYOUT_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.key $(ECO_BUILD)/klayout.lyt | $(ECO_BUILD)/6_final.def
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dse -rd in_def=$(ECO_BUILD)/6_final.def \
		-rd in_files="$(STDCELL_GDS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/6_gds.log

eco-kit: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.v

# CHECKS ON THE ECO BUILD
eco-signoff-run: eco-kit | $(ECO_LOGS)
	signoff run signoff/dse_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(ECO_LOGS)/signoff.log

eco-clock-check: eco-kit | $(ECO_LOGS)
	$(ECO_KIT_RUN) DSE_CORNERS="slow SS typical TT fast FF" $(OPENROAD) scripts/clock_check.tcl \
		2>&1 | tee $(ECO_LOGS)/clock_check.log

eco-check-plan: eco-kit | $(ECO_LOGS)
	$(OPENROAD) -python scripts/check_plan.py --synth $(BUILD)/1_synth.odb $(ECO_BUILD)/6_final.odb \
		2>&1 | tee $(ECO_LOGS)/check_plan.log

eco-scan-shift: eco-kit | $(ECO_LOGS)
	python3 scripts/scan_shift/run_scan_shift.py --work $(ECO_BUILD)/scan_shift $(ECO_BUILD)/6_final.v \
		2>&1 | tee $(ECO_LOGS)/scan_shift.log

eco-scan-shift-fails: eco-kit | $(ECO_LOGS)
	! python3 scripts/scan_shift/run_scan_shift.py --swap --work $(ECO_BUILD)/scan_shift_fails \
		$(ECO_BUILD)/6_final.v 2>&1 | tee $(ECO_LOGS)/scan_shift_fails.log

eco-banned: eco-kit | $(ECO_LOGS)
	$(OPENROAD) -python scripts/banned_cells.py --list $(KIT_DIR)/dont_use.txt $(ECO_BUILD)/6_final.odb \
		2>&1 | tee $(ECO_LOGS)/banned_cells.log

# The frozen build still holds the banned cells, so the check must fail on it.
eco-banned-fails: $(BUILD)/6_final.odb | kit $(ECO_LOGS)
	! $(OPENROAD) -python scripts/banned_cells.py --list $(KIT_DIR)/dont_use.txt $(BUILD)/6_final.odb \
		2>&1 | tee $(ECO_LOGS)/banned_cells_frozen.log

# The ECO's routed netlist against the frozen one, with registers and macros paired by name.
.PHONY: eco-netlist-match eco-netlist-match-fails
eco-netlist-match: eco-kit | $(ECO_LOGS)
	python3 scripts/netlist_match.py --work $(ECO_BUILD)/netlist_match $(BUILD)/6_final.v $(ECO_BUILD)/6_final.v \
		2>&1 | tee $(ECO_LOGS)/netlist_match.log

# One AND2 in a flop's D cone becomes OR2 in a copy of the ECO netlist, so the proof must fail
# there, and fail on that point rather than on a tool or a file.
eco-netlist-match-fails: eco-kit | $(ECO_LOGS)
	! python3 scripts/netlist_match.py --mutate --work $(ECO_BUILD)/netlist_match_fails $(BUILD)/6_final.v \
		$(ECO_BUILD)/6_final.v 2>&1 | tee $(ECO_LOGS)/netlist_match_fails.log
	grep -q "^NETLIST MATCH FAIL: .* not proved equal" $(ECO_LOGS)/netlist_match_fails.log

# The change report against the frozen build, also written for runs/.
eco-report: eco-kit | $(ECO_LOGS)
	$(OPENROAD) -python scripts/eco_report.py --list $(KIT_DIR)/dont_use.txt --run "the late-kit ECO" \
		--out $(ECO_BUILD)/eco_changes.rst $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb \
		2>&1 | tee $(ECO_LOGS)/eco_report.log

# The ECO must keep every wire that it did not touch (see round-wires), in each of its rounds.
# The detoured nets that a last-fixes round routes again count as touched there.
define wire_diff
	$(OPENROAD) -python scripts/wire_diff.py $(1) $(ECO_BUILD)/$(2).odb --touched $(ECO_BUILD)/reports/$(3).txt \
		2>&1 | tee $(ECO_LOGS)/$(4).log
endef

define fix_touched
	cut -d' ' -f1 $(ECO_BUILD)/reports/$(1)_detoured.txt | cat - $(ECO_BUILD)/reports/$(1)_rerouted.txt \
		> $(ECO_BUILD)/reports/$(1)_touched.txt
endef

.PHONY: eco-round-wires eco-fix-wires eco-close-wires eco-refix-wires eco-last-wires eco-slew-wires \
	eco-mend-wires
# The nets beside new cells under crowded M2 that the first round routes again on purpose count as
# touched there.
eco-round-wires: | $(ECO_LOGS)
	cat $(ECO_BUILD)/reports/5_3_fill_crowded.txt $(ECO_BUILD)/reports/5_3_fill_rerouted.txt | sort -u \
		> $(ECO_BUILD)/reports/5_3_fill_routed.txt
	$(call wire_diff,$(BUILD)/6_final.odb,5_3_fill,5_3_fill_routed,round_wires)

eco-fix-wires: | $(ECO_LOGS)
	$(call fix_touched,5_4_fix)
	$(call wire_diff,$(ECO_BUILD)/5_3_fill.odb,5_4_fix,5_4_fix_touched,fix_wires)

eco-close-wires: | $(ECO_LOGS)
	$(call wire_diff,$(ECO_BUILD)/5_4_fix.odb,5_5_close,5_5_close_rerouted,close_wires)

eco-refix-wires: | $(ECO_LOGS)
	$(call fix_touched,5_6_fix)
	$(call wire_diff,$(ECO_BUILD)/5_5_close.odb,5_6_fix,5_6_fix_touched,refix_wires)

eco-last-wires: | $(ECO_LOGS)
	$(call wire_diff,$(ECO_BUILD)/5_6_fix.odb,5_7_close,5_7_close_rerouted,last_wires)

eco-slew-wires: | $(ECO_LOGS)
	$(call wire_diff,$(ECO_BUILD)/5_7_close.odb,5_8_slew,5_8_slew_rerouted,slew_wires)

# The mending round's two nets are routed globally on purpose, as the last fixes' detoured nets
# are, so they count as touched there.
eco-mend-wires: | $(ECO_LOGS)
	cat $(ECO_BUILD)/reports/5_10_mend_mend.txt $(ECO_BUILD)/reports/5_10_mend_rerouted.txt \
		> $(ECO_BUILD)/reports/5_10_mend_touched.txt
	$(call wire_diff,$(ECO_BUILD)/5_9_swap.odb,5_10_mend,5_10_mend_touched,mend_wires)
