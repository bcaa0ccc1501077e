# ECO of the frozen routed layout onto the updated kit, included by the Makefile

ECO_DIR := $(BUILD_DIR)/eco
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_STAMP_DIR := $(ECO_FLOW_DIR)/stamps
ECO_LOG_DIR := $(ECO_FLOW_DIR)/logs
ECO_SIGNOFF_CONFIG := signoff/kgeo_eco.toml
ECO_SIGNOFF_OUT := $(BUILD_DIR)/signoff/kgeo_eco

ECO_COMMON := eco/setup.tcl eco/summary.tcl $(SDC_PARTS) $(KIT_FILES) $(ECO_KIT_FILES)
ECO_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_RESULTS_DIR=$(ECO_FLOW_DIR) ECO_REPORTS_DIR=$(ECO_FLOW_DIR)/reports \
	KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) FROZEN_DB=$(FLOW_DIR)/7_final.odb \
	INPUT_SLACK=$(ECO_DIR)/assess/updated_input_slack.txt

define run_eco_stage
	@mkdir -p $(ECO_LOG_DIR)
	@echo "ECO stage $(1)"
	@$(ECO_ENV) $(LAYOUT_RUN) eco/$(1).tcl > $(ECO_LOG_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(ECO_LOG_DIR)/$(1).log; echo "ECO stage $(1) failed, see $(ECO_LOG_DIR)/$(1).log"; exit 1; }
endef

.PHONY: eco eco-swap eco-repair eco-finish eco-gds check-withdrawn-eco check-floorplan-eco signoff-eco-run \
	signoff-eco-checks image-eco

eco: eco-gds $(ECO_DIR)/start/frozen.odb $(ECO_DIR)/synth/kgeo.v
eco-swap: $(ECO_FLOW_DIR)/eco_1_swap.odb
eco-repair: $(ECO_FLOW_DIR)/eco_2_repair.odb
eco-finish: $(ECO_FLOW_DIR)/final.def
eco-gds: $(ECO_FLOW_DIR)/kgeo.gds
image-eco: $(ECO_FLOW_DIR)/kgeo_eco.png

# Stages
# Each works on the database of the stage before and writes its own, with
# the extracted wires and the list of cells that it changed.
ECO_SWAP_VIEWS := $(addprefix $(ECO_FLOW_DIR)/,eco_1_swap.odb eco_1_swap_slow.spef eco_1_swap_typical.spef \
	eco_1_swap_fast.spef frozen_places.txt swap_changed.txt swap_removed.txt)
ECO_REPAIR_VIEWS := $(addprefix $(ECO_FLOW_DIR)/,eco_2_repair.odb eco_2_repair_slow.spef \
	eco_2_repair_typical.spef eco_2_repair_fast.spef repair_changed.txt)
ECO_FINAL_VIEWS := $(addprefix $(ECO_FLOW_DIR)/,final.odb final.def final.v kgeo_slow.spef kgeo_typical.spef \
	kgeo_fast.spef frozen_except.toml finish_changed.txt)

$(ECO_STAMP_DIR)/swap.sha: $(FLOW_DIR)/7_final.odb $(ECO_COMMON) eco/swap.tcl eco/replace_withdrawn.tcl \
		$(ECO_DIR)/assess/updated_input_slack.txt FORCE
	$(stamp)
$(ECO_SWAP_VIEWS) &: $(ECO_STAMP_DIR)/swap.sha
	$(call run_eco_stage,swap)

$(ECO_STAMP_DIR)/repair.sha: $(ECO_SWAP_VIEWS) $(ECO_COMMON) eco/repair.tcl FORCE
	$(stamp)
$(ECO_REPAIR_VIEWS) &: $(ECO_STAMP_DIR)/repair.sha
	$(call run_eco_stage,repair)

$(ECO_STAMP_DIR)/finish.sha: $(ECO_REPAIR_VIEWS) $(ECO_COMMON) eco/finish.tcl FORCE
	$(stamp)
$(ECO_FINAL_VIEWS) &: $(ECO_STAMP_DIR)/finish.sha
	$(call run_eco_stage,finish)

# GDS, streamed with the updated LEFs
ECO_LEF_FILES := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)

$(ECO_FLOW_DIR)/kgeo.gds: $(ECO_FLOW_DIR)/final.def scripts/stream_gds.py $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(ECO_LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(ECO_LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(ECO_LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(ECO_LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(ECO_LOG_DIR)/gds.log

# Synthesized netlist of the ECO
# The frozen synthesized netlist with the same replacements as the layout,
# for the sign-off command's equivalence check of the ECO's layout.
$(ECO_DIR)/synth/kgeo.v: $(SYNTH_NETLIST) eco/synth_netlist.tcl eco/replace_withdrawn.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
		MACRO_LEFS="$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)" SYNTH_NETLIST=$(SYNTH_NETLIST) \
		ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_NETLIST=$@ $(LAYOUT_RUN) eco/synth_netlist.tcl > $(@D)/synth_netlist.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/synth_netlist.log; exit 1; }
	@grep '^cells replaced' $(@D)/synth_netlist.log

# Start of the frozen-database comparison
# The sign-off command's OpenROAD cannot read the frozen flow's database,
# whose schema is newer, so the frozen DEF is written again as a database
# with the kit views that it was built with.
$(ECO_DIR)/start/frozen.odb: $(FLOW_DIR)/7_final.def eco/frozen_start.tcl $(KIT_FILES)
	@mkdir -p $(@D)
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$< START_DB=$@ openroad -exit -no_splash eco/frozen_start.tcl \
		> $(@D)/frozen_start.log 2>&1 || { tail -n 20 $(@D)/frozen_start.log; exit 1; }

# No withdrawn cell in the ECO's netlist or layout
check-withdrawn-eco: $(ECO_FLOW_DIR)/final.v $(ECO_FLOW_DIR)/final.def $(ECO_DIR)/synth/kgeo.v $(ECO_KIT_DIR)/withdrawn.txt
	$(CHECK_WITHDRAWN) --netlist $(ECO_FLOW_DIR)/final.v --netlist $(ECO_DIR)/synth/kgeo.v --def $(ECO_FLOW_DIR)/final.def

# Floorplan and scan targets on the ECO's routed layout
check-floorplan-eco: $(ECO_FLOW_DIR)/final.def $(REPORT_DIR)/scan_chains.rpt
	$(CHECK_FLOORPLAN) --stage routed --def $(ECO_FLOW_DIR)/final.def --pin-order $(PIN_ORDER) \
		--chains $(REPORT_DIR)/scan_chains.rpt

# Clock report of the ECO's layout
# The cells that the ECO keeps have the same models in the kit's Liberty and
# in the updated one, so the frozen flow's report serves, on the ECO's wires.
.PHONY: clock-report-eco
clock-report-eco: $(ECO_FLOW_DIR)/reports/clock_report.txt

$(ECO_FLOW_DIR)/reports/clock_report.txt: $(ECO_FINAL_VIEWS) scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(ECO_LOG_DIR)
	$(FLOW_ENV) REPORTS_DIR=$(ECO_FLOW_DIR)/reports INPUT_DB=$(ECO_FLOW_DIR)/final.odb \
		SPEF_PREFIX=$(ECO_FLOW_DIR)/kgeo_ $(CLOCK_REPORT) > $(ECO_LOG_DIR)/clock_report.log 2>&1 \
		|| { tail -n 20 $(ECO_LOG_DIR)/clock_report.log; exit 1; }
	@cat $@

# The project's own checks on the ECO: no withdrawn cell, equal to the
# frozen netlist, the floorplan targets, the clock report, and the
# four-state, scan shift and memory-driver checks on its netlist. The chains
# are the frozen ones, since the ECO changes no flop.
ECO_CHECK_STEPS := check-withdrawn-eco equiv-eco check-floorplan-eco clock-report-eco
signoff-eco-checks: eco
	@failed=0; \
	for step in $(ECO_CHECK_STEPS); do \
		$(MAKE) --no-print-directory $$step || { echo "step $$step failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory checks CHECK_PLACED_NETLIST=$(ECO_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD_DIR)/checks_eco \
		|| { echo "checks on the ECO's netlist failed"; failed=1; }; \
	test $$failed -eq 0

signoff-eco-run: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT)

$(ECO_FLOW_DIR)/kgeo_eco.png: $(ECO_FLOW_DIR)/final.def scripts/layout_image.tcl
	@mkdir -p $(ECO_LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(ECO_LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(ECO_LOG_DIR)/image.log; exit 1; }

# The frozen layout timed with the installed and with the updated rules
# This is the ECO's starting point: the cells keep the kit's own Liberty, and
# only the wires are extracted again.
ECO_ASSESS_DIR := $(ECO_DIR)/assess
ECO_ASSESS_ENV := INPUT_DB=$(FLOW_DIR)/7_final.odb REPORTS_DIR=$(ECO_ASSESS_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	CELL_LIB_DIR=$(KIT_LIBS)/sky130_fd_sc_hd/lib KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC)

.PHONY: eco-assess
eco-assess: $(ECO_ASSESS_DIR)/kit_summary.txt $(ECO_ASSESS_DIR)/updated_summary.txt

$(ECO_ASSESS_DIR)/updated_input_slack.txt: $(ECO_ASSESS_DIR)/updated_summary.txt

$(ECO_ASSESS_DIR)/kit_summary.txt: $(FLOW_DIR)/7_final.odb eco/assess.tcl eco/summary.tcl $(SDC_PARTS) $(KIT_FILES)
	@mkdir -p $(@D)
	$(ECO_ASSESS_ENV) RCX_DIR=$(PDK_ROOT)/sky130A/libs.tech/openlane LABEL=kit $(LAYOUT_RUN) eco/assess.tcl \
		> $(@D)/kit.log 2>&1 || { tail -n 20 $(@D)/kit.log; exit 1; }

$(ECO_ASSESS_DIR)/updated_summary.txt: $(FLOW_DIR)/7_final.odb eco/assess.tcl eco/summary.tcl $(SDC_PARTS) $(KIT_FILES) $(ECO_KIT_FILES)
	@mkdir -p $(@D)
	$(ECO_ASSESS_ENV) RCX_DIR=$(ECO_KIT_DIR)/rcx LABEL=updated $(LAYOUT_RUN) eco/assess.tcl \
		> $(@D)/updated.log 2>&1 || { tail -n 20 $(@D)/updated.log; exit 1; }
