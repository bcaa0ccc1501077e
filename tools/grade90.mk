# Synthesis of the 90 MHz grade, included by the Makefile after grade90/grade90.mk
#
# The frozen synthesis script, on the grade's RTL and SDC, reading the
# updated kit through the grade's run-time copies: the updated Liberty (no
# withdrawn cell, drive-0 variants marked dont_use) and the updated LEFs.
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth

# The grades of release 2.2 take the netlist of their ECO instead.
ifeq ($(GRADE_ECO_START),)
$(GRADE_SYNTH_NETLIST): tools/synth.tcl $(GRADE_DESIGN) $(GRADE_RTL_FILES) $(GRADE_SDC_FILES) $(GRADE_KIT_VIEW)
	mkdir -p $(GRADE_SYNTH_DIR)
	LANE_RESERVE_NS=0 PDK_ROOT=$(GRADE_PDK_ROOT) FLOW_HOME=$(GRADE_FLOW_HOME) $(SYNTH_RUN) $(GRADE_SYNTH_DIR)/synth.run.json \
	    tools/synth.tcl $(GRADE_SYNTH_DIR) $(LANES) $(SYNTH_THREADS) $(GRADE_SDC) $(GRADE_RTL_FILES) \
	    > $(GRADE_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; grep -h '^ERROR\|^Warning' $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(GRADE_SYNTH_DIR)/synth.log
endif

.PHONY: grade90-synth
grade90-synth: $(GRADE_SYNTH_NETLIST)
