# Tables through a scan test on a routed netlist, included by deselect.mk

SCAN_TABLES_DIR := $(BUILD_DIR)/scan_tables
SCAN_TABLES_NETLIST ?= $(BUILD_DIR)/deselect/flow/final.v
SCAN_TABLES_CHAINS ?= $(BUILD_DIR)/deselect/flow/reports/scan_chains.rpt
SCAN_TABLES_SEED ?= 1
SCAN_TABLES_TIMEOUT ?= 600
SCAN_TABLES_BENCH := tb/gate/scan_tables_tb.sv
SCAN_TABLES_MODELS := $(foreach m,$(SRAM_MASTERS),$(KIT_LIBS)/sky130_sram_macros/verilog/$(m).v) \
	$(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# One run of the bench: netlist, chain report, run folder
# A subshell, so that it can stand as one command in expect_check_failure.
# The run passes only with the simulator's exit 0, a last verdict line that
# reads SCAN TABLES PASS and no failure line. The kit's cell library sets
# `default_nettype none`, so the models come after the netlist.
scan_tables_run = ( \
	for input in $(1) $(2) $(SCAN_TABLES_BENCH) $(SCAN_TABLES_MODELS); do \
		test -f $$input || { echo "scan tables: missing $$input"; exit 1; }; \
	done; \
	mkdir -p $(3); \
	printf '%s\n' $(SCAN_TABLES_BENCH) $(1) $(SCAN_TABLES_MODELS) > $(3)/files.f; \
	rm -f $(3)/scan_tables.log; \
	start=$$(date +%s); \
	$(CHECK_SIM_ENV) timeout $(SCAN_TABLES_TIMEOUT) $(CHECK_SIMULATOR) --gate scan_tables_tb $(3)/files.f \
		$(3)/scan_tables.log +seed=$(SCAN_TABLES_SEED) +chains=$(2); \
	status=$$?; \
	echo "scan tables: $(1), seed $(SCAN_TABLES_SEED), $$(( $$(date +%s) - start )) s"; \
	test -f $(3)/scan_tables.log || { echo "scan tables: the simulator wrote no log"; exit 1; }; \
	grep '^step ' $(3)/scan_tables.log; \
	grep -E '^SCAN TABLES (WORD )?FAIL' $(3)/scan_tables.log; \
	if [ $$status -ne 0 ]; then \
		tail -n 20 $(3)/scan_tables.log; echo "scan tables: the simulator ended with exit $$status"; exit 1; fi; \
	verdict=$$(grep -E '^SCAN TABLES (PASS|FAIL)' $(3)/scan_tables.log | tail -n 1); \
	if [ "$$verdict" != "SCAN TABLES PASS" ] || grep -qE '^SCAN TABLES (WORD )?FAIL' $(3)/scan_tables.log; then \
		echo "scan tables: the bench did not end in SCAN TABLES PASS, see $(3)/scan_tables.log"; exit 1; fi; \
	echo "$$verdict" )

# The netlist is no prerequisite, so that the check never starts a layout
# build. A missing netlist or report fails the run.
.PHONY: scan-tables scan-tables-selftest
scan-tables:
	@$(call scan_tables_run,$(SCAN_TABLES_NETLIST),$(SCAN_TABLES_CHAINS),$(SCAN_TABLES_DIR)/run)

# Bad input
# The 1.0 layout of the ECO clocks its memories through shift and capture,
# so every memory must show changed words. The selftest's output goes to
# this check's own folder.
SCAN_TABLES_BAD_NETLIST := $(BUILD_DIR)/eco/flow/final.v
SCAN_TABLES_BAD_CHAINS := $(BUILD_DIR)/flow/reports/scan_chains.rpt
SCAN_TABLES_BAD_RUN = $(call scan_tables_run,$(SCAN_TABLES_BAD_NETLIST),$(SCAN_TABLES_BAD_CHAINS),$(SCAN_TABLES_DIR)/eco)

scan-tables-selftest: CHECKS_DIR = $(SCAN_TABLES_DIR)
scan-tables-selftest:
	$(call expect_check_failure,scan_tables_eco,$(SCAN_TABLES_BAD_RUN),^SCAN TABLES FAIL)

# The 1.1 layout keeps the tables, but leaves every memory selected with its
# clock stopped after its last access, so the sampled chip selects fail it.
SCAN_TABLES_MEMCLK_RUN = $(call scan_tables_run,$(BUILD_DIR)/memclk/flow/final.v,$(SCAN_TABLES_BAD_CHAINS),$(SCAN_TABLES_DIR)/memclk)

.PHONY: scan-tables-selftest-memclk
scan-tables-selftest-memclk: CHECKS_DIR = $(SCAN_TABLES_DIR)
scan-tables-selftest-memclk:
	$(call expect_check_failure,scan_tables_memclk,$(SCAN_TABLES_MEMCLK_RUN),^SCAN TABLES FAIL)
