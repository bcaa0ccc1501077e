# Releases 1.4 and 2.2: reg_ack cleared by rst_reg_n alone, and by a core
# reset on a clk_reg edge, by a functional ECO on the layouts of releases 1.3,
# 2.0 and 2.1. Included by the Makefile.

REGACK_PATCH := eco/regack/rtl.patch

# RTL of release 1.4
# The 1.2 RTL, which 1.3 keeps, with the register port patch. The two grades
# of 2.2 take the same patch through the grade's own rules (GRADE=regack90
# and GRADE=compact_regack).
REGACK_DIR := $(BUILD_DIR)/regack
REGACK_STAMP_DIR := $(REGACK_DIR)/stamps
regack_units = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))
REGACK_RTL_FILES := $(addprefix $(REGACK_DIR)/rtl/,$(call regack_units,design_regack.json))

.PHONY: regack-rtl grade90-regack-rtl compact-regack-rtl
regack-rtl: $(REGACK_RTL_FILES)

$(REGACK_STAMP_DIR)/rtl.sha: $(wildcard rtl/*.sv) eco/memclk/rtl.patch eco/deselect/rtl.patch $(REGACK_PATCH) FORCE
	$(stamp)
$(REGACK_RTL_FILES) &: $(REGACK_STAMP_DIR)/rtl.sha
	rm -rf $(REGACK_DIR)/rtl_patched
	mkdir -p $(REGACK_DIR)/rtl_patched
	cp -r rtl $(REGACK_DIR)/rtl_patched/
	for unit in eco/memclk/rtl.patch eco/deselect/rtl.patch $(REGACK_PATCH); do \
		patch -s -d $(REGACK_DIR)/rtl_patched -p1 < $$unit || { echo "$$unit does not apply"; exit 1; }; \
	done
	rm -rf $(REGACK_DIR)/rtl
	mv $(REGACK_DIR)/rtl_patched/rtl $(REGACK_DIR)/rtl
	rmdir $(REGACK_DIR)/rtl_patched
	sed 's|build/regack/rtl/|rtl/|' design_regack.json > $(REGACK_DIR)/design.json

# Grade RTL copies, built by the grade's own rules
grade90-regack-rtl:
	@$(MAKE) --no-print-directory GRADE=regack90 grade90-rtl
compact-regack-rtl:
	@$(MAKE) --no-print-directory GRADE=compact_regack grade90-rtl

# Every grade90-X target of the two grades of release 2.2, and their
# equivalence with their RTL. The start layout of each must not be proved
# equal to the new RTL.
.PHONY: equiv-regack90 equiv-regack90-selftest equiv-regack-compact equiv-regack-compact-selftest
equiv-regack90:
	@$(MAKE) --no-print-directory GRADE=regack90 equiv-grade90
equiv-regack-compact:
	@$(MAKE) --no-print-directory GRADE=compact_regack equiv-grade90

# $(1) grade, $(2) its start's folder
define regack_equiv_selftest
	@if $(MAKE) --no-print-directory GRADE=$(1) equiv-grade90 GRADE90_EQUIV_NETLIST=$(BUILD_DIR)/$(2)/flow/7_final.v \
	    GRADE90_EQUIV_DIR=$(BUILD_DIR)/$(2)_regack/equiv_start; then \
	    echo "the $(2) layout was proved equal to the RTL with the reg_ack clear"; exit 1; fi
	@grep -q 'NOT-EQUIVALENT' $(BUILD_DIR)/$(2)_regack/equiv_start/eqcheck.out
	@echo "the $(2) layout is not equal to the RTL with the reg_ack clear, as it should be"
endef

equiv-regack90-selftest:
	$(call regack_equiv_selftest,regack90,grade90)
equiv-regack-compact-selftest:
	$(call regack_equiv_selftest,compact_regack,grade90_compact)

regack90-%:
	@$(MAKE) --no-print-directory GRADE=regack90 grade90-$*
regack-compact-%:
	@$(MAKE) --no-print-directory GRADE=compact_regack grade90-$*

# Layout stages of release 1.4
# The ECO works on the routed 1.3 layout. The stage writes the database and
# lists under the names that the finish stage reads.
REGACK_FLOW_DIR := $(REGACK_DIR)/flow
REGACK_LOG_DIR := $(REGACK_FLOW_DIR)/logs
REGACK_COMMON := $(ECO_COMMON) eco/regack/regack_clear.tcl eco/deselect/deselect_memories.tcl
REGACK_CHAINS := $(REGACK_FLOW_DIR)/reports/scan_chains.rpt
REGACK_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_RESULTS_DIR=$(REGACK_FLOW_DIR) \
	ECO_REPORTS_DIR=$(REGACK_FLOW_DIR)/reports KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) \
	START_DB=$(METAL_DIR)/final.odb CHAIN_REPORT=$(DESELECT_CHAINS)

define run_regack_stage
	@mkdir -p $(REGACK_LOG_DIR)
	@echo "reg_ack ECO stage $(2)"
	@$(REGACK_ENV) $(LAYOUT_RUN) $(1) > $(REGACK_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(REGACK_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(REGACK_LOG_DIR)/$(2).log"; exit 1; }
endef

REGACK_STAGE_VIEWS := $(addprefix $(REGACK_FLOW_DIR)/,eco_1_swap.odb eco_1_swap_slow.spef eco_1_swap_typical.spef \
	eco_1_swap_fast.spef frozen_places.txt swap_changed.txt swap_removed.txt regack_nets.txt \
	reports/scan_chains.rpt)
REGACK_FINAL_VIEWS := $(addprefix $(REGACK_FLOW_DIR)/,final.odb final.def final.v kgeo_slow.spef kgeo_typical.spef \
	kgeo_fast.spef frozen_except.toml finish_changed.txt)

.PHONY: regack regack-stage regack-finish regack-gds
regack: regack-gds $(REGACK_DIR)/synth/kgeo.v $(REGACK_RTL_FILES) $(REGACK_DIR)/start/metal.odb
regack-stage: $(REGACK_FLOW_DIR)/eco_1_swap.odb
regack-finish: $(REGACK_FLOW_DIR)/final.def
regack-gds: $(REGACK_FLOW_DIR)/kgeo.gds

$(REGACK_STAMP_DIR)/stage.sha: $(METAL_DIR)/final.odb $(METAL_FINAL_VIEWS) $(DESELECT_CHAINS) $(REGACK_COMMON) \
	eco/regack/regack.tcl FORCE
	$(stamp)
$(REGACK_STAGE_VIEWS) &: $(REGACK_STAMP_DIR)/stage.sha
	$(call run_regack_stage,eco/regack/regack.tcl,regack)
	@grep '^reg_ack clear\|^nets routed again' $(REGACK_LOG_DIR)/regack.log

$(REGACK_STAMP_DIR)/finish.sha: $(REGACK_STAGE_VIEWS) $(REGACK_COMMON) eco/regack/finish.tcl FORCE
	$(stamp)
$(REGACK_FINAL_VIEWS) &: $(REGACK_STAMP_DIR)/finish.sha
	$(call run_regack_stage,eco/regack/finish.tcl,finish)
	@grep '^cells added' $(REGACK_LOG_DIR)/finish.log

$(REGACK_FLOW_DIR)/kgeo.gds: $(REGACK_FLOW_DIR)/final.def scripts/stream_gds.py $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(REGACK_LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(ECO_LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(REGACK_LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(REGACK_LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(REGACK_LOG_DIR)/gds.log

# Start of sign-off's comparison with the 1.3 layout
$(REGACK_DIR)/start/metal.odb: $(METAL_DIR)/final.def eco/frozen_start.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< START_DB=$@ openroad -exit -no_splash eco/frozen_start.tcl \
		> $(@D)/frozen_start.log 2>&1 || { tail -n 20 $(@D)/frozen_start.log; exit 1; }

# Synthesized netlist
# $(1) start netlist, $(2) netlist written
define regack_netlist
	@mkdir -p $(dir $(2))
	TECH_LEF=$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		MACRO_LEFS="$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)" START_NETLIST=$(1) \
		REGACK_NETLIST=$(2) $(LAYOUT_RUN) eco/regack/synth_netlist.tcl > $(dir $(2))synth_netlist.log 2>&1 \
		|| { rm -f $(2); tail -n 20 $(dir $(2))synth_netlist.log; exit 1; }
	@grep '^reg_ack clear' $(dir $(2))synth_netlist.log
endef

$(REGACK_DIR)/synth/kgeo.v: $(DESELECT_DIR)/synth/kgeo.v eco/regack/synth_netlist.tcl eco/regack/regack_clear.tcl \
	$(ECO_KIT_FILES) $(KIT_FILES)
	$(call regack_netlist,$<,$@)

include eco/regack/bench.mk

# Sign-off run, the project's own checks and the hand-off views of release 1.4
REGACK_SIGNOFF_CONFIG := signoff/kgeo_regack.toml
REGACK_SIGNOFF_OUT := $(BUILD_DIR)/signoff/kgeo_regack
REGACK_CHECKS_DIR := $(BUILD_DIR)/checks_regack
REGACK_NETLIST := $(REGACK_FLOW_DIR)/final.v

.PHONY: clock-ndr-regack check-withdrawn-regack check-floorplan-regack clock-report-regack check-xstate-regack \
	check-scan-regack check-macro-drivers-regack memory-timing-regack scan-tables-regack regack-bench-figures \
	signoff-regack-run signoff-regack-checks image-regack

# Clock rule against 1.3
# No rule net may be off the rule for more than the tolerance, so the two
# clk_reg nets that 1.3 put back stay on it.
clock-ndr-regack: $(REGACK_FLOW_DIR)/final.def $(METAL_DIR)/final.def scripts/clock_ndr.py
	$(CLOCK_NDR) --def $(REGACK_FLOW_DIR)/final.def --compare $(METAL_DIR)/final.def --require-rule \
		--out $(REGACK_CHECKS_DIR)/clock_ndr.txt

check-withdrawn-regack: $(REGACK_NETLIST) $(REGACK_FLOW_DIR)/final.def $(REGACK_DIR)/synth/kgeo.v $(ECO_KIT_DIR)/withdrawn.txt
	$(CHECK_WITHDRAWN) --netlist $(REGACK_NETLIST) --netlist $(REGACK_DIR)/synth/kgeo.v \
		--def $(REGACK_FLOW_DIR)/final.def

check-floorplan-regack: $(REGACK_FLOW_DIR)/final.def $(REGACK_CHAINS)
	$(CHECK_FLOORPLAN) --stage routed --def $(REGACK_FLOW_DIR)/final.def --pin-order $(PIN_ORDER) \
		--chains $(REGACK_CHAINS)

clock-report-regack: $(REGACK_FLOW_DIR)/reports/clock_report.txt

$(REGACK_FLOW_DIR)/reports/clock_report.txt: $(REGACK_FINAL_VIEWS) scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(REGACK_LOG_DIR)
	$(FLOW_ENV) REPORTS_DIR=$(REGACK_FLOW_DIR)/reports INPUT_DB=$(REGACK_FLOW_DIR)/final.odb \
		SPEF_PREFIX=$(REGACK_FLOW_DIR)/kgeo_ $(CLOCK_REPORT) > $(REGACK_LOG_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(REGACK_LOG_DIR)/clock_report.log; exit 1; }
	@cat $@

check-xstate-regack: $(REGACK_RTL_FILES) $(REGACK_DIR)/synth/kgeo.v $(REGACK_NETLIST)
	$(XSTATE_CHECK) --rtl-root $(REGACK_DIR) --build $(REGACK_CHECKS_DIR)/xstate_rtl
	$(XSTATE_CHECK) --netlist $(REGACK_DIR)/synth/kgeo.v --build $(REGACK_CHECKS_DIR)/xstate_synth
	$(XSTATE_CHECK) --netlist $(REGACK_NETLIST) --build $(REGACK_CHECKS_DIR)/xstate_placed

check-scan-regack: $(REGACK_NETLIST) $(REGACK_CHAINS)
	$(SCAN_CHECK) --netlist $(REGACK_NETLIST) --chains $(REGACK_CHAINS) --build $(REGACK_CHECKS_DIR)/scan

check-macro-drivers-regack: $(REGACK_DIR)/synth/kgeo.v $(REGACK_NETLIST)
	$(DRIVER_CHECK) --gated-clock --deselect --expect 8 --netlist $(REGACK_DIR)/synth/kgeo.v
	$(DRIVER_CHECK) --gated-clock --deselect --expect 8 --netlist $(REGACK_NETLIST)

memory-timing-regack: $(REGACK_FLOW_DIR)/reports/memory_timing.txt

$(REGACK_FLOW_DIR)/reports/memory_timing.txt: $(REGACK_FINAL_VIEWS) scripts/memory_timing.tcl $(SDC_PARTS)
	INPUT_DB=$(REGACK_FLOW_DIR)/final.odb SPEF_PREFIX=$(REGACK_FLOW_DIR)/kgeo_ REPORT_FILE=$@ $(MEMORY_TIMING) \
		> $(@D)/memory_timing.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/memory_timing.log; exit 1; }
	@cat $@

scan-tables-regack: $(REGACK_NETLIST) $(REGACK_CHAINS)
	@$(call scan_tables_run,$(REGACK_NETLIST),$(REGACK_CHAINS),$(REGACK_CHECKS_DIR)/scan_tables)

# Throughput and latency of the locked testbench on the RTL and on both
# netlists, read from the sign-off run's own logs. A run that printed no
# figure fails.
regack-bench-figures:
	@for log in $(REGACK_SIGNOFF_OUT)/bench/run.test=workload.log $(REGACK_SIGNOFF_OUT)/gatesim/synth/run.test=workload.*.log \
		$(REGACK_SIGNOFF_OUT)/gatesim/final/run.test=workload.*.log; do \
		test -f $$log || { echo "no log $$log"; exit 1; }; \
		figures=$$(grep -h '^FIGURE' $$log | tr '\n' ' '); \
		test -n "$$figures" || { echo "$$log printed no figure"; exit 1; }; \
		echo "$${log#$(REGACK_SIGNOFF_OUT)/}: $$figures"; \
	done

REGACK_CHECK_STEPS := regack-bench regack-bench-before lane-spacing clock-ndr-regack check-withdrawn-regack \
	check-floorplan-regack clock-report-regack check-xstate-regack check-scan-regack check-macro-drivers-regack \
	check-macro-drivers-deselect-selftest memory-timing-regack scan-tables-regack scan-tables-selftest \
	scan-tables-selftest-memclk deselect-bench regack-bench-figures equiv-regack equiv-regack-selftest regack-bench-selftest

signoff-regack-checks: regack
	$(call run_steps,$(REGACK_CHECK_STEPS))

signoff-regack-run: regack
	signoff run $(REGACK_SIGNOFF_CONFIG) --out $(REGACK_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

image-regack: $(REGACK_FLOW_DIR)/kgeo_regack.png

$(REGACK_FLOW_DIR)/kgeo_regack.png: $(REGACK_FLOW_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(REGACK_LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(REGACK_LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(REGACK_LOG_DIR)/image.log; exit 1; }

# Hand-off views of the 1.4 layout, and of the two 2.2 grades
regack_DB := $(REGACK_FLOW_DIR)/final.odb
regack_DEF := $(REGACK_FLOW_DIR)/final.def
regack_GDS := $(REGACK_FLOW_DIR)/kgeo.gds
regack_CELL_LIBS := $(ECO_KIT_DIR)/lib
regack_RULES := $(ECO_KIT_DIR)/rcx
regack_TECH_LEF := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef

$(eval $(call handoff_layout,regack))

.PHONY: handoff-regack check-views-regack
handoff: handoff-regack
check-views: check-views-regack

$(eval $(call grade_handoff,grade90_regack,$(BUILD_DIR)/grade90_regack/flow))
$(eval $(call grade_handoff,grade90_compact_regack,$(BUILD_DIR)/grade90_compact_regack/flow))

# The 2.2 grade layouts, when they are missing, from a make of their own
ifeq ($(GRADE_ECO_START),)
$(addprefix $(BUILD_DIR)/grade90_regack/flow/,7_final.odb 7_final.def kgeo.gds reports/scan_chains.rpt) &:
	$(MAKE) --no-print-directory GRADE=regack90 grade90-gds
$(addprefix $(BUILD_DIR)/grade90_compact_regack/flow/,7_final.odb 7_final.def kgeo.gds reports/scan_chains.rpt) &:
	$(MAKE) --no-print-directory GRADE=compact_regack grade90-gds
endif

# Close-up of the register port's corner of the 1.4 layout, with the new
# synchronizer's nets lit
.PHONY: image-regack-closeup
image-regack-closeup: $(REGACK_FLOW_DIR)/closeup_regack.png

$(REGACK_FLOW_DIR)/closeup_regack.png: $(REGACK_FLOW_DIR)/final.def scripts/closeup_image.py
	klayout -zz -r scripts/closeup_image.py -rd def=$< -rd lefs="$(ECO_LEF_FILES)" \
		-rd nets='reg_rst_n u_reset_reg.stage\[0\] u_reset_reg.stage\[1\]' -rd area="0 800 80 880" \
		-rd pixels=600 -rd out=$@

# The two 2.2 grades, as 2.1 against 2.0: every RTL file but the CORDIC
# pair the same text
.PHONY: regack-check-same-units
regack-check-same-units:
	@$(MAKE) --no-print-directory grade90-regack-rtl compact-regack-rtl
	$(call check_same_units,$(BUILD_DIR)/grade90_regack/rtl,$(BUILD_DIR)/grade90_compact_regack/rtl,2.2's kgeo_90)
