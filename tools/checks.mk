# The project's own short checks, included by the Makefile after tools.mk

CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_THREADS ?= 3
CHECK_PLACED_NETLIST ?= $(BUILD_DIR)/flow/kgeo_placed.v
CHECK_CHAIN_REPORT ?= $(BUILD_DIR)/flow/reports/scan_chains.rpt

# Every check script reaches the simulator through this wrapper.
CHECK_SIMULATOR := tools/simulate.sh
CHECK_SIM_ENV := SIM_TOOL=$(SIM_TOOL) SIM_THREADS=$(CHECK_THREADS)

XSTATE_CHECK = $(CHECK_SIM_ENV) python3 scripts/xstate_check.py --simulator $(CHECK_SIMULATOR)
SCAN_CHECK = $(CHECK_SIM_ENV) python3 scripts/scan_shift.py --simulator $(CHECK_SIMULATOR)
DRIVER_CHECK = python3 scripts/macro_drivers.py --liberty $(SLOW_LIB) $(SRAM_LIBS) --macros $(SRAM_MASTERS)

.PHONY: checks checks-selftest check-xstate check-xstate-rtl check-xstate-synth check-xstate-placed \
	check-scan check-macro-drivers

checks: check-xstate check-scan check-macro-drivers

# Four-state reset
check-xstate: check-xstate-rtl check-xstate-synth check-xstate-placed

check-xstate-rtl:
	$(XSTATE_CHECK) --build $(CHECKS_DIR)/xstate_rtl

check-xstate-synth: $(SYNTH_NETLIST)
	$(XSTATE_CHECK) --netlist $(SYNTH_NETLIST) --build $(CHECKS_DIR)/xstate_synth

check-xstate-placed: $(CHECK_PLACED_NETLIST)
	$(XSTATE_CHECK) --netlist $(CHECK_PLACED_NETLIST) --build $(CHECKS_DIR)/xstate_placed

# Scan shift
check-scan: $(CHECK_PLACED_NETLIST) $(CHECK_CHAIN_REPORT)
	$(SCAN_CHECK) --netlist $(CHECK_PLACED_NETLIST) --chains $(CHECK_CHAIN_REPORT) --build $(CHECKS_DIR)/scan

# Memory input drivers
check-macro-drivers: $(SYNTH_NETLIST) $(CHECK_PLACED_NETLIST)
	$(DRIVER_CHECK) --expect 8 --netlist $(SYNTH_NETLIST)
	$(DRIVER_CHECK) --expect 8 --netlist $(CHECK_PLACED_NETLIST)

# Bad inputs
# Each case in tests/cases must fail its check with every line of its
# .expected file, and with no more failure lines (matching $(3)) than those.
define expect_check_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(2) > $(CHECKS_DIR)/selftest/$(1).out 2>&1; then \
		cat $(CHECKS_DIR)/selftest/$(1).out; echo "$(1): the check passed a bad input"; exit 1; fi
	@while IFS= read -r line; do \
		grep -qF -- "$$line" $(CHECKS_DIR)/selftest/$(1).out || { \
			cat $(CHECKS_DIR)/selftest/$(1).out; echo "$(1): no line reads '$$line'"; exit 1; }; \
	done < tests/cases/$(1).expected
	@found=$$(grep -cE -- '$(3)' $(CHECKS_DIR)/selftest/$(1).out); \
	expected=$$(grep -cE -- '$(3)' tests/cases/$(1).expected); \
	if [ "$$found" -ne "$$expected" ]; then \
		cat $(CHECKS_DIR)/selftest/$(1).out; echo "$(1): $$found failures where $$expected are expected"; exit 1; fi
	@echo "$(1): fails as expected"
endef

XSTATE_MUTANT := $(CHECKS_DIR)/selftest/xstate_count_unreset

checks-selftest:
	rm -rf $(XSTATE_MUTANT)
	mkdir -p $(XSTATE_MUTANT)
	cp -r design.json rtl $(XSTATE_MUTANT)/
	patch -s -d $(XSTATE_MUTANT) -p1 < tests/cases/xstate_count_unreset.patch
	$(call expect_check_failure,xstate_count_unreset,$(XSTATE_CHECK) --rtl-root $(XSTATE_MUTANT) \
		--build $(XSTATE_MUTANT)/run,XSTATE output)
	$(call expect_check_failure,scan_cut_chain,$(SCAN_CHECK) --netlist tests/cases/scan_cut_chain.v \
		--chains tests/cases/scan_cut_chain.rpt --build $(CHECKS_DIR)/selftest/scan_cut_chain_run,SCAN chain [0-9]+ length [0-9]+ FAIL)
	$(call expect_check_failure,macro_drivers_bad,$(DRIVER_CHECK) --netlist tests/cases/macro_drivers_bad.v,^FAIL )
