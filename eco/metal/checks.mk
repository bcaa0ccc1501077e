# Release 1.3: sign-off run, the project's own checks and the hand-off views
# of the metal-only ECO, included by the Makefile after eco/metal/metal.mk

METAL_SIGNOFF_CONFIG := signoff/kgeo_metal.toml
METAL_SIGNOFF_OUT := $(BUILD_DIR)/signoff/kgeo_metal
METAL_CHECKS_DIR := $(BUILD_DIR)/checks_metal
METAL_NETLIST := $(METAL_DIR)/final.v

.PHONY: clock-ndr-metal check-withdrawn-metal check-floorplan-metal clock-report-metal check-xstate-metal \
	check-scan-metal check-macro-drivers-metal memory-timing-metal scan-tables-metal metal-bench-figures \
	metal-selftests signoff-metal-run signoff-metal-checks image-metal

# Clock rule against 1.2
# No rule net may be off the rule for more than the tolerance, and no rule
# net but the two may have new wires.
clock-ndr-metal: $(METAL_DIR)/final.def $(DESELECT_FLOW_DIR)/final.def scripts/clock_ndr.py
	$(CLOCK_NDR) --def $(METAL_DIR)/final.def --compare $(DESELECT_FLOW_DIR)/final.def --require-rule \
		$(addprefix --allow-rerouted ,$(METAL_NETS)) --out $(METAL_CHECKS_DIR)/clock_ndr.txt

check-withdrawn-metal: $(METAL_NETLIST) $(METAL_DIR)/final.def $(DESELECT_DIR)/synth/kgeo.v $(ECO_KIT_DIR)/withdrawn.txt
	$(CHECK_WITHDRAWN) --netlist $(METAL_NETLIST) --netlist $(DESELECT_DIR)/synth/kgeo.v --def $(METAL_DIR)/final.def

check-floorplan-metal: $(METAL_DIR)/final.def $(DESELECT_CHAINS)
	$(CHECK_FLOORPLAN) --stage routed --def $(METAL_DIR)/final.def --pin-order $(PIN_ORDER) --chains $(DESELECT_CHAINS)

clock-report-metal: $(METAL_DIR)/reports/clock_report.txt

$(METAL_DIR)/reports/clock_report.txt: $(METAL_FINAL_VIEWS) $(METAL_DIR)/final.odb scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(METAL_LOG_DIR)
	$(FLOW_ENV) REPORTS_DIR=$(METAL_DIR)/reports INPUT_DB=$(METAL_DIR)/final.odb SPEF_PREFIX=$(METAL_DIR)/kgeo_ \
		$(CLOCK_REPORT) > $(METAL_LOG_DIR)/clock_report.log 2>&1 || { tail -n 20 $(METAL_LOG_DIR)/clock_report.log; exit 1; }
	@cat $@

check-xstate-metal: $(METAL_NETLIST)
	$(XSTATE_CHECK) --netlist $(METAL_NETLIST) --build $(METAL_CHECKS_DIR)/xstate_placed

check-scan-metal: $(METAL_NETLIST) $(DESELECT_CHAINS)
	$(SCAN_CHECK) --netlist $(METAL_NETLIST) --chains $(DESELECT_CHAINS) --build $(METAL_CHECKS_DIR)/scan

check-macro-drivers-metal: $(METAL_NETLIST)
	$(DRIVER_CHECK) --gated-clock --deselect --expect 8 --netlist $(METAL_NETLIST)

memory-timing-metal: $(METAL_DIR)/reports/memory_timing.txt

$(METAL_DIR)/reports/memory_timing.txt: $(METAL_FINAL_VIEWS) $(METAL_DIR)/final.odb scripts/memory_timing.tcl $(SDC_PARTS)
	INPUT_DB=$(METAL_DIR)/final.odb SPEF_PREFIX=$(METAL_DIR)/kgeo_ REPORT_FILE=$@ $(MEMORY_TIMING) \
		> $(@D)/memory_timing.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/memory_timing.log; exit 1; }
	@cat $@

scan-tables-metal: $(METAL_NETLIST) $(DESELECT_CHAINS)
	@$(call scan_tables_run,$(METAL_NETLIST),$(DESELECT_CHAINS),$(METAL_CHECKS_DIR)/scan_tables)

# Throughput and latency of the locked testbench on the RTL and on both
# netlists, read from the sign-off run's own logs. A run that printed no
# figure fails.
metal-bench-figures:
	@for log in $(METAL_SIGNOFF_OUT)/bench/run.test=workload.log $(METAL_SIGNOFF_OUT)/gatesim/synth/run.test=workload.*.log \
		$(METAL_SIGNOFF_OUT)/gatesim/final/run.test=workload.*.log; do \
		test -f $$log || { echo "no log $$log"; exit 1; }; \
		figures=$$(grep -h '^FIGURE' $$log | tr '\n' ' '); \
		test -n "$$figures" || { echo "$$log printed no figure"; exit 1; }; \
		echo "$${log#$(METAL_SIGNOFF_OUT)/}: $$figures"; \
	done

METAL_CHECK_STEPS := clock-ndr-metal check-metal-special check-metal-spacing metal-gds-diff check-withdrawn-metal \
	check-floorplan-metal clock-report-metal check-xstate-metal check-scan-metal check-macro-drivers-metal \
	check-macro-drivers-deselect-selftest memory-timing-metal scan-tables-metal scan-tables-selftest \
	scan-tables-selftest-memclk deselect-bench metal-bench-figures equiv-metal equiv-deselect-selftest metal-selftests

metal-selftests: check-metal-base-selftest check-metal-special-selftest check-metal-spacing-selftest \
	check-clock-ndr-selftest metal-gds-diff-selftest metal-antenna-selftest

signoff-metal-checks: metal
	$(call run_steps,$(METAL_CHECK_STEPS))

signoff-metal-run: metal
	signoff run $(METAL_SIGNOFF_CONFIG) --out $(METAL_SIGNOFF_OUT)

image-metal: $(METAL_DIR)/kgeo_metal.png

$(METAL_DIR)/kgeo_metal.png: $(METAL_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(METAL_LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(METAL_LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(METAL_LOG_DIR)/image.log; exit 1; }

# Hand-off views of the 1.3 layout, beside those of the earlier releases
metal_DB := $(METAL_DIR)/final.odb
metal_DEF := $(METAL_DIR)/final.def
metal_GDS := $(METAL_DIR)/kgeo.gds
metal_CELL_LIBS := $(ECO_KIT_DIR)/lib
metal_RULES := $(ECO_KIT_DIR)/rcx
metal_TECH_LEF := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef

$(eval $(call handoff_layout,metal))

.PHONY: handoff-metal check-views-metal
handoff: handoff-metal
check-views: check-views-metal

# Close-ups of u_att_even's south-west corner, before and after
# The pictures of record Metal 02 are these two, copied into runs/.
METAL_CLOSEUP = klayout -zz -r scripts/closeup_image.py -rd lefs="$(ECO_LEF_FILES)" -rd nets="$(METAL_NETS)" \
	-rd area="45 715 145 985" -rd pixels=500

.PHONY: image-metal-closeup
image-metal-closeup: $(METAL_DIR)/closeup_1_2.png $(METAL_DIR)/closeup_1_3.png

$(METAL_DIR)/closeup_1_2.png: $(DESELECT_FLOW_DIR)/final.def scripts/closeup_image.py
	@mkdir -p $(@D)
	$(METAL_CLOSEUP) -rd def=$< -rd out=$@

$(METAL_DIR)/closeup_1_3.png: $(METAL_DIR)/final.def scripts/closeup_image.py
	$(METAL_CLOSEUP) -rd def=$< -rd out=$@
