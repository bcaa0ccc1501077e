# Release 1.2: every memory deselected whenever its clock stops, by a
# functional ECO on the 1.1 layout, included by the Makefile

DESELECT_DIR := $(BUILD_DIR)/deselect
DESELECT_RTL_DIR := $(DESELECT_DIR)/rtl
DESELECT_STAMP_DIR := $(DESELECT_DIR)/stamps
DESELECT_RTL_FILES := $(addprefix $(DESELECT_RTL_DIR)/,$(notdir $(wildcard rtl/*.sv)))

.PHONY: deselect-rtl
deselect-rtl: $(DESELECT_RTL_FILES)

# RTL of release 1.2
# The release 1.0 RTL with the 1.1 patch and then the 1.2 patch applied, in
# a copy of its own.
$(DESELECT_STAMP_DIR)/rtl.sha: $(wildcard rtl/*.sv) eco/memclk/rtl.patch eco/deselect/rtl.patch FORCE
	$(stamp)
$(DESELECT_RTL_FILES) &: $(DESELECT_STAMP_DIR)/rtl.sha
	rm -rf $(DESELECT_DIR)/rtl_patched
	mkdir -p $(DESELECT_DIR)/rtl_patched
	cp -r rtl $(DESELECT_DIR)/rtl_patched/
	patch -s -d $(DESELECT_DIR)/rtl_patched -p1 < eco/memclk/rtl.patch
	patch -s -d $(DESELECT_DIR)/rtl_patched -p1 < eco/deselect/rtl.patch
	rm -rf $(DESELECT_RTL_DIR)
	mv $(DESELECT_DIR)/rtl_patched/rtl $(DESELECT_RTL_DIR)
	rmdir $(DESELECT_DIR)/rtl_patched
	cp design.json $(DESELECT_DIR)/design.json

# Unit testbench of the deselected memory path
# The 1.2 wrappers and reset synchronizer with the kit's memory and cell
# models, once for each seed. A seed passes when the last of the bench's
# verdict lines reads BENCH PASS and none reads BENCH FAIL.
DESELECT_BENCH_DIR := $(DESELECT_DIR)/bench
DESELECT_BENCH_RTL := $(addprefix $(DESELECT_RTL_DIR)/,kgeo_clock_gate.sv kgeo_reset_sync.sv kgeo_sram_32x512.sv \
	kgeo_sram_32x256.sv kgeo_sram_8x1024.sv)
DESELECT_BENCH_SEEDS := 1 2 3 4 5

.PHONY: deselect-bench
deselect-bench: $(DESELECT_RTL_FILES) tb/unit/deselect_tb.sv
	@mkdir -p $(DESELECT_BENCH_DIR)
	@printf '%s\n' $(MEMCLK_BENCH_MODELS) $(DESELECT_BENCH_RTL) tb/unit/deselect_tb.sv > $(DESELECT_BENCH_DIR)/files.f
	@failed=0; for seed in $(DESELECT_BENCH_SEEDS); do \
		log=$(DESELECT_BENCH_DIR)/deselect_$$seed.log; \
		$(CHECK_SIM_ENV) $(CHECK_SIMULATOR) deselect_tb $(DESELECT_BENCH_DIR)/files.f $$log +seed=$$seed \
			|| { echo "seed $$seed: the simulator stopped with an error"; failed=1; }; \
		if grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q '^BENCH FAIL' $$log; then \
			echo "seed $$seed: BENCH PASS"; \
		else \
			grep -m 10 '^BENCH FAIL' $$log || tail -n 20 $$log; \
			echo "seed $$seed: failures by kind:"; \
			sed -n 's/^BENCH FAIL [0-9.]* ns: //p' $$log | sed 's/, in cycle [0-9]*$$//' | sort | uniq -c | head -n 40; \
			echo "seed $$seed: deselect bench did not end in BENCH PASS"; failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(DESELECT_BENCH_DIR)/deselect_1.log; \
	test $$failed -eq 0 || { echo "deselect bench failed"; exit 1; }

# Layout stages
# The deselect stage works on the 1.1 routed database. The ECO's own repair
# and finish stages then run unchanged on its output, in a folder of their
# own.
DESELECT_FLOW_DIR := $(DESELECT_DIR)/flow
DESELECT_LOG_DIR := $(DESELECT_FLOW_DIR)/logs
DESELECT_SIGNOFF_CONFIG := signoff/kgeo_deselect.toml
DESELECT_SIGNOFF_OUT := $(BUILD_DIR)/signoff/kgeo_deselect
DESELECT_CHAINS := $(DESELECT_FLOW_DIR)/reports/scan_chains.rpt
DESELECT_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_RESULTS_DIR=$(DESELECT_FLOW_DIR) \
	ECO_REPORTS_DIR=$(DESELECT_FLOW_DIR)/reports KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) \
	START_DB=$(MEMCLK_FLOW_DIR)/final.odb CHAIN_REPORT=$(REPORT_DIR)/scan_chains.rpt

define run_deselect_stage
	@mkdir -p $(DESELECT_LOG_DIR)
	@echo "memory deselect ECO stage $(2)"
	@$(DESELECT_ENV) $(LAYOUT_RUN) $(1) > $(DESELECT_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(DESELECT_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(DESELECT_LOG_DIR)/$(2).log"; exit 1; }
endef

.PHONY: deselect deselect-stitch deselect-repair deselect-finish deselect-gds
deselect: deselect-gds $(DESELECT_DIR)/start/memclk.odb $(DESELECT_DIR)/synth/kgeo.v \
	$(DESELECT_FLOW_DIR)/deselect_except.toml $(DESELECT_RTL_FILES)
deselect-stitch: $(DESELECT_FLOW_DIR)/eco_1_swap.odb
deselect-repair: $(DESELECT_FLOW_DIR)/eco_2_repair.odb
deselect-finish: $(DESELECT_FLOW_DIR)/final.def
deselect-gds: $(DESELECT_FLOW_DIR)/kgeo.gds

DESELECT_COMMON := $(ECO_COMMON) eco/deselect/deselect_memories.tcl
DESELECT_STITCH_VIEWS := $(addprefix $(DESELECT_FLOW_DIR)/,eco_1_swap.odb eco_1_swap_slow.spef \
	eco_1_swap_typical.spef eco_1_swap_fast.spef frozen_places.txt swap_changed.txt swap_removed.txt \
	scan_rejoined.txt reports/scan_chains.rpt)
DESELECT_REPAIR_VIEWS := $(addprefix $(DESELECT_FLOW_DIR)/,eco_2_repair.odb eco_2_repair_slow.spef \
	eco_2_repair_typical.spef eco_2_repair_fast.spef repair_changed.txt)
DESELECT_FINAL_VIEWS := $(addprefix $(DESELECT_FLOW_DIR)/,final.odb final.def final.v kgeo_slow.spef \
	kgeo_typical.spef kgeo_fast.spef frozen_except.toml finish_changed.txt)

$(DESELECT_STAMP_DIR)/stitch.sha: $(MEMCLK_FINAL_VIEWS) $(REPORT_DIR)/scan_chains.rpt $(DESELECT_COMMON) \
	eco/deselect/deselect.tcl FORCE
	$(stamp)
$(DESELECT_STITCH_VIEWS) &: $(DESELECT_STAMP_DIR)/stitch.sha
	$(call run_deselect_stage,eco/deselect/deselect.tcl,deselect)

$(DESELECT_STAMP_DIR)/repair.sha: $(DESELECT_STITCH_VIEWS) $(DESELECT_COMMON) eco/repair.tcl FORCE
	$(stamp)
$(DESELECT_REPAIR_VIEWS) &: $(DESELECT_STAMP_DIR)/repair.sha
	$(call run_deselect_stage,eco/repair.tcl,repair)

$(DESELECT_STAMP_DIR)/finish.sha: $(DESELECT_REPAIR_VIEWS) $(DESELECT_COMMON) eco/finish.tcl FORCE
	$(stamp)
$(DESELECT_FINAL_VIEWS) &: $(DESELECT_STAMP_DIR)/finish.sha
	$(call run_deselect_stage,eco/finish.tcl,finish)

# Cells that may differ from the 1.1 layout
# The finish stage lists the start cells that moved or were removed. The new
# registers join them as new sinks of the clock tree, and the scan links
# that they split are named in a comment.
$(DESELECT_FLOW_DIR)/deselect_except.toml: $(DESELECT_FINAL_VIEWS) $(DESELECT_FLOW_DIR)/scan_rejoined.txt \
	eco/deselect/frozen_except.py
	python3 eco/deselect/frozen_except.py --start-list $(DESELECT_FLOW_DIR)/frozen_except.toml \
		--added $(DESELECT_FLOW_DIR)/swap_changed.txt --rejoined $(DESELECT_FLOW_DIR)/scan_rejoined.txt --out $@

$(DESELECT_FLOW_DIR)/kgeo.gds: $(DESELECT_FLOW_DIR)/final.def scripts/stream_gds.py $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(DESELECT_LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(ECO_LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(DESELECT_LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(DESELECT_LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(DESELECT_LOG_DIR)/gds.log

# Synthesized netlist of release 1.2
$(DESELECT_DIR)/synth/kgeo.v: $(MEMCLK_DIR)/synth/kgeo.v eco/deselect/synth_netlist.tcl \
	eco/deselect/deselect_memories.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	TECH_LEF=$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		MACRO_LEFS="$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)" MEMCLK_NETLIST=$< \
		DESELECT_NETLIST=$@ $(LAYOUT_RUN) eco/deselect/synth_netlist.tcl > $(@D)/synth_netlist.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/synth_netlist.log; exit 1; }
	@grep '^memory deselect' $(@D)/synth_netlist.log

# Start of the comparison with the 1.1 layout
$(DESELECT_DIR)/start/memclk.odb: $(MEMCLK_FLOW_DIR)/final.def eco/frozen_start.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< START_DB=$@ openroad -exit -no_splash eco/frozen_start.tcl \
		> $(@D)/frozen_start.log 2>&1 || { tail -n 20 $(@D)/frozen_start.log; exit 1; }

# The project's own checks on the 1.2 layout
# As for release 1.1, with the chains that the deselect stage wrote.
DESELECT_CHECKS_DIR := $(BUILD_DIR)/checks_deselect

.PHONY: check-withdrawn-deselect check-floorplan-deselect clock-report-deselect check-xstate-deselect \
	check-scan-deselect check-macro-drivers-deselect memory-timing-deselect signoff-deselect-run \
	signoff-deselect-checks image-deselect

check-withdrawn-deselect: $(DESELECT_FLOW_DIR)/final.v $(DESELECT_FLOW_DIR)/final.def $(DESELECT_DIR)/synth/kgeo.v \
	$(ECO_KIT_DIR)/withdrawn.txt
	$(CHECK_WITHDRAWN) --netlist $(DESELECT_FLOW_DIR)/final.v --netlist $(DESELECT_DIR)/synth/kgeo.v \
		--def $(DESELECT_FLOW_DIR)/final.def

check-floorplan-deselect: $(DESELECT_FLOW_DIR)/final.def $(DESELECT_CHAINS)
	$(CHECK_FLOORPLAN) --stage routed --def $(DESELECT_FLOW_DIR)/final.def --pin-order $(PIN_ORDER) \
		--chains $(DESELECT_CHAINS)

clock-report-deselect: $(DESELECT_FLOW_DIR)/reports/clock_report.txt

$(DESELECT_FLOW_DIR)/reports/clock_report.txt: $(DESELECT_FINAL_VIEWS) scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(DESELECT_LOG_DIR)
	$(FLOW_ENV) REPORTS_DIR=$(DESELECT_FLOW_DIR)/reports INPUT_DB=$(DESELECT_FLOW_DIR)/final.odb \
		SPEF_PREFIX=$(DESELECT_FLOW_DIR)/kgeo_ $(CLOCK_REPORT) > $(DESELECT_LOG_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(DESELECT_LOG_DIR)/clock_report.log; exit 1; }
	@cat $@

check-xstate-deselect: $(DESELECT_RTL_FILES) $(DESELECT_DIR)/synth/kgeo.v $(DESELECT_FLOW_DIR)/final.v
	$(XSTATE_CHECK) --rtl-root $(DESELECT_DIR) --build $(DESELECT_CHECKS_DIR)/xstate_rtl
	$(XSTATE_CHECK) --netlist $(DESELECT_DIR)/synth/kgeo.v --build $(DESELECT_CHECKS_DIR)/xstate_synth
	$(XSTATE_CHECK) --netlist $(DESELECT_FLOW_DIR)/final.v --build $(DESELECT_CHECKS_DIR)/xstate_placed

check-scan-deselect: $(DESELECT_FLOW_DIR)/final.v $(DESELECT_CHAINS)
	$(SCAN_CHECK) --netlist $(DESELECT_FLOW_DIR)/final.v --chains $(DESELECT_CHAINS) \
		--build $(DESELECT_CHECKS_DIR)/scan

# The memory-driver check takes the 1.2 enable with --deselect, and fails
# on the bad netlist of tests/cases and on the 1.1 layout.
.PHONY: check-macro-drivers-deselect-selftest
check-macro-drivers-deselect: $(DESELECT_DIR)/synth/kgeo.v $(DESELECT_FLOW_DIR)/final.v
	$(DRIVER_CHECK) --gated-clock --deselect --expect 8 --netlist $(DESELECT_DIR)/synth/kgeo.v
	$(DRIVER_CHECK) --gated-clock --deselect --expect 8 --netlist $(DESELECT_FLOW_DIR)/final.v

check-macro-drivers-deselect-selftest:
	$(call expect_check_failure,macro_drivers_deselect,$(DRIVER_CHECK) --gated-clock --deselect \
		--netlist tests/cases/macro_drivers_deselect.v,^FAIL )

memory-timing-deselect: $(DESELECT_FLOW_DIR)/reports/memory_timing.txt $(MEMCLK_FLOW_DIR)/reports/memory_timing.txt

$(DESELECT_FLOW_DIR)/reports/memory_timing.txt: $(DESELECT_FINAL_VIEWS) scripts/memory_timing.tcl $(SDC_PARTS)
	INPUT_DB=$(DESELECT_FLOW_DIR)/final.odb SPEF_PREFIX=$(DESELECT_FLOW_DIR)/kgeo_ REPORT_FILE=$@ $(MEMORY_TIMING) \
		> $(@D)/memory_timing.log 2>&1 || { rm -f $@; tail -n 20 $(@D)/memory_timing.log; exit 1; }

DESELECT_CHECK_STEPS := deselect-bench check-withdrawn-deselect check-floorplan-deselect clock-report-deselect \
	check-xstate-deselect check-scan-deselect check-macro-drivers-deselect check-macro-drivers-deselect-selftest \
	memory-timing-deselect \
	scan-tables scan-tables-selftest scan-tables-selftest-memclk equiv-deselect equiv-deselect-selftest

signoff-deselect-checks: deselect
	@failed=0; \
	for step in $(DESELECT_CHECK_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "step $$step failed"; failed=1; }; \
	done; \
	test $$failed -eq 0

signoff-deselect-run: deselect
	signoff run $(DESELECT_SIGNOFF_CONFIG) --out $(DESELECT_SIGNOFF_OUT)

image-deselect: $(DESELECT_FLOW_DIR)/kgeo_deselect.png

$(DESELECT_FLOW_DIR)/kgeo_deselect.png: $(DESELECT_FLOW_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(DESELECT_LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(DESELECT_LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(DESELECT_LOG_DIR)/image.log; exit 1; }

# Hand-off views of the 1.2 layout, beside those of releases 1.0 and 1.1
deselect_DB := $(DESELECT_FLOW_DIR)/final.odb
deselect_DEF := $(DESELECT_FLOW_DIR)/final.def
deselect_GDS := $(DESELECT_FLOW_DIR)/kgeo.gds
deselect_CELL_LIBS := $(ECO_KIT_DIR)/lib
deselect_RULES := $(ECO_KIT_DIR)/rcx
deselect_TECH_LEF := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef

$(eval $(call handoff_layout,deselect))

.PHONY: handoff-deselect check-views-deselect
handoff: handoff-deselect
check-views: check-views-deselect

include eco/deselect/scan_tables.mk
