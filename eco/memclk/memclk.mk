# Release 1.1: memory clock gates by a functional ECO on the ECO's layout,
# included by the Makefile

MEMCLK_DIR := $(BUILD_DIR)/memclk
MEMCLK_RTL_DIR := $(MEMCLK_DIR)/rtl
MEMCLK_STAMP_DIR := $(MEMCLK_DIR)/stamps
MEMCLK_RTL_FILES := $(addprefix $(MEMCLK_RTL_DIR)/,$(notdir $(wildcard rtl/*.sv)))

.PHONY: memclk-rtl
memclk-rtl: $(MEMCLK_RTL_FILES)

# RTL of release 1.1
# The release 1.0 RTL with the patch applied, in a copy of its own.
$(MEMCLK_STAMP_DIR)/rtl.sha: $(wildcard rtl/*.sv) eco/memclk/rtl.patch FORCE
	$(stamp)
$(MEMCLK_RTL_FILES) &: $(MEMCLK_STAMP_DIR)/rtl.sha
	rm -rf $(MEMCLK_DIR)/rtl_patched
	mkdir -p $(MEMCLK_DIR)/rtl_patched
	cp -r rtl $(MEMCLK_DIR)/rtl_patched/
	patch -s -d $(MEMCLK_DIR)/rtl_patched -p1 < eco/memclk/rtl.patch
	rm -rf $(MEMCLK_RTL_DIR)
	mv $(MEMCLK_DIR)/rtl_patched/rtl $(MEMCLK_RTL_DIR)
	rmdir $(MEMCLK_DIR)/rtl_patched
	cp design.json $(MEMCLK_DIR)/design.json

# Unit testbench of the gated memory path
# The 1.1 wrappers and reset synchronizer with the kit's memory and cell
# models. It passes when the last of the bench's verdict lines reads BENCH
# PASS and none reads BENCH FAIL. The simulator's summary of warnings on the
# kit's models comes after the bench's own last line.
MEMCLK_BENCH_DIR := $(MEMCLK_DIR)/bench
MEMCLK_BENCH_RTL := $(addprefix $(MEMCLK_RTL_DIR)/,kgeo_clock_gate.sv kgeo_reset_sync.sv kgeo_sram_32x512.sv \
	kgeo_sram_32x256.sv kgeo_sram_8x1024.sv)
MEMCLK_BENCH_MODELS := $(foreach m,$(SRAM_MASTERS),$(KIT_LIBS)/sky130_sram_macros/verilog/$(m).v) \
	$(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

.PHONY: memclk-bench
memclk-bench: $(MEMCLK_RTL_FILES) tb/unit/memclk_tb.sv
	@mkdir -p $(MEMCLK_BENCH_DIR)
	@printf '%s\n' $(MEMCLK_BENCH_MODELS) $(MEMCLK_BENCH_RTL) tb/unit/memclk_tb.sv > $(MEMCLK_BENCH_DIR)/files.f
	@$(CHECK_SIM_ENV) $(CHECK_SIMULATOR) memclk_tb $(MEMCLK_BENCH_DIR)/files.f $(MEMCLK_BENCH_DIR)/memclk.log \
		|| { grep -m 10 '^BENCH FAIL' $(MEMCLK_BENCH_DIR)/memclk.log || tail -n 20 $(MEMCLK_BENCH_DIR)/memclk.log; \
			echo "memory clock bench failed"; exit 1; }
	@grep '^BENCH' $(MEMCLK_BENCH_DIR)/memclk.log | tail -n 1 | grep -qx 'BENCH PASS' \
		&& ! grep -q '^BENCH FAIL' $(MEMCLK_BENCH_DIR)/memclk.log \
		|| { grep -m 10 '^BENCH FAIL' $(MEMCLK_BENCH_DIR)/memclk.log || tail -n 20 $(MEMCLK_BENCH_DIR)/memclk.log; \
			echo "memory clock bench did not end in BENCH PASS"; exit 1; }
	@grep -h '^FIGURE\|^BENCH' $(MEMCLK_BENCH_DIR)/memclk.log

# Layout stages
# The gate stage works on the ECO's routed database. The ECO's own repair
# and finish stages then run unchanged on its output, in a folder of their
# own.
MEMCLK_FLOW_DIR := $(MEMCLK_DIR)/flow
MEMCLK_LOG_DIR := $(MEMCLK_FLOW_DIR)/logs
MEMCLK_SIGNOFF_CONFIG := signoff/kgeo_memclk.toml
MEMCLK_SIGNOFF_OUT := $(BUILD_DIR)/signoff/kgeo_memclk
MEMCLK_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_RESULTS_DIR=$(MEMCLK_FLOW_DIR) ECO_REPORTS_DIR=$(MEMCLK_FLOW_DIR)/reports \
	KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) START_DB=$(ECO_FLOW_DIR)/final.odb

define run_memclk_stage
	@mkdir -p $(MEMCLK_LOG_DIR)
	@echo "memory clock ECO stage $(2)"
	@$(MEMCLK_ENV) $(LAYOUT_RUN) $(1) > $(MEMCLK_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(MEMCLK_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(MEMCLK_LOG_DIR)/$(2).log"; exit 1; }
endef

.PHONY: memclk memclk-gate memclk-repair memclk-finish memclk-gds
memclk: memclk-gds $(MEMCLK_DIR)/start/eco.odb $(MEMCLK_DIR)/synth/kgeo.v $(MEMCLK_FLOW_DIR)/memclk_except.toml \
	$(MEMCLK_RTL_FILES)
memclk-gate: $(MEMCLK_FLOW_DIR)/eco_1_swap.odb
memclk-repair: $(MEMCLK_FLOW_DIR)/eco_2_repair.odb
memclk-finish: $(MEMCLK_FLOW_DIR)/final.def
memclk-gds: $(MEMCLK_FLOW_DIR)/kgeo.gds

MEMCLK_COMMON := $(ECO_COMMON) eco/memclk/gate_memories.tcl
MEMCLK_GATE_VIEWS := $(addprefix $(MEMCLK_FLOW_DIR)/,eco_1_swap.odb eco_1_swap_slow.spef eco_1_swap_typical.spef \
	eco_1_swap_fast.spef frozen_places.txt swap_changed.txt swap_removed.txt)
MEMCLK_REPAIR_VIEWS := $(addprefix $(MEMCLK_FLOW_DIR)/,eco_2_repair.odb eco_2_repair_slow.spef \
	eco_2_repair_typical.spef eco_2_repair_fast.spef repair_changed.txt)
MEMCLK_FINAL_VIEWS := $(addprefix $(MEMCLK_FLOW_DIR)/,final.odb final.def final.v kgeo_slow.spef kgeo_typical.spef \
	kgeo_fast.spef frozen_except.toml finish_changed.txt)

$(MEMCLK_STAMP_DIR)/gate.sha: $(ECO_FINAL_VIEWS) $(MEMCLK_COMMON) eco/memclk/gate.tcl FORCE
	$(stamp)
$(MEMCLK_GATE_VIEWS) &: $(MEMCLK_STAMP_DIR)/gate.sha
	$(call run_memclk_stage,eco/memclk/gate.tcl,gate)

$(MEMCLK_STAMP_DIR)/repair.sha: $(MEMCLK_GATE_VIEWS) $(MEMCLK_COMMON) eco/repair.tcl FORCE
	$(stamp)
$(MEMCLK_REPAIR_VIEWS) &: $(MEMCLK_STAMP_DIR)/repair.sha
	$(call run_memclk_stage,eco/repair.tcl,repair)

$(MEMCLK_STAMP_DIR)/finish.sha: $(MEMCLK_REPAIR_VIEWS) $(MEMCLK_COMMON) eco/finish.tcl FORCE
	$(stamp)
$(MEMCLK_FINAL_VIEWS) &: $(MEMCLK_STAMP_DIR)/finish.sha
	$(call run_memclk_stage,eco/finish.tcl,finish)

# Cells that may differ from the released layout
# The finish stage lists the start cells that moved or were removed. The new
# gates, their enables and ties join them, since each is a new cell on a
# memory's clock branch.
$(MEMCLK_FLOW_DIR)/memclk_except.toml: $(MEMCLK_FINAL_VIEWS) eco/memclk/frozen_except.py
	python3 eco/memclk/frozen_except.py --start-list $(MEMCLK_FLOW_DIR)/frozen_except.toml \
		--added $(MEMCLK_FLOW_DIR)/swap_changed.txt --out $@

$(MEMCLK_FLOW_DIR)/kgeo.gds: $(MEMCLK_FLOW_DIR)/final.def scripts/stream_gds.py $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(MEMCLK_LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(ECO_LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(MEMCLK_LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(MEMCLK_LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(MEMCLK_LOG_DIR)/gds.log

# Synthesized netlist of release 1.1
$(MEMCLK_DIR)/synth/kgeo.v: $(ECO_DIR)/synth/kgeo.v eco/memclk/synth_netlist.tcl eco/memclk/gate_memories.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	TECH_LEF=$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		MACRO_LEFS="$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)" ECO_NETLIST=$< \
		MEMCLK_NETLIST=$@ $(LAYOUT_RUN) eco/memclk/synth_netlist.tcl > $(@D)/synth_netlist.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/synth_netlist.log; exit 1; }
	@grep '^memory clock gates' $(@D)/synth_netlist.log

# Start of the comparison with the released layout
$(MEMCLK_DIR)/start/eco.odb: $(ECO_FLOW_DIR)/final.def eco/frozen_start.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< START_DB=$@ openroad -exit -no_splash eco/frozen_start.tcl \
		> $(@D)/frozen_start.log 2>&1 || { tail -n 20 $(@D)/frozen_start.log; exit 1; }

# The project's own checks on the 1.1 layout
# The unit testbench, no withdrawn cell, the floorplan targets, the clock
# report, and the four-state and scan shift checks on the 1.1 RTL and
# netlists. The chains are the frozen ones, since no flop was added.
MEMCLK_CHECKS_DIR := $(BUILD_DIR)/checks_memclk

.PHONY: check-withdrawn-memclk check-floorplan-memclk clock-report-memclk check-xstate-memclk check-scan-memclk \
	signoff-memclk-run signoff-memclk-checks image-memclk

check-withdrawn-memclk: $(MEMCLK_FLOW_DIR)/final.v $(MEMCLK_FLOW_DIR)/final.def $(MEMCLK_DIR)/synth/kgeo.v $(ECO_KIT_DIR)/withdrawn.txt
	$(CHECK_WITHDRAWN) --netlist $(MEMCLK_FLOW_DIR)/final.v --netlist $(MEMCLK_DIR)/synth/kgeo.v \
		--def $(MEMCLK_FLOW_DIR)/final.def

check-floorplan-memclk: $(MEMCLK_FLOW_DIR)/final.def $(REPORT_DIR)/scan_chains.rpt
	$(CHECK_FLOORPLAN) --stage routed --def $(MEMCLK_FLOW_DIR)/final.def --pin-order $(PIN_ORDER) \
		--chains $(REPORT_DIR)/scan_chains.rpt

clock-report-memclk: $(MEMCLK_FLOW_DIR)/reports/clock_report.txt

$(MEMCLK_FLOW_DIR)/reports/clock_report.txt: $(MEMCLK_FINAL_VIEWS) scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(MEMCLK_LOG_DIR)
	$(FLOW_ENV) REPORTS_DIR=$(MEMCLK_FLOW_DIR)/reports INPUT_DB=$(MEMCLK_FLOW_DIR)/final.odb \
		SPEF_PREFIX=$(MEMCLK_FLOW_DIR)/kgeo_ $(CLOCK_REPORT) > $(MEMCLK_LOG_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(MEMCLK_LOG_DIR)/clock_report.log; exit 1; }
	@cat $@

check-xstate-memclk: $(MEMCLK_RTL_FILES) $(MEMCLK_DIR)/synth/kgeo.v $(MEMCLK_FLOW_DIR)/final.v
	$(XSTATE_CHECK) --rtl-root $(MEMCLK_DIR) --build $(MEMCLK_CHECKS_DIR)/xstate_rtl
	$(XSTATE_CHECK) --netlist $(MEMCLK_DIR)/synth/kgeo.v --build $(MEMCLK_CHECKS_DIR)/xstate_synth
	$(XSTATE_CHECK) --netlist $(MEMCLK_FLOW_DIR)/final.v --build $(MEMCLK_CHECKS_DIR)/xstate_placed

check-scan-memclk: $(MEMCLK_FLOW_DIR)/final.v $(REPORT_DIR)/scan_chains.rpt
	$(SCAN_CHECK) --netlist $(MEMCLK_FLOW_DIR)/final.v --chains $(REPORT_DIR)/scan_chains.rpt \
		--build $(MEMCLK_CHECKS_DIR)/scan

MEMCLK_CHECK_STEPS := memclk-bench check-withdrawn-memclk check-floorplan-memclk clock-report-memclk \
	check-xstate-memclk check-scan-memclk check-macro-drivers-memclk check-macro-drivers-memclk-selftest \
	memory-timing equiv-memclk equiv-memclk-selftest

signoff-memclk-checks: memclk
	@failed=0; \
	for step in $(MEMCLK_CHECK_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "step $$step failed"; failed=1; }; \
	done; \
	test $$failed -eq 0

signoff-memclk-run: memclk
	signoff run $(MEMCLK_SIGNOFF_CONFIG) --out $(MEMCLK_SIGNOFF_OUT)

image-memclk: $(MEMCLK_FLOW_DIR)/kgeo_memclk.png

$(MEMCLK_FLOW_DIR)/kgeo_memclk.png: $(MEMCLK_FLOW_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(MEMCLK_LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(MEMCLK_LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(MEMCLK_LOG_DIR)/image.log; exit 1; }

# Hand-off views of the 1.1 layout, beside those of release 1.0
memclk_DB := $(MEMCLK_FLOW_DIR)/final.odb
memclk_DEF := $(MEMCLK_FLOW_DIR)/final.def
memclk_GDS := $(MEMCLK_FLOW_DIR)/kgeo.gds
memclk_CELL_LIBS := $(ECO_KIT_DIR)/lib
memclk_RULES := $(ECO_KIT_DIR)/rcx
memclk_TECH_LEF := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef

$(eval $(call handoff_layout,memclk))

.PHONY: handoff-memclk check-views-memclk
handoff: handoff-memclk
check-views: check-views-memclk

# Memory input drivers of release 1.1
# The memories' clocks now come from their gates, so the driver check takes
# its gated clock rules here. The 1.0 netlists keep the plain rules.
.PHONY: check-macro-drivers-memclk check-macro-drivers-memclk-selftest
check-macro-drivers-memclk: $(MEMCLK_DIR)/synth/kgeo.v $(MEMCLK_FLOW_DIR)/final.v
	$(DRIVER_CHECK) --gated-clock --expect 8 --netlist $(MEMCLK_DIR)/synth/kgeo.v
	$(DRIVER_CHECK) --gated-clock --expect 8 --netlist $(MEMCLK_FLOW_DIR)/final.v

check-macro-drivers-memclk-selftest:
	$(call expect_check_failure,macro_drivers_gate_ungated,$(DRIVER_CHECK) --gated-clock \
		--netlist tests/cases/macro_drivers_gate_ungated.v,^FAIL )
	$(call expect_check_failure,macro_drivers_gate_test,$(DRIVER_CHECK) --gated-clock \
		--netlist tests/cases/macro_drivers_gate_test.v,^FAIL )
	$(call expect_check_failure,macro_drivers_gate_enable,$(DRIVER_CHECK) --gated-clock \
		--netlist tests/cases/macro_drivers_gate_enable.v,^FAIL )

# Memory clock arrival and memory path slack, before and after the gates
MEMORY_TIMING = CELL_LIB_DIR=$(ECO_KIT_DIR)/lib MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" SDC_FILE=$(SDC) \
	FLOW_THREADS=$(FLOW_THREADS) $(LAYOUT_RUN) scripts/memory_timing.tcl

.PHONY: memory-timing
memory-timing: $(ECO_FLOW_DIR)/reports/memory_timing.txt $(MEMCLK_FLOW_DIR)/reports/memory_timing.txt

$(ECO_FLOW_DIR)/reports/memory_timing.txt: $(ECO_FINAL_VIEWS) scripts/memory_timing.tcl $(SDC_PARTS)
	INPUT_DB=$(ECO_FLOW_DIR)/final.odb SPEF_PREFIX=$(ECO_FLOW_DIR)/kgeo_ REPORT_FILE=$@ $(MEMORY_TIMING) \
		> $(@D)/memory_timing.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/memory_timing.log; exit 1; }

$(MEMCLK_FLOW_DIR)/reports/memory_timing.txt: $(MEMCLK_FINAL_VIEWS) scripts/memory_timing.tcl $(SDC_PARTS)
	INPUT_DB=$(MEMCLK_FLOW_DIR)/final.odb SPEF_PREFIX=$(MEMCLK_FLOW_DIR)/kgeo_ REPORT_FILE=$@ $(MEMORY_TIMING) \
		> $(@D)/memory_timing.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/memory_timing.log; exit 1; }
