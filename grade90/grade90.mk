# Release 2.0: the 90 MHz grade kgeo_90, a new implementation of the release
# 1.2 function on the updated kit, included by the Makefile after the ECOs

# GRADE=compact builds release 2.1 instead, the grade with its CORDIC pair
# folded, in the released outline. GRADE=regack90 and GRADE=compact_regack
# are the two layouts of release 2.2, each a functional ECO of the layout
# that GRADE_ECO_START names, in place of the layout stages below.
GRADE ?= grade90
ifeq ($(GRADE),compact)
include grade90/compact/compact.mk
else ifeq ($(GRADE),regack90)
include eco/regack/grade90.mk
else ifeq ($(GRADE),compact_regack)
include eco/regack/compact.mk
else
GRADE_NAME := grade90
GRADE_DESIGN := design_90.json
GRADE_SIGNOFF_NAME := kgeo_90
GRADE_FOLD_PATCHES :=
GRADE_FLOW_OPTIONS :=
GRADE_CORE_WIDTH := 2518.96
GRADE_CORE_HEIGHT := 1259.36
endif

GRADE_DIR := $(BUILD_DIR)/$(GRADE_NAME)

# Every grade90-X target of release 2.1 as compact-X
compact-%:
	@$(MAKE) --no-print-directory GRADE=compact grade90-$*
GRADE_RTL_DIR := $(GRADE_DIR)/rtl
GRADE_STAMP_DIR := $(GRADE_DIR)/stamps
GRADE_KIT_DIR := $(GRADE_DIR)/kit
GRADE_FLOW_DIR := $(GRADE_DIR)/flow
GRADE_LOG_DIR := $(GRADE_FLOW_DIR)/logs
GRADE_REPORT_DIR := $(GRADE_FLOW_DIR)/reports
GRADE_SDC := constraints/kgeo_90_func.sdc
GRADE_SDC_FILES := $(GRADE_SDC) constraints/kgeo_90_shift.sdc constraints/kgeo_90_common.tcl
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE_SIGNOFF_NAME).toml
GRADE_SYNTH_NETLIST := $(GRADE_DIR)/synth/kgeo.v

# The grade's own changes, one patch for each unit, applied in the order of
# their numbers after the 1.1 and 1.2 patches, and release 2.1's fold after them
GRADE_PATCHES := $(sort $(wildcard grade90/rtl/*.patch)) $(GRADE_FOLD_PATCHES)
GRADE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

.PHONY: grade90-rtl grade90-kit grade90-floorplan grade90-scan grade90-pdn grade90-place \
	grade90-signoff-early

grade90-rtl: $(GRADE_RTL_FILES)

# RTL of the grade
# The frozen RTL with the 1.1 patch, the 1.2 patch and the grade's patches,
# in a copy of its own.
$(GRADE_STAMP_DIR)/rtl.sha: $(wildcard rtl/*.sv) eco/memclk/rtl.patch eco/deselect/rtl.patch $(GRADE_PATCHES) FORCE
	$(stamp)
$(GRADE_RTL_FILES) &: $(GRADE_STAMP_DIR)/rtl.sha
	rm -rf $(GRADE_DIR)/rtl_patched
	mkdir -p $(GRADE_DIR)/rtl_patched
	cp -r rtl $(GRADE_DIR)/rtl_patched/
	patch -s -d $(GRADE_DIR)/rtl_patched -p1 < eco/memclk/rtl.patch
	patch -s -d $(GRADE_DIR)/rtl_patched -p1 < eco/deselect/rtl.patch
	for unit in $(GRADE_PATCHES); do \
		patch -s -d $(GRADE_DIR)/rtl_patched -p1 < $$unit || { echo "$$unit does not apply"; exit 1; }; \
	done
	rm -rf $(GRADE_RTL_DIR)
	mv $(GRADE_DIR)/rtl_patched/rtl $(GRADE_RTL_DIR)
	rmdir $(GRADE_DIR)/rtl_patched
	sed 's|build/$(GRADE_NAME)/rtl/|rtl/|' $(GRADE_DESIGN) > $(GRADE_DIR)/design.json

# Kit
# Run-time copies of the updated kit, laid out as the flow scripts and the
# synthesis script read a kit, with the drive-0 variants out of use.
GRADE_KIT_VIEW := $(GRADE_KIT_DIR)/kit_view.txt
GRADE_PLATFORM_DIR = $(abspath $(GRADE_KIT_DIR))/flow_home/platforms/sky130hd
GRADE_PDK_ROOT = $(abspath $(GRADE_KIT_DIR))/pdk
GRADE_FLOW_HOME = $(abspath $(GRADE_KIT_DIR))/flow_home

grade90-kit: $(GRADE_KIT_VIEW)

$(GRADE_STAMP_DIR)/kit.sha: grade90/kit_view.py $(ECO_KIT_FILES) FORCE
	$(stamp)
$(GRADE_KIT_VIEW): $(GRADE_STAMP_DIR)/kit.sha
	python3 grade90/kit_view.py --kit $(ECO_KIT_DIR) --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME) \
		--out $(GRADE_KIT_DIR)

# Layout stages
# Every stage is the frozen design's script, run unchanged on the updated
# kit, so that the pins and their order, the memories' rows and the grid
# are those of the released design. The grade's own outline comes from the
# specification's outline rule (section Speed grade kgeo_90, Outline): a
# 2:1 core at 45% of the grade's routed area, 2,518.96 x 1,259.36 um (5,476
# sites by 463 rows), which the frozen floorplan script takes from
# CORE_WIDTH and CORE_HEIGHT and places 10 um inside a die of 2,539.20 x
# 1,281.12 um. The stages from placement on run through
# grade90/flow/stage.tcl, which frees scan_mode during electrical repair
# and reports (the reason is given there). The grade adds a DEF of the tree
# stage for the clock report.
GRADE_ENV := PLATFORM_DIR=$(GRADE_PLATFORM_DIR) PDK_ROOT=$(GRADE_PDK_ROOT) KIT_DIR=$(KIT_DIR) \
	RESULTS_DIR=$(GRADE_FLOW_DIR) REPORTS_DIR=$(GRADE_REPORT_DIR) FLOW_THREADS=$(FLOW_THREADS) \
	NETLIST=$(GRADE_SYNTH_NETLIST) SDC_FILE=$(GRADE_SDC) PIN_ORDER=$(PIN_ORDER) \
	$(if $(GRADE_CORE_WIDTH),CORE_WIDTH=$(GRADE_CORE_WIDTH) CORE_HEIGHT=$(GRADE_CORE_HEIGHT)) $(GRADE_FLOW_OPTIONS)
GRADE_COMMON := flow/setup.tcl $(GRADE_SDC_FILES) $(KIT_FILES) $(GRADE_KIT_VIEW)
GRADE_STAGE := grade90/flow/stage.tcl

define run_grade_stage
	@mkdir -p $(GRADE_LOG_DIR) $(GRADE_REPORT_DIR)
	@echo "grade stage $(2)"
	@$(GRADE_ENV) $(LAYOUT_RUN) $(1) > $(GRADE_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(GRADE_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(GRADE_LOG_DIR)/$(2).log"; exit 1; }
endef

# A frozen stage script with scan_mode free during electrical repair, and
# $(3) added to the environment
define run_grade_repair_stage
	@mkdir -p $(GRADE_LOG_DIR) $(GRADE_REPORT_DIR)
	@echo "grade stage $(2)"
	@$(GRADE_ENV) $(3) STAGE_SCRIPT=$(1) $(LAYOUT_RUN) $(GRADE_STAGE) > $(GRADE_LOG_DIR)/$(2).log 2>&1 \
		|| { tail -n 30 $(GRADE_LOG_DIR)/$(2).log; echo "stage $(2) failed, see $(GRADE_LOG_DIR)/$(2).log"; exit 1; }
endef

ifeq ($(GRADE_ECO_START),)
grade90-floorplan: $(GRADE_FLOW_DIR)/1_floorplan.odb
grade90-scan: $(GRADE_FLOW_DIR)/2_scan.odb
grade90-pdn: $(GRADE_FLOW_DIR)/3_pdn.odb
grade90-place: $(GRADE_FLOW_DIR)/4_place.odb

# The floorplan's stamp holds the outline too, which only this file gives.
$(GRADE_STAMP_DIR)/floorplan.sha: $(GRADE_SYNTH_NETLIST) $(GRADE_COMMON) flow/floorplan.tcl $(PIN_ORDER) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "core $(if $(GRADE_CORE_WIDTH),$(GRADE_CORE_WIDTH) x $(GRADE_CORE_HEIGHT) um,of the floorplan script)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(GRADE_FLOW_DIR)/1_floorplan.odb: $(GRADE_STAMP_DIR)/floorplan.sha
	$(call run_grade_stage,flow/floorplan.tcl,floorplan)

$(GRADE_STAMP_DIR)/scan_swap.sha: $(GRADE_FLOW_DIR)/1_floorplan.odb $(GRADE_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)
$(GRADE_FLOW_DIR)/2_scan.odb: $(GRADE_STAMP_DIR)/scan_swap.sha
	$(call run_grade_stage,flow/scan_swap.tcl,scan_swap)

$(GRADE_STAMP_DIR)/pdn.sha: $(GRADE_FLOW_DIR)/2_scan.odb $(GRADE_COMMON) flow/pdn.tcl FORCE
	$(stamp)
$(GRADE_FLOW_DIR)/3_pdn.odb: $(GRADE_STAMP_DIR)/pdn.sha
	$(call run_grade_stage,flow/pdn.tcl,pdn)

$(GRADE_STAMP_DIR)/place.sha: $(GRADE_FLOW_DIR)/3_pdn.odb $(GRADE_COMMON) flow/place.tcl flow/scan_stitch.tcl $(GRADE_STAGE) FORCE
	$(stamp)
$(GRADE_FLOW_DIR)/4_place.odb $(GRADE_FLOW_DIR)/kgeo_placed.def $(GRADE_FLOW_DIR)/kgeo_placed.v \
	$(GRADE_REPORT_DIR)/scan_chains.rpt &: $(GRADE_STAMP_DIR)/place.sha
	$(call run_grade_repair_stage,flow/place.tcl,place)

# Sign-off of the placed design: constraints and taps before routing
grade90-signoff-early: $(GRADE_FLOW_DIR)/kgeo_placed.def $(GRADE_RTL_FILES)
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_FLOW_DIR)/kgeo_placed.def --out $(GRADE_FLOW_DIR)/so_early

# Reports and picture of the placed design
.PHONY: grade90-reports grade90-image
grade90-reports: $(GRADE_REPORT_DIR)/place_summary.txt

$(GRADE_STAMP_DIR)/reports.sha: $(GRADE_FLOW_DIR)/4_place.odb $(GRADE_COMMON) flow/reports.tcl FORCE
	$(stamp)
$(GRADE_REPORT_DIR)/place_summary.txt: $(GRADE_STAMP_DIR)/reports.sha
	$(call run_grade_stage,flow/reports.tcl,reports)
	@cat $@

# Clock trees, routing and the final views
.PHONY: grade90-cts grade90-route grade90-finish grade90-gds
grade90-cts: $(GRADE_FLOW_DIR)/5_cts.odb
grade90-route: $(GRADE_FLOW_DIR)/6_route.odb
grade90-finish: $(GRADE_FLOW_DIR)/7_final.def
grade90-gds: $(GRADE_FLOW_DIR)/kgeo.gds

$(GRADE_STAMP_DIR)/cts.sha: $(GRADE_FLOW_DIR)/4_place.odb $(GRADE_COMMON) flow/cts.tcl $(GRADE_STAGE) FORCE
	$(stamp)
$(GRADE_FLOW_DIR)/5_cts.odb: $(GRADE_STAMP_DIR)/cts.sha
	$(call run_grade_repair_stage,flow/cts.tcl,cts)

$(GRADE_FLOW_DIR)/5_cts.def: $(GRADE_FLOW_DIR)/5_cts.odb grade90/flow/cts_def.tcl
	$(call run_grade_stage,grade90/flow/cts_def.tcl,cts_def)

GRADE_ROUTED_VIEWS := $(addprefix $(GRADE_FLOW_DIR)/,6_route.odb 6_route_slow.spef 6_route_fast.spef)

$(GRADE_STAMP_DIR)/route.sha: $(GRADE_FLOW_DIR)/5_cts.odb $(GRADE_COMMON) flow/route.tcl $(GRADE_STAGE) FORCE
	$(stamp)
$(GRADE_ROUTED_VIEWS) &: $(GRADE_STAMP_DIR)/route.sha
	$(call run_grade_repair_stage,flow/route.tcl,route)

GRADE_FINAL_VIEWS := $(addprefix $(GRADE_FLOW_DIR)/,7_final.odb 7_final.def 7_final.v \
	kgeo_slow.spef kgeo_typical.spef kgeo_fast.spef)

# The finish stage routes again the tree's rule nets that left the rule,
# found against the tree stage's DEF.
$(GRADE_STAMP_DIR)/finish.sha: $(GRADE_ROUTED_VIEWS) $(GRADE_FLOW_DIR)/5_cts.def $(GRADE_COMMON) flow/finish.tcl \
		$(GRADE_STAGE) scripts/clock_ndr.py FORCE
	$(stamp)
$(GRADE_FINAL_VIEWS) &: $(GRADE_STAMP_DIR)/finish.sha
	$(call run_grade_repair_stage,flow/finish.tcl,finish,CLOCK_RULE_REFERENCE=$(GRADE_FLOW_DIR)/5_cts.def)

else
include eco/regack/grade_eco.mk
endif

GRADE_LEF_FILES := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)

$(GRADE_FLOW_DIR)/kgeo.gds: $(GRADE_FLOW_DIR)/7_final.def scripts/stream_gds.py $(ECO_KIT_FILES) $(KIT_FILES)
	@mkdir -p $(GRADE_LOG_DIR)
	klayout -zz -r scripts/stream_gds.py -rd def=$(abspath $<) -rd top=kgeo \
		-rd tech=$(PLATFORM_DIR)/sky130hd.lyt -rd lefs="$(abspath $(GRADE_LEF_FILES))" \
		-rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd out=$(abspath $@) > $(GRADE_LOG_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(GRADE_LOG_DIR)/gds.log; exit 1; }
	@tail -n 1 $(GRADE_LOG_DIR)/gds.log

# Cells, area and setup slack by unit of one stage's database
# UNIT_STAGE names the database (4_place, 6_1_grt, 7_final); the routed ones
# take their extracted slow corner.
UNIT_STAGE ?= 4_place
UNIT_LABEL ?= $(UNIT_STAGE)
GRADE_UNIT_DIR := $(GRADE_DIR)/units
UNIT_TIMING_ENV = $(if $(filter 7_final,$(UNIT_STAGE)),CLOCK_TREE_BUILT=1 SPEF_FILE=$(GRADE_FLOW_DIR)/kgeo_slow.spef,\
	$(if $(filter 6_1_grt,$(UNIT_STAGE)),CLOCK_TREE_BUILT=1 GLOBAL_ROUTE=1,$(if $(filter 5_cts,$(UNIT_STAGE)),CLOCK_TREE_BUILT=1,)))

.PHONY: grade90-unit-report
grade90-unit-report: $(GRADE_FLOW_DIR)/$(UNIT_STAGE).odb
	@mkdir -p $(GRADE_UNIT_DIR)
	$(GRADE_ENV) REPORTS_DIR=$(GRADE_UNIT_DIR) INPUT_DB=$< $(UNIT_TIMING_ENV) \
		AREA_FILE=$(GRADE_UNIT_DIR)/$(UNIT_LABEL)_area.tsv ENDPOINT_FILE=$(GRADE_UNIT_DIR)/$(UNIT_LABEL)_endpoints.rpt \
		PATH_FILE=$(GRADE_UNIT_DIR)/$(UNIT_LABEL)_paths.rpt UNIT_PATH_FILE=$(GRADE_UNIT_DIR)/$(UNIT_LABEL)_unit_paths.rpt $(LAYOUT_RUN) grade90/unit_report.tcl \
		> $(GRADE_UNIT_DIR)/$(UNIT_LABEL).log 2>&1 || { tail -n 20 $(GRADE_UNIT_DIR)/$(UNIT_LABEL).log; exit 1; }
	python3 grade90/unit_table.py $(GRADE_UNIT_DIR)/$(UNIT_LABEL)

# Picture of the routed grade
grade90-image: $(GRADE_FLOW_DIR)/kgeo_90_routed.png

$(GRADE_FLOW_DIR)/kgeo_90_routed.png: $(GRADE_FLOW_DIR)/7_final.def scripts/layout_image.tcl
	@mkdir -p $(GRADE_LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(GRADE_LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(GRADE_LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(GRADE_LOG_DIR)/image.log; exit 1; }

# Ten worst slews, by sign-off's timer on its own layout and parasitics, and
# by the layout's timer on the flow's final database as the repair stages
# see it (scan_mode free) and as the functional SDC alone gives it
GRADE_SLEW_DIR := $(GRADE_DIR)/analysis
GRADE_SLEW_ENV = CELL_LIB=$(ECO_KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib MEMORY_LIBS="$(HANDOFF_MEMORY_LIBS)" \
	SDC_FILE=$(GRADE_SDC)

.PHONY: grade90-slew-table
grade90-slew-table: $(GRADE_FINAL_VIEWS) grade90/slew_table.tcl
	@mkdir -p $(GRADE_SLEW_DIR)
	test -f $(BUILD_DIR)/signoff/$(GRADE_SIGNOFF_NAME)/layout/final.odb || { echo "no sign-off layout of the grade"; exit 1; }
	$(GRADE_SLEW_ENV) INPUT_DB=$(BUILD_DIR)/signoff/$(GRADE_SIGNOFF_NAME)/layout/final.odb \
		SPEF_FILE=$(BUILD_DIR)/signoff/$(GRADE_SIGNOFF_NAME)/parasitics/ss_100C_1v60.spef REPORT_FILE=$(GRADE_SLEW_DIR)/slew_signoff.txt \
		openroad -no_init -no_splash -exit grade90/slew_table.tcl > $(GRADE_SLEW_DIR)/slew_signoff.log 2>&1 \
		|| { tail -n 20 $(GRADE_SLEW_DIR)/slew_signoff.log; exit 1; }
	$(GRADE_SLEW_ENV) INPUT_DB=$(GRADE_FLOW_DIR)/7_final.odb SPEF_FILE=$(GRADE_FLOW_DIR)/kgeo_slow.spef FREE_SCAN_MODE=1 \
		REPORT_FILE=$(GRADE_SLEW_DIR)/slew_flow.txt $(LAYOUT_RUN) grade90/slew_table.tcl > $(GRADE_SLEW_DIR)/slew_flow.log 2>&1 \
		|| { tail -n 20 $(GRADE_SLEW_DIR)/slew_flow.log; exit 1; }
	$(GRADE_SLEW_ENV) INPUT_DB=$(GRADE_FLOW_DIR)/7_final.odb SPEF_FILE=$(GRADE_FLOW_DIR)/kgeo_slow.spef FREE_SCAN_MODE=0 \
		REPORT_FILE=$(GRADE_SLEW_DIR)/slew_flow_held.txt $(LAYOUT_RUN) grade90/slew_table.tcl > $(GRADE_SLEW_DIR)/slew_flow_held.log 2>&1 \
		|| { tail -n 20 $(GRADE_SLEW_DIR)/slew_flow_held.log; exit 1; }
	@for view in signoff flow flow_held; do echo "== $$view"; cat $(GRADE_SLEW_DIR)/slew_$$view.txt; done
