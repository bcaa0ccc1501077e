# Clock nets against the non-default rule of the clock tree

CLOCK_NDR = python3 scripts/clock_ndr.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

.PHONY: clock-ndr-releases check-clock-ndr-selftest

# Releases, each against the layout that its ECO started from
clock-ndr-releases: $(CHECKS_DIR)/clock_ndr_memclk.txt $(CHECKS_DIR)/clock_ndr_deselect.txt
	cat $^

$(CHECKS_DIR)/clock_ndr_memclk.txt: $(MEMCLK_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.def scripts/clock_ndr.py
	$(CLOCK_NDR) --def $(MEMCLK_FLOW_DIR)/final.def --compare $(ECO_FLOW_DIR)/final.def --out $@

$(CHECKS_DIR)/clock_ndr_deselect.txt: $(DESELECT_FLOW_DIR)/final.def $(MEMCLK_FLOW_DIR)/final.def scripts/clock_ndr.py
	$(CLOCK_NDR) --def $(DESELECT_FLOW_DIR)/final.def --compare $(MEMCLK_FLOW_DIR)/final.def --out $@

# Bad inputs
check-clock-ndr-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(CLOCK_NDR) --def tests/cases/clock_ndr_good.def --require-rule --out $(CHECKS_DIR)/selftest/clock_ndr_good.txt
	$(call expect_check_failure,clock_ndr_dropped,$(CLOCK_NDR) --def tests/cases/clock_ndr_dropped.def \
		--compare tests/cases/clock_ndr_good.def --require-rule,^FAIL )
	$(call expect_check_failure,clock_ndr_tapered,$(CLOCK_NDR) --def tests/cases/clock_ndr_tapered.def --require-rule,^FAIL )
	$(call expect_check_failure,clock_ndr_moved,$(CLOCK_NDR) --def tests/cases/clock_ndr_moved.def \
		--compare tests/cases/clock_ndr_good.def --require-rule --allow-rerouted clk_core,^FAIL )
	$(call expect_check_failure,clock_ndr_unparsed,$(CLOCK_NDR) --def tests/cases/clock_ndr_unparsed.def,^FAIL )
	$(call expect_check_failure,clock_ndr_truncated,$(CLOCK_NDR) --def tests/cases/clock_ndr_truncated.def,^FAIL )
