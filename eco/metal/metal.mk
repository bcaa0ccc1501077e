# Release 1.3: the two clk_reg nets of the 1.2 layout put back on the clock
# rule by new wires alone, included by the Makefile after
# eco/deselect/deselect.mk

METAL_DIR := $(BUILD_DIR)/metal
METAL_NETS := clknet_1_0_0_clk_reg clknet_2_0__f_clk_reg
METAL_STAMP_DIR := $(METAL_DIR)/stamps
METAL_REPORT_DIR := $(METAL_DIR)/reports
METAL_LOG_DIR := $(METAL_DIR)/logs
METAL_ENV := ECO_KIT_DIR=$(ECO_KIT_DIR) ECO_RESULTS_DIR=$(METAL_DIR) ECO_REPORTS_DIR=$(METAL_REPORT_DIR) \
	KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) START_DB=$(DESELECT_FLOW_DIR)/final.odb \
	METAL_ROUTE=eco/metal/route.txt METAL_ROUTE_ARGS="$(METAL_ROUTE_ARGS)"

define run_metal_stage
	@mkdir -p $(METAL_LOG_DIR)
	@echo "metal-only ECO stage $(2)"
	@$(METAL_ENV) $(LAYOUT_RUN) $(1) > $(METAL_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(METAL_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(METAL_LOG_DIR)/$(2).log"; exit 1; }
endef

.PHONY: metal metal-route metal-finish metal-gds
metal: metal-gds metal-finish $(METAL_DIR)/start/deselect.odb
metal-route: $(METAL_DIR)/final.def
metal-finish: $(METAL_DIR)/kgeo_slow.spef
metal-gds: $(METAL_DIR)/kgeo.gds

# Base of the start layout
# The 1.2 layout rebuilt by this checkout must equal the digest of the 1.2
# release build before any wire is drawn.
$(METAL_DIR)/base_check.txt: $(DESELECT_FLOW_DIR)/final.def $(METAL_BASE_DIGEST) $(METAL_BASE_RECORDS) \
	scripts/def_base.py
	@mkdir -p $(@D)
	@$(DEF_BASE) check --def $< --digest $(METAL_BASE_DIGEST) --records $(METAL_BASE_RECORDS) > $@.new 2>&1 \
		|| { cat $@.new; rm -f $@.new; echo "the rebuilt 1.2 layout differs from the digest of its release"; exit 1; }
	@mv $@.new $@
	@cat $@

# Drawn wires and the nets moved out of their way
$(METAL_STAMP_DIR)/route.sha: $(DESELECT_FINAL_VIEWS) $(METAL_DIR)/base_check.txt $(ECO_COMMON) \
	eco/metal/metal.tcl eco/metal/route.txt FORCE
	$(stamp)
$(METAL_DIR)/metal_routed.def $(METAL_DIR)/metal_freed.txt &: $(METAL_STAMP_DIR)/route.sha
	$(call run_metal_stage,eco/metal/metal.tcl,metal)
	@grep '^held nets\|^plain nets\|^router violations\|^antenna violations' $(METAL_LOG_DIR)/metal.log

# Routed layout
# The new nets go into the 1.2 DEF. The result must keep every other rule
# net's wires, every cell, pin and special net of 1.2, and no rule net may
# be off the rule for longer than the tolerance.
$(METAL_DIR)/final.def $(METAL_DIR)/changed_nets.txt &: $(METAL_DIR)/metal_routed.def $(DESELECT_FLOW_DIR)/final.def \
	$(METAL_BASE_DIGEST) $(METAL_BASE_RECORDS) scripts/splice_nets.py scripts/clock_ndr.py scripts/def_base.py
	python3 scripts/splice_nets.py $(DESELECT_FLOW_DIR)/final.def $< $(METAL_DIR)/spliced.def \
		$(METAL_DIR)/changed_nets.txt $(METAL_NETS)
	$(CLOCK_NDR) --def $(METAL_DIR)/spliced.def --compare $(DESELECT_FLOW_DIR)/final.def --require-rule \
		$(addprefix --allow-rerouted ,$(METAL_NETS)) --out $(METAL_REPORT_DIR)/clock_ndr.txt
	$(DEF_BASE) check --def $(METAL_DIR)/spliced.def --digest $(METAL_BASE_DIGEST) --records $(METAL_BASE_RECORDS)
	$(DEF_BASE) special --def $(METAL_DIR)/spliced.def --against $(DESELECT_FLOW_DIR)/final.def
	mv $(METAL_DIR)/spliced.def $(METAL_DIR)/final.def

$(METAL_DIR)/final.odb: $(METAL_DIR)/final.def eco/frozen_start.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(METAL_LOG_DIR)
	LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< START_DB=$@ $(LAYOUT_RUN) eco/frozen_start.tcl \
		> $(METAL_LOG_DIR)/final_db.log 2>&1 || { tail -n 20 $(METAL_LOG_DIR)/final_db.log; exit 1; }

# Antennas, extraction, timing and the electrical report
METAL_FINAL_VIEWS := $(addprefix $(METAL_DIR)/,final.v kgeo_slow.spef kgeo_typical.spef kgeo_fast.spef)
$(METAL_STAMP_DIR)/finish.sha: $(METAL_DIR)/final.odb $(ECO_COMMON) eco/metal/finish.tcl FORCE
	$(stamp)
$(METAL_FINAL_VIEWS) &: $(METAL_STAMP_DIR)/finish.sha
	$(call run_metal_stage,eco/metal/finish.tcl,finish)
	@cat $(METAL_REPORT_DIR)/final_summary.txt

$(METAL_DIR)/kgeo.gds: $(METAL_DIR)/final.def scripts/stream_gds.py $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(METAL_LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(ECO_LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(METAL_LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(METAL_LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(METAL_LOG_DIR)/gds.log

# Antenna cure, tried on the 1.2 database
# The stage with the router's antenna cure left out must stop at its own
# antenna check. This shows the check failing on a bad layout, and that the
# cure is what mends the new routes.
.PHONY: metal-antenna-selftest
metal-antenna-selftest: $(DESELECT_FINAL_VIEWS) $(ECO_COMMON) eco/metal/metal.tcl eco/metal/route.txt
	@mkdir -p $(METAL_DIR)/antenna_selftest
	@if $(METAL_ENV) ECO_RESULTS_DIR=$(METAL_DIR)/antenna_selftest ECO_REPORTS_DIR=$(METAL_DIR)/antenna_selftest \
		METAL_ROUTE_ARGS="$(METAL_UNCURED_ROUTE_ARGS)" $(LAYOUT_RUN) eco/metal/metal.tcl \
		> $(METAL_DIR)/antenna_selftest/metal.log 2>&1; then \
		echo "metal-antenna-selftest: the stage passed without the antenna cure"; exit 1; fi
	@grep 'break the antenna rule' $(METAL_DIR)/antenna_selftest/metal.log || { \
		tail -n 20 $(METAL_DIR)/antenna_selftest/metal.log; echo "metal-antenna-selftest: the stage stopped for another reason"; exit 1; }
	@echo "metal-antenna-selftest: the stage stops without the cure, as it should"

# Start of the comparison with the 1.2 layout
$(METAL_DIR)/start/deselect.odb: $(DESELECT_FLOW_DIR)/final.def eco/frozen_start.tcl $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(@D)
	LEF_FILES="$(ECO_LEF_FILES)" DEF_FILE=$< START_DB=$@ openroad -exit -no_splash eco/frozen_start.tcl \
		> $(@D)/frozen_start.log 2>&1 || { tail -n 20 $(@D)/frozen_start.log; exit 1; }

# Trials
# Each trial routes the two nets again with every clock net and every net on
# a memory pin held, splices the result into the 1.2 DEF and reports the
# clock rule against 1.2. The second one gives the router a corridor away
# from the memory's edge. Record Metal 01 has their results.
define metal_trial
	@mkdir -p $(METAL_DIR)/$(1)
	START_DB=$(DESELECT_FLOW_DIR)/final.odb TRIAL_DIR=$(METAL_DIR)/$(1) GUIDES=$(2) ECO_KIT_DIR=$(ECO_KIT_DIR) \
		KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) TRIAL_ROUTE_ARGS="$(METAL_TRIAL_ROUTE_ARGS)" \
		$(LAYOUT_RUN) eco/metal/reroute_trial.tcl > $(METAL_DIR)/$(1)/trial.log 2>&1 \
		|| { tail -n 20 $(METAL_DIR)/$(1)/trial.log; exit 1; }
	@grep '^held nets\|^router violations\|^antenna violations' $(METAL_DIR)/$(1)/trial.log
	python3 scripts/splice_nets.py $(DESELECT_FLOW_DIR)/final.def $(METAL_DIR)/$(1)/trial.def \
		$(METAL_DIR)/$(1)/final.def $(METAL_DIR)/$(1)/changed_nets.txt $(METAL_NETS)
	$(CLOCK_NDR) --def $(METAL_DIR)/$(1)/final.def --compare $(DESELECT_FLOW_DIR)/final.def --require-rule \
		--out $(METAL_DIR)/$(1)/clock_ndr.txt
endef

.PHONY: metal-trial-held metal-trial-corridor
metal-trial-held: $(DESELECT_FINAL_VIEWS) eco/metal/reroute_trial.tcl scripts/splice_nets.py
	$(call metal_trial,held,)

metal-trial-corridor: $(DESELECT_FINAL_VIEWS) eco/metal/reroute_trial.tcl eco/metal/corridor.txt \
	scripts/splice_nets.py scripts/corridor_guides.py
	$(call metal_trial,corridor,eco/metal/corridor.txt)
