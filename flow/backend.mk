# Clock trees, routing, fill and GDS, included by the Makefile after placement

.PHONY: cts route finish gds clock-report check-clock-report-selftest image-routed

cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/7_final.def
gds: $(FLOW_DIR)/kgeo.gds
clock-report: $(REPORT_DIR)/clock_report.txt
image-routed: $(FLOW_DIR)/kgeo_routed.png

# Layout stages
$(STAMP_DIR)/cts.sha: $(FLOW_DIR)/4_place.odb $(FLOW_COMMON) flow/cts.tcl FORCE
	$(stamp)
$(FLOW_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha
	$(call run_stage,cts)

# The route stage also leaves 6_1_grt.odb, the global route that it judged,
# and the extracted wires that the finish stage repairs on.
ROUTED_VIEWS := $(addprefix $(FLOW_DIR)/,6_route.odb 6_route_slow.spef 6_route_fast.spef)

$(STAMP_DIR)/route.sha: $(FLOW_DIR)/5_cts.odb $(FLOW_COMMON) flow/route.tcl FORCE
	$(stamp)
$(ROUTED_VIEWS) &: $(STAMP_DIR)/route.sha
	$(call run_stage,route)

FINAL_VIEWS := $(addprefix $(FLOW_DIR)/,7_final.odb 7_final.def 7_final.v \
	kgeo_slow.spef kgeo_typical.spef kgeo_fast.spef)

$(STAMP_DIR)/finish.sha: $(ROUTED_VIEWS) $(FLOW_COMMON) flow/finish.tcl FORCE
	$(stamp)
$(FINAL_VIEWS) &: $(STAMP_DIR)/finish.sha
	$(call run_stage,finish)

# GDS
# Cells and memories come from the kit's own layouts. The LEFs are the ones
# that the layout was made with.
CELL_GDS := $(KIT_LIBS)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)

$(FLOW_DIR)/kgeo.gds: $(FLOW_DIR)/7_final.def scripts/stream_gds.py $(KIT_FILES)
	@mkdir -p $(LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/gds.log

# Clock report
# Insertion delay and skew by clock, mode and corner on the extracted design.
# It fails when a clock has no tree, as the placed database shows.
CLOCK_REPORT = $(LAYOUT_RUN) scripts/clock_report.tcl

$(REPORT_DIR)/clock_report.txt: $(FINAL_VIEWS) scripts/clock_report.tcl $(SDC_FILES)
	@mkdir -p $(LOG_DIR)
	$(FLOW_ENV) INPUT_DB=$(FLOW_DIR)/7_final.odb SPEF_PREFIX=$(FLOW_DIR)/kgeo_ $(CLOCK_REPORT) \
		> $(LOG_DIR)/clock_report.log 2>&1 || { tail -n 20 $(LOG_DIR)/clock_report.log; exit 1; }
	@cat $@

check-clock-report-selftest: $(FLOW_DIR)/4_place.odb scripts/clock_report.tcl
	@rm -rf $(SELFTEST_DIR)/clock_report && mkdir -p $(SELFTEST_DIR)/clock_report
	@if $(FLOW_ENV) INPUT_DB=$(FLOW_DIR)/4_place.odb REPORTS_DIR=$(SELFTEST_DIR)/clock_report $(CLOCK_REPORT) \
		> $(SELFTEST_DIR)/clock_report/run.log 2>&1; then \
		echo "clock_report passed a database without clock trees"; exit 1; fi
	@grep -q "^FAIL clk_core has no clock tree" $(SELFTEST_DIR)/clock_report/clock_report.txt \
		|| { echo "clock_report failed, but not on the missing tree"; exit 1; }
	@echo "clock_report fails on the placed database as it should"

# Picture of the routed design
$(FLOW_DIR)/kgeo_routed.png: $(FLOW_DIR)/7_final.def scripts/layout_image.tcl
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(LOG_DIR)/image_routed.log 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/image_routed.log; exit 1; }
