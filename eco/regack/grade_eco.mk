# Layout of a release 2.2 grade: the reg_ack ECO on the routed layout of the
# grade that GRADE_ECO_START names. Read by grade90/grade90.mk in place of
# the grade's layout stages, and written under the flow folder's names, so
# that the grade's checks, sign-off and hand-off rules read it unchanged.

GRADE_ECO_START_DIR := $(BUILD_DIR)/$(GRADE_ECO_START)/flow
GRADE_ECO_COMMON := $(ECO_COMMON) $(GRADE_SDC_FILES) eco/regack/regack_clear.tcl eco/deselect/deselect_memories.tcl
GRADE_ECO_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_RESULTS_DIR=$(GRADE_FLOW_DIR) ECO_REPORTS_DIR=$(GRADE_REPORT_DIR) \
	KIT_DIR=$(KIT_DIR) SDC_FILE=$(GRADE_SDC) FLOW_THREADS=$(FLOW_THREADS) START_DB=$(GRADE_ECO_START_DIR)/7_final.odb \
	CHAIN_REPORT=$(GRADE_ECO_START_DIR)/reports/scan_chains.rpt

define run_grade_eco_stage
	@mkdir -p $(GRADE_LOG_DIR) $(GRADE_REPORT_DIR)
	@echo "grade reg_ack ECO stage $(2)"
	@$(GRADE_ECO_ENV) $(LAYOUT_RUN) $(1) > $(GRADE_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(GRADE_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(GRADE_LOG_DIR)/$(2).log"; exit 1; }
endef

# Start layout
# Built by its own grade's rules, and taken by content: the routed
# database, the DEF for sign-off's comparison, the tree stage's DEF for the
# clock rule check and the scan chains, which the ECO extends.
GRADE_ECO_START_FILES := $(addprefix $(GRADE_ECO_START_DIR)/,7_final.odb 7_final.def 5_cts.def reports/scan_chains.rpt)

.PHONY: grade90-eco-start
grade90-eco-start:
	@$(MAKE) --no-print-directory GRADE=$(GRADE_ECO_START_GRADE) grade90-gds $(GRADE_ECO_START_DIR)/5_cts.def

$(GRADE_STAMP_DIR)/eco_start.sha: grade90-eco-start
	@mkdir -p $(@D)
	@sha256sum $(GRADE_ECO_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_FLOW_DIR)/5_cts.def: $(GRADE_STAMP_DIR)/eco_start.sha
	@mkdir -p $(@D)
	cp $(GRADE_ECO_START_DIR)/5_cts.def $@

$(GRADE_DIR)/start/$(GRADE_ECO_START).odb: $(GRADE_STAMP_DIR)/eco_start.sha eco/frozen_start.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	LEF_FILES="$(GRADE_LEF_FILES)" DEF_FILE=$(GRADE_ECO_START_DIR)/7_final.def START_DB=$@ \
		openroad -exit -no_splash eco/frozen_start.tcl > $(@D)/frozen_start.log 2>&1 \
		|| { tail -n 20 $(@D)/frozen_start.log; exit 1; }

# ECO stage and finish
GRADE_ECO_STAGE_VIEWS := $(addprefix $(GRADE_FLOW_DIR)/,eco_1_swap.odb eco_1_swap_slow.spef eco_1_swap_typical.spef \
	eco_1_swap_fast.spef frozen_places.txt swap_changed.txt swap_removed.txt regack_nets.txt \
	reports/scan_chains.rpt)
GRADE_ECO_FINISH_VIEWS := $(addprefix $(GRADE_FLOW_DIR)/,final.odb final.def final.v kgeo_slow.spef \
	kgeo_typical.spef kgeo_fast.spef frozen_except.toml finish_changed.txt)
GRADE_FINAL_VIEWS := $(addprefix $(GRADE_FLOW_DIR)/,7_final.odb 7_final.def 7_final.v \
	kgeo_slow.spef kgeo_typical.spef kgeo_fast.spef)

.PHONY: grade90-finish grade90-gds
grade90-finish: $(GRADE_FLOW_DIR)/7_final.def
grade90-gds: $(GRADE_FLOW_DIR)/kgeo.gds $(GRADE_FINAL_VIEWS) $(GRADE_DIR)/start/$(GRADE_ECO_START).odb \
	$(GRADE_SYNTH_NETLIST) $(GRADE_KIT_VIEW)

$(GRADE_STAMP_DIR)/eco_stage.sha: $(GRADE_STAMP_DIR)/eco_start.sha $(GRADE_ECO_COMMON) eco/regack/regack.tcl FORCE
	$(stamp)
$(GRADE_ECO_STAGE_VIEWS) &: $(GRADE_STAMP_DIR)/eco_stage.sha
	$(call run_grade_eco_stage,eco/regack/regack.tcl,regack)
	@grep '^reg_ack clear\|^nets routed again' $(GRADE_LOG_DIR)/regack.log

$(GRADE_STAMP_DIR)/eco_finish.sha: $(GRADE_ECO_STAGE_VIEWS) $(GRADE_ECO_COMMON) eco/regack/finish.tcl FORCE
	$(stamp)
$(GRADE_ECO_FINISH_VIEWS) &: $(GRADE_STAMP_DIR)/eco_finish.sha
	$(call run_grade_eco_stage,eco/regack/finish.tcl,finish)
	@grep '^cells added' $(GRADE_LOG_DIR)/finish.log

$(GRADE_FLOW_DIR)/7_final.odb: $(GRADE_FLOW_DIR)/final.odb
	cp $< $@
$(GRADE_FLOW_DIR)/7_final.def: $(GRADE_FLOW_DIR)/final.def
	cp $< $@
$(GRADE_FLOW_DIR)/7_final.v: $(GRADE_FLOW_DIR)/final.v
	cp $< $@

# Synthesized netlist: the start grade's with the same change
$(GRADE_SYNTH_NETLIST): $(GRADE_STAMP_DIR)/eco_start.sha eco/regack/synth_netlist.tcl eco/regack/regack_clear.tcl \
	$(ECO_KIT_FILES) $(KIT_FILES)
	@$(MAKE) --no-print-directory GRADE=$(GRADE_ECO_START_GRADE) grade90-synth
	$(call regack_netlist,$(BUILD_DIR)/$(GRADE_ECO_START)/synth/kgeo.v,$@)
