# The project's own checks on the 90 MHz grade, included by the Makefile after grade90/grade90.mk

GRADE_CHECKS_DIR := $(BUILD_DIR)/checks_$(GRADE_NAME)
GRADE_CHAINS := $(GRADE_REPORT_DIR)/scan_chains.rpt
GRADE_LIMITS ?= signoff/$(GRADE_SIGNOFF_NAME).limits.toml
GRADE_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(GRADE_SIGNOFF_NAME)
CHECK_FLOORPLAN_GRADE = python3 scripts/check_floorplan.py --lef $(LEF_FILES) \
	--flow flow/floorplan.tcl flow/place.tcl flow/reports.tcl --limits $(GRADE_LIMITS)

.PHONY: grade90-check-withdrawn grade90-check-floorplan grade90-check-floorplan-placed grade90-clock-report \
	grade90-check-xstate grade90-check-scan grade90-check-macro-drivers grade90-check-macro-drivers-selftest \
	grade90-check-macro-drivers-selftest-memclk grade90-memory-timing grade90-scan-tables grade90-bench-figures grade90-checks grade90-signoff-run

# Withdrawn cells in the synthesized netlist and the layout
grade90-check-withdrawn: $(GRADE_SYNTH_NETLIST) $(GRADE_FINAL_VIEWS) $(ECO_KIT_DIR)/withdrawn.txt
	$(CHECK_WITHDRAWN) --netlist $(GRADE_SYNTH_NETLIST) --netlist $(GRADE_FLOW_DIR)/7_final.v \
		--def $(GRADE_FLOW_DIR)/7_final.def

# Outline, pins, memories and chains; utilization against the routed bounds
grade90-check-floorplan: $(GRADE_FINAL_VIEWS) $(GRADE_CHAINS)
	$(CHECK_FLOORPLAN_GRADE) --stage routed --def $(GRADE_FLOW_DIR)/7_final.def --pin-order $(PIN_ORDER) \
		--chains $(GRADE_CHAINS)

grade90-check-floorplan-placed: $(GRADE_FLOW_DIR)/kgeo_placed.def $(GRADE_CHAINS)
	$(CHECK_FLOORPLAN_GRADE) --stage placed --def $(GRADE_FLOW_DIR)/kgeo_placed.def --pin-order $(PIN_ORDER) \
		--chains $(GRADE_CHAINS)

# Clock trees at every corner and mode, and the tree's rule on every clock net
grade90-clock-report: $(GRADE_FINAL_VIEWS) $(GRADE_FLOW_DIR)/5_cts.def scripts/clock_report.tcl scripts/clock_ndr.py $(GRADE_SDC_FILES)
	@mkdir -p $(GRADE_CHECKS_DIR)
	$(GRADE_ENV) REPORTS_DIR=$(GRADE_CHECKS_DIR) SDC_PREFIX=kgeo_90_ INPUT_DB=$(GRADE_FLOW_DIR)/7_final.odb \
		SPEF_PREFIX=$(GRADE_FLOW_DIR)/kgeo_ $(CLOCK_REPORT) > $(GRADE_CHECKS_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(GRADE_CHECKS_DIR)/clock_report.log; exit 1; }
	@cat $(GRADE_CHECKS_DIR)/clock_report.txt
	$(CLOCK_NDR) --def $(GRADE_FLOW_DIR)/7_final.def --compare $(GRADE_FLOW_DIR)/5_cts.def --require-rule \
		--out $(GRADE_CHECKS_DIR)/clock_ndr.txt

# Four-state reset of the RTL, the synthesized netlist and the layout
grade90-check-xstate: $(GRADE_RTL_FILES) $(GRADE_SYNTH_NETLIST) $(GRADE_FINAL_VIEWS)
	$(XSTATE_CHECK) --rtl-root $(GRADE_DIR) --build $(GRADE_CHECKS_DIR)/xstate_rtl
	$(XSTATE_CHECK) --netlist $(GRADE_SYNTH_NETLIST) --build $(GRADE_CHECKS_DIR)/xstate_synth
	$(XSTATE_CHECK) --netlist $(GRADE_FLOW_DIR)/7_final.v --build $(GRADE_CHECKS_DIR)/xstate_final

# Scan shift through every chain of the layout
grade90-check-scan: $(GRADE_FINAL_VIEWS) $(GRADE_CHAINS)
	$(SCAN_CHECK) --netlist $(GRADE_FLOW_DIR)/7_final.v --chains $(GRADE_CHAINS) --build $(GRADE_CHECKS_DIR)/scan

# Memory inputs from flops, clock gates with the release 1.2 enable
# Synthesis builds the enable from its own cells, so the check proves its
# function rather than the ECO's one and-or-invert cell.
grade90-check-macro-drivers: $(GRADE_SYNTH_NETLIST) $(GRADE_FINAL_VIEWS)
	$(DRIVER_CHECK) --gated-clock --deselect-function --expect 8 --netlist $(GRADE_SYNTH_NETLIST)
	$(DRIVER_CHECK) --gated-clock --deselect-function --expect 8 --netlist $(GRADE_FLOW_DIR)/7_final.v

# Bad inputs: the function's faults, a reset bypass on the wrong select, and
# the release 1.1 layout, whose enable has no deselect term
grade90-check-macro-drivers-selftest:
	$(call expect_check_failure,macro_drivers_deselect_function,$(DRIVER_CHECK) --gated-clock --deselect-function \
		--netlist tests/cases/macro_drivers_deselect_function.v,^FAIL )
	$(call expect_check_failure,macro_drivers_deselect_function_reset,$(DRIVER_CHECK) --gated-clock \
		--deselect-function --netlist tests/cases/macro_drivers_deselect_function_reset.v,^FAIL )

grade90-check-macro-drivers-selftest-memclk: $(MEMCLK_FLOW_DIR)/final.v
	$(call expect_check_failure,macro_drivers_deselect_function_memclk,$(DRIVER_CHECK) --gated-clock \
		--deselect-function --expect 8 --netlist $(MEMCLK_FLOW_DIR)/final.v,^FAIL )

# Memory clock arrival and memory path slack at the grade's period
grade90-memory-timing: $(GRADE_REPORT_DIR)/memory_timing.txt

$(GRADE_REPORT_DIR)/memory_timing.txt: $(GRADE_FINAL_VIEWS) scripts/memory_timing.tcl $(GRADE_SDC_FILES)
	INPUT_DB=$(GRADE_FLOW_DIR)/7_final.odb SPEF_PREFIX=$(GRADE_FLOW_DIR)/kgeo_ REPORT_FILE=$@ \
		CELL_LIB_DIR=$(ECO_KIT_DIR)/lib MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" SDC_FILE=$(GRADE_SDC) \
		FLOW_THREADS=$(FLOW_THREADS) $(LAYOUT_RUN) scripts/memory_timing.tcl \
		> $(@D)/memory_timing.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/memory_timing.log; exit 1; }

# Tables through a scan test, on the grade's routed netlist
# The bad inputs are those of release 1.2 (scan-tables-selftest and
# scan-tables-selftest-memclk).
grade90-scan-tables:
	@$(call scan_tables_run,$(GRADE_FLOW_DIR)/7_final.v,$(GRADE_CHAINS),$(GRADE_CHECKS_DIR)/scan_tables)

# Throughput and latency of the locked testbench on the RTL and on both
# netlists, read from the sign-off run's own logs. A run that printed no
# figure fails.
grade90-bench-figures:
	@for run in workload; do \
		for log in $(GRADE_SIGNOFF_OUT)/bench/run.test=$$run.log $(GRADE_SIGNOFF_OUT)/gatesim/synth/run.test=$$run.*.log \
			$(GRADE_SIGNOFF_OUT)/gatesim/final/run.test=$$run.*.log; do \
			test -f $$log || { echo "no log $$log"; exit 1; }; \
			figures=$$(grep -h '^FIGURE' $$log | tr '\n' ' '); \
			test -n "$$figures" || { echo "$$log printed no figure"; exit 1; }; \
			echo "$${log#$(GRADE_SIGNOFF_OUT)/}: $$figures"; \
		done; \
	done

GRADE_CHECK_STEPS := grade90-lane-mac-bench grade90-deselect-bench grade90-check-withdrawn grade90-check-floorplan \
	grade90-clock-report grade90-check-xstate grade90-check-scan grade90-check-macro-drivers \
	grade90-check-macro-drivers-selftest grade90-memory-timing grade90-scan-tables grade90-bench-figures \
	$(GRADE_EXTRA_CHECK_STEPS)

grade90-checks:
	$(call run_steps,$(GRADE_CHECK_STEPS))

grade90-signoff-run: $(GRADE_FLOW_DIR)/kgeo.gds $(GRADE_RTL_FILES)
	signoff run $(GRADE_SIGNOFF_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
