# kgeo: synthesis, layout through placement, and the checks that CI runs

include tools/tools.mk
include tools/checks.mk

FLOW_DIR := $(BUILD_DIR)/flow
KIT_DIR := $(FLOW_DIR)/kit
STAMP_DIR := $(FLOW_DIR)/stamps
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

SDC := constraints/kgeo_func.sdc
SDC_PARTS := $(SDC) constraints/kgeo_common.tcl
PIN_ORDER := constraints/kgeo_pin_order.txt
NETLIST ?= $(SYNTH_NETLIST)
SIGNOFF_CONFIG := signoff/kgeo.toml
LIMITS := signoff/kgeo.limits.toml

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT_FILES := $(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef $(KIT_DIR)/$(m)_TT_1p8V_25C.lib)
LEF_FILES := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MASTERS),$(KIT_DIR)/$(m).lef)

FLOW_COMMON := flow/setup.tcl $(SDC_PARTS) $(KIT_FILES)
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) RESULTS_DIR=$(FLOW_DIR) \
	REPORTS_DIR=$(REPORT_DIR) FLOW_THREADS=$(FLOW_THREADS) NETLIST=$(NETLIST) SDC_FILE=$(SDC) \
	PIN_ORDER=$(PIN_ORDER)

.PHONY: all floorplan scan pdn place reports image ci ci-flow ci-signoff ci-equiv \
	signoff-early check-floorplan check-floorplan-selftest check-flow-selftest clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# Content stamps
# A stage runs again only when the content of an input changes, not its date.
# A stamp holds the hashes of its inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage's log is kept whole; on failure its end is shown.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "stage $(1)"
	@$(FLOW_ENV) $(LAYOUT_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
		|| { tail -n 30 $(LOG_DIR)/$(1).log; echo "stage $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }
endef

FORCE:

# Run-time copies of the memory views
# The Liberty copy drops the 0.04 ns slew limit of the address and mask pins,
# which no cell meets; the SDC holds those pins instead. The LEF copy gives
# each input a gate area, so the router's antenna repair sees the nets into
# the memories.
$(KIT_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(KIT_DIR)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(KIT_DIR)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# Layout stages
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

$(STAMP_DIR)/floorplan.sha: $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl $(PIN_ORDER) FORCE
	$(stamp)
$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(call run_stage,floorplan)

$(STAMP_DIR)/scan_swap.sha: $(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl FORCE
	$(stamp)
$(FLOW_DIR)/2_scan.odb: $(STAMP_DIR)/scan_swap.sha
	$(call run_stage,scan_swap)

$(STAMP_DIR)/pdn.sha: $(FLOW_DIR)/2_scan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(stamp)
$(FLOW_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha
	$(call run_stage,pdn)

$(STAMP_DIR)/place.sha: $(FLOW_DIR)/3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)
$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/kgeo_placed.def $(FLOW_DIR)/kgeo_placed.v $(REPORT_DIR)/scan_chains.rpt &: $(STAMP_DIR)/place.sha
	$(call run_stage,place)

# Clock trees, routing and the final views
-include flow/backend.mk

# ECO onto the updated kit, and the hand-off views
include eco/kit.mk
include eco/eco.mk
include flow/handoff.mk
include eco/memclk/memclk.mk
include eco/deselect/deselect.mk
include eco/metal/base.mk
include eco/metal/metal.mk
include eco/metal/spacing.mk
include eco/metal/gds_diff.mk
include eco/metal/checks.mk
include grade90/grade90.mk
include tools/grade90.mk
include tools/grade90_proofs.mk
include grade90/bench.mk
include grade90/clock_ndr.mk
include grade90/checks.mk
include grade90/handoff.mk
include grade90/compact/dropin.mk
include grade90/compact/bench.mk
include grade90/compact/units.mk
include grade90/compact/spacing.mk
include tb/formal/formal.mk
include eco/regack/regack.mk
include tb/probe/probe.mk

# Reports and picture
reports: $(REPORT_DIR)/place_summary.txt

$(STAMP_DIR)/reports.sha: $(FLOW_DIR)/4_place.odb $(FLOW_COMMON) flow/reports.tcl FORCE
	$(stamp)
$(REPORT_DIR)/place_summary.txt: $(STAMP_DIR)/reports.sha
	$(call run_stage,reports)
	@cat $@

image: $(FLOW_DIR)/kgeo_placed.png

$(FLOW_DIR)/kgeo_placed.png: $(FLOW_DIR)/kgeo_placed.def scripts/layout_image.tcl
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< IMAGE_FILE=$@ \
		openroad -exit -no_splash scripts/layout_image.tcl > $(LOG_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(LOG_DIR)/image.log; exit 1; }

# Checks
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(LEF_FILES) \
	--flow flow/floorplan.tcl flow/place.tcl flow/reports.tcl --limits $(LIMITS)

check-floorplan: $(FLOW_DIR)/kgeo_placed.def $(REPORT_DIR)/scan_chains.rpt
	$(CHECK_FLOORPLAN) --stage placed --def $(FLOW_DIR)/kgeo_placed.def --pin-order $(PIN_ORDER) \
		--chains $(REPORT_DIR)/scan_chains.rpt

# The utilization target is the routed design's. The placed design has its
# own bounds, lower by the area that the trees and repairs add.
check-floorplan-routed: $(FLOW_DIR)/7_final.def $(REPORT_DIR)/scan_chains.rpt
	$(CHECK_FLOORPLAN) --stage routed --def $(FLOW_DIR)/7_final.def --pin-order $(PIN_ORDER) \
		--chains $(REPORT_DIR)/scan_chains.rpt

# Each bad input must fail the check, on the item that it breaks.
define expect_failure
	@if $(CHECK_FLOORPLAN) $(2) > $(LOG_DIR)/selftest.log 2>&1; then \
		echo "check_floorplan passed a bad input: $(2)"; exit 1; fi
	@grep -q "^FAIL $(1)" $(LOG_DIR)/selftest.log \
		|| { echo "check_floorplan failed, but not on $(1)"; exit 1; }
	@echo "check_floorplan fails on $(1) as it should"
endef

check-floorplan-selftest: $(FLOW_DIR)/kgeo_placed.def $(REPORT_DIR)/scan_chains.rpt
	$(call expect_failure,pin_order.north,--stage placed --def $(FLOW_DIR)/kgeo_placed.def \
		--pin-order tests/cases/kgeo_pin_order_swapped.txt --chains $(REPORT_DIR)/scan_chains.rpt)
	python3 scripts/swap_chain_flops.py 3 < $(REPORT_DIR)/scan_chains.rpt > $(REPORT_DIR)/scan_chains_swapped.rpt
	$(call expect_failure,scan_chain.3.stitch,--stage placed --def $(FLOW_DIR)/kgeo_placed.def \
		--pin-order $(PIN_ORDER) --chains $(REPORT_DIR)/scan_chains_swapped.rpt)
	sed '/u_knot_oe\.u_macro sky130_sram/s/ FS ;$$/ N ;/' $(FLOW_DIR)/kgeo_placed.def > $(REPORT_DIR)/kgeo_flipped.def
	$(call expect_failure,orientation.u_knot_oe,--stage placed --def $(REPORT_DIR)/kgeo_flipped.def \
		--pin-order $(PIN_ORDER) --chains $(REPORT_DIR)/scan_chains.rpt)
	@# 7,300 gates at drive 4, and the placed design against the routed bounds
	sed -E 's/__(o21ai|a22oi|a21oi|o22ai)_1 /__\1_4 /' $(FLOW_DIR)/kgeo_placed.def > $(REPORT_DIR)/kgeo_upsized.def
	$(call expect_failure,utilization.placed,--stage placed --def $(REPORT_DIR)/kgeo_upsized.def \
		--pin-order $(PIN_ORDER) --chains $(REPORT_DIR)/scan_chains.rpt)
	$(call expect_failure,utilization.routed,--stage routed --def $(FLOW_DIR)/kgeo_placed.def \
		--pin-order $(PIN_ORDER) --chains $(REPORT_DIR)/scan_chains.rpt)

# Each bad input must stop the flow with its stage's own message. These runs
# have a folder of their own and leave the real stages alone.
SELFTEST_DIR := $(FLOW_DIR)/selftest

define expect_stage_failure
	@rm -rf $(SELFTEST_DIR)/$(1) && mkdir -p $(SELFTEST_DIR)/$(1)
	@for stage in $(2); do \
		$(FLOW_ENV) RESULTS_DIR=$(SELFTEST_DIR)/$(1) REPORTS_DIR=$(SELFTEST_DIR)/$(1) $(3) \
			$(LAYOUT_RUN) flow/$$stage.tcl >> $(SELFTEST_DIR)/$(1)/run.log 2>&1 || break; \
	done; \
	grep -q "$(4)" $(SELFTEST_DIR)/$(1)/run.log \
		|| { echo "flow self-test $(1): not stopped with '$(4)'"; exit 1; }
	@echo "flow self-test $(1): stopped as it should"
endef

check-flow-selftest: $(NETLIST) $(FLOW_COMMON) $(PIN_ORDER)
	$(call expect_stage_failure,unmatched_sdc,floorplan,SDC_FILE=tests/cases/kgeo_func_unmatched.sdc,SDC names objects that do not exist)
	$(call expect_stage_failure,illegal_macro,floorplan,CORE_HEIGHT=900,overlap\|outside the core\|off the manufacturing grid)
	$(call expect_stage_failure,untimed_output,floorplan scan_swap pdn place,SDC_FILE=tests/cases/kgeo_func_open_output.sdc,constraints leave endpoints untimed)
	@mkdir -p $(SELFTEST_DIR)
	sed '/^endmodule/e cat tests/cases/kgeo_open_supply_cell.v' $(NETLIST) > $(SELFTEST_DIR)/kgeo_open_supply.v
	$(call expect_stage_failure,open_supply,floorplan scan_swap pdn,NETLIST=$(SELFTEST_DIR)/kgeo_open_supply.v,supply pins are unconnected)

signoff-early: $(FLOW_DIR)/kgeo_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/kgeo_placed.def --out $(FLOW_DIR)/so_early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/ci/signoff

# Synthesis through placement, with the stages' own checks: unmatched SDC
# objects, untimed endpoints, illegal memories and open supplies all stop it.
ci-flow: place

# The placed netlist, scan chains included, is proved equal to the RTL.
ci-equiv: $(FLOW_DIR)/kgeo_placed.v
	$(MAKE) equiv EQUIV_NETLIST=$(FLOW_DIR)/kgeo_placed.v EQUIV_DIR="$$(cd $(FLOW_DIR) && pwd -P)/equiv"

CI_STEPS := ci-signoff ci-flow check-flow-selftest check-floorplan check-floorplan-selftest \
	signoff-early ci-equiv checks checks-selftest eco-kit check-withdrawn-selftest memclk-bench \
	check-macro-drivers-memclk-selftest deselect-bench check-macro-drivers-deselect-selftest \
	grade90-place grade90-signoff-early grade90-lane-mac-bench grade90-deselect-bench check-clock-ndr-selftest \
	grade90-check-macro-drivers-selftest grade90-cordic-valid grade90-cordic-valid-selftest \
	compact-place compact-signoff-early fold-compare fold-compare-selftest check-dropin-selftest \
	compact-check-same-units check-same-units-selftest regack-bench regack-bench-before regack-bench-selftest lane-spacing \
	lane-spacing-before fold-compare-regack regack-check-same-units lane-start-proof lane-start-proof-selftest

# Every step runs, and the last line counts them.
ci:
	$(call run_steps,$(CI_STEPS))

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(STAMP_DIR) $(LOG_DIR) $(REPORT_DIR)

# Whole sign-off
# From a clean checkout: every layout from synthesis on, and the sign-off
# command, the project's own checks and the equivalence proofs on the three
# layouts that a processor takes, release 1.4 and the two grades of release
# 2.2. Every part runs, and the last line counts them. signoff-earlier does
# the same for the seven earlier layouts, which the release notes keep.
# SIGNOFF_FLAGS=--release makes the sign-off runs of the 2.2 grades and of
# 1.4 release runs.
REGACK_SIGNOFF_STEPS := lane-start-proof signoff-regack-run signoff-regack-checks regack90-signoff-run regack90-checks \
	equiv-regack90 equiv-regack90-selftest regack-compact-signoff-run regack-compact-checks equiv-regack-compact \
	equiv-regack-compact-selftest
GRADE_SIGNOFF_STEPS := grade90-signoff-run grade90-checks equiv-grade90 grade90-proof-lane grade90-proof-cordic \
	grade90-cordic-valid
COMPACT_SIGNOFF_STEPS := compact-signoff-run compact-checks compact-equiv
SIGNOFF_STEPS := signoff-run signoff-checks check-floorplan-routed clock-report signoff-eco-run signoff-eco-checks \
	signoff-memclk-run signoff-memclk-checks signoff-deselect-run signoff-deselect-checks signoff-metal-run \
	signoff-metal-checks $(GRADE_SIGNOFF_STEPS) $(COMPACT_SIGNOFF_STEPS)
SIGNOFF_OUT := $(BUILD_DIR)/signoff/kgeo

define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

.PHONY: signoff signoff-earlier signoff-run signoff-checks
signoff: regack regack90-gds regack-compact-gds
	$(call run_steps,$(REGACK_SIGNOFF_STEPS))

signoff-earlier: gds eco memclk deselect metal grade90-gds compact-gds
	$(call run_steps,$(SIGNOFF_STEPS))

signoff-run:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)

# The 90 MHz grade alone: synthesis to GDS, the sign-off command, the
# project's own checks, the layout's equivalence with its RTL and the proofs
# of its lane and CORDIC changes against release 1.2
.PHONY: signoff-grade90
signoff-grade90: grade90-gds
	$(call run_steps,$(GRADE_SIGNOFF_STEPS))

# Release 2.1 alone: synthesis to GDS, the sign-off command, the project's
# own checks and the layout's equivalence with its RTL
.PHONY: signoff-compact compact-equiv
signoff-compact: compact-gds
	$(call run_steps,$(COMPACT_SIGNOFF_STEPS))

compact-equiv:
	@$(MAKE) --no-print-directory GRADE=compact equiv-grade90

signoff-checks:
	$(MAKE) --no-print-directory checks CHECK_PLACED_NETLIST=$(FLOW_DIR)/7_final.v
