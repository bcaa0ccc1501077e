# Updated kit of the ECO, included by the Makefile after tools/tools.mk and tools/checks.mk

ECO_KIT_DIR := $(BUILD_DIR)/eco/kit
ECO_SELFTEST_DIR := $(BUILD_DIR)/eco/selftest
ECO_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
ECO_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_RULES := $(foreach rc,min nom max,rules.openrcx.sky130A.$(rc).calibre)

KIT_UPDATE_INPUTS := $(foreach corner,$(ECO_CORNERS),$(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	$(ECO_PLATFORM)/setRC.tcl $(addprefix $(PDK_ROOT)/sky130A/libs.tech/openlane/,$(ECO_RULES))
ECO_KIT_FILES := $(addprefix $(ECO_KIT_DIR)/,withdrawn.txt dont_use.txt setRC.tcl kit_update.txt \
	lef/sky130_fd_sc_hd.tlef lef/sky130_fd_sc_hd_merged.lef \
	$(foreach corner,$(ECO_CORNERS),lib/sky130_fd_sc_hd__$(corner).lib) $(addprefix rcx/,$(ECO_RULES)))

.PHONY: eco-kit check-withdrawn-selftest

eco-kit: $(ECO_KIT_FILES)

$(ECO_KIT_FILES) &: eco/kit_update.py $(KIT_UPDATE_INPUTS)
	python3 eco/kit_update.py --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME) --out $(ECO_KIT_DIR)

# Withdrawn cells in a netlist or placed DEF
CHECK_WITHDRAWN = python3 scripts/check_withdrawn.py --withdrawn $(ECO_KIT_DIR)/withdrawn.txt

# Bad inputs
# The update must stop on a layer RC file without met3, which is made here
# from the installed one in a copy of the platform folder.
check-withdrawn-selftest: CHECKS_DIR := $(BUILD_DIR)/eco
check-withdrawn-selftest: $(ECO_KIT_DIR)/withdrawn.txt
	rm -rf $(ECO_SELFTEST_DIR)/flow_home
	mkdir -p $(ECO_SELFTEST_DIR)/flow_home/platforms/sky130hd
	ln -s $(ECO_PLATFORM)/lef $(ECO_SELFTEST_DIR)/flow_home/platforms/sky130hd/lef
	sed '/-layer met3 /d' $(ECO_PLATFORM)/setRC.tcl > $(ECO_SELFTEST_DIR)/flow_home/platforms/sky130hd/setRC.tcl
	$(call expect_check_failure,kit_update_no_met3,python3 eco/kit_update.py --pdk-root $(PDK_ROOT) \
		--flow-home $(ECO_SELFTEST_DIR)/flow_home --out $(ECO_SELFTEST_DIR)/kit_no_met3,set_layer_rc)
	$(call expect_check_failure,withdrawn_netlist,$(CHECK_WITHDRAWN) --netlist tests/cases/withdrawn_netlist.v,^FAIL )
	$(call expect_check_failure,withdrawn_placed,$(CHECK_WITHDRAWN) --def tests/cases/withdrawn_placed.def,^FAIL )
	$(call expect_check_failure,withdrawn_no_instances,$(CHECK_WITHDRAWN) --netlist tests/cases/withdrawn_no_instances.v,^FAIL )
	$(call expect_check_failure,withdrawn_empty_list,python3 scripts/check_withdrawn.py --withdrawn /dev/null \
		--netlist tests/cases/withdrawn_netlist.v,^FAIL )
