.PHONY: xcheck xcheck-fails scan-shift scan-shift-fails scan-shift-final scan-shift-final-fails

# FOUR-STATE RESET CHECK
xcheck: | $(LOGS)
	python3 scripts/xcheck/run_xcheck.py --work $(BUILD)/xcheck 2>&1 | tee $(LOGS)/xcheck.log

# Resets of one clk and one ring_clk cycle are shorter than the specification's, and must leave
# outputs unknown.
xcheck-fails: | $(LOGS)
	! python3 scripts/xcheck/run_xcheck.py --work $(BUILD)/xcheck_fails +core_reset_ns=1 +ring_reset_ns=5 \
		2>&1 | tee $(LOGS)/xcheck_fails.log

# SCAN SHIFT
# CI shifts the chains of the placed netlist, written out here. The final netlist has targets of
# its own, run by make signoff.
scan-shift: place | $(LOGS)
	mkdir -p $(BUILD)/scan_shift
	$(OPENROAD) scripts/scan_shift/write_netlist.tcl 2>&1 | tee $(LOGS)/scan_shift_netlist.log
	python3 scripts/scan_shift/run_scan_shift.py --work $(BUILD)/scan_shift $(BUILD)/scan_shift/3_3_place.v \
		2>&1 | tee $(LOGS)/scan_shift.log

# Two flops of chain 0 get each other's scan input in a copy of the netlist, and the chain
# table stays that of the real one, so the shift must break.
scan-shift-fails: scan-shift
	! python3 scripts/scan_shift/run_scan_shift.py --swap --work $(BUILD)/scan_shift_fails \
		$(BUILD)/scan_shift/3_3_place.v 2>&1 | tee $(LOGS)/scan_shift_fails.log

scan-shift-final: $(BUILD)/6_final.v | $(LOGS)
	python3 scripts/scan_shift/run_scan_shift.py --work $(BUILD)/scan_shift_final $(BUILD)/6_final.v \
		2>&1 | tee $(LOGS)/scan_shift_final.log

scan-shift-final-fails: $(BUILD)/6_final.v | $(LOGS)
	! python3 scripts/scan_shift/run_scan_shift.py --swap --work $(BUILD)/scan_shift_final_fails \
		$(BUILD)/6_final.v 2>&1 | tee $(LOGS)/scan_shift_final_fails.log

# SUPPLY STRAPS OVER THE SRAMS
# The pdn stage runs flow/strap_check.tcl itself. The bad case moves one narrow SRAM under a
# single pair of M5 straps, and the check must fail on it.
.PHONY: check-straps-fails
check-straps-fails: floorplan | $(LOGS)
	! $(OPENROAD) tests/cases/straps_bad_move.tcl 2>&1 | tee $(LOGS)/check_straps_fails.log

# WIRES KEPT BY THE REPAIR ROUND
# The round must reroute only the nets it touched. The routed database before the round is
# compared with the one after it, net by net; the same database compared with itself passes.
.PHONY: round-wires round-wires-same
round-wires: | $(LOGS)
	$(OPENROAD) -python scripts/wire_diff.py $(BUILD)/5_2_route.odb $(BUILD)/5_3_fill.odb \
		--touched $(BUILD)/reports/5_3_fill_rerouted.txt 2>&1 | tee $(LOGS)/round_wires.log

round-wires-same: | $(LOGS)
	$(OPENROAD) -python scripts/wire_diff.py $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.odb \
		--touched $(BUILD)/reports/5_3_fill_rerouted.txt 2>&1 | tee $(LOGS)/round_wires_same.log

# The same comparison for the last fixes, against the round's routed result.
.PHONY: fix-wires
fix-wires: | $(LOGS)
	$(OPENROAD) -python scripts/wire_diff.py $(BUILD)/5_3_fill.odb $(BUILD)/5_4_fix.odb \
		--touched $(BUILD)/reports/5_4_fix_rerouted.txt 2>&1 | tee $(LOGS)/fix_wires.log

# And for the closing round, against the last fixes' routed result.
.PHONY: close-wires
close-wires: | $(LOGS)
	$(OPENROAD) -python scripts/wire_diff.py $(BUILD)/5_4_fix.odb $(BUILD)/5_4_close.odb \
		--touched $(BUILD)/reports/5_4_close_rerouted.txt 2>&1 | tee $(LOGS)/close_wires.log
