# Release 1.3: trials of the metal-only ECO on the 1.2 layout, included by
# the Makefile after eco/deselect/deselect.mk

METAL_DIR := $(BUILD_DIR)/metal
METAL_NETS := clknet_1_0_0_clk_reg clknet_2_0__f_clk_reg

.PHONY: metal-trial-held metal-trial-corridor

# Each trial routes the two nets again with every clock net and every net on
# a memory pin held, splices the result into the 1.2 DEF and reports the
# clock rule against 1.2. The second one gives the router a corridor away
# from the memory's edge.
define metal_trial
	@mkdir -p $(METAL_DIR)/$(1)
	START_DB=$(DESELECT_FLOW_DIR)/final.odb TRIAL_DIR=$(METAL_DIR)/$(1) GUIDES=$(2) ECO_KIT_DIR=$(ECO_KIT_DIR) \
		KIT_DIR=$(KIT_DIR) SDC_FILE=$(SDC) FLOW_THREADS=$(FLOW_THREADS) \
		$(LAYOUT_RUN) eco/metal/reroute_trial.tcl > $(METAL_DIR)/$(1)/trial.log 2>&1 \
		|| { tail -n 20 $(METAL_DIR)/$(1)/trial.log; exit 1; }
	@grep '^held nets\|^router violations\|^antenna violations' $(METAL_DIR)/$(1)/trial.log
	python3 scripts/splice_nets.py $(DESELECT_FLOW_DIR)/final.def $(METAL_DIR)/$(1)/trial.def \
		$(METAL_DIR)/$(1)/final.def $(METAL_DIR)/$(1)/changed_nets.txt $(METAL_NETS)
	$(CLOCK_NDR) --def $(METAL_DIR)/$(1)/final.def --compare $(DESELECT_FLOW_DIR)/final.def --require-rule \
		--out $(METAL_DIR)/$(1)/clock_ndr.txt
endef

metal-trial-held: $(DESELECT_FINAL_VIEWS) eco/metal/reroute_trial.tcl scripts/splice_nets.py
	$(call metal_trial,held,)

metal-trial-corridor: $(DESELECT_FINAL_VIEWS) eco/metal/reroute_trial.tcl eco/metal/corridor.txt \
	scripts/splice_nets.py scripts/corridor_guides.py
	$(call metal_trial,corridor,eco/metal/corridor.txt)
