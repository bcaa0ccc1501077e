# Hand-off views of the 90 MHz grade, included by the Makefile after grade90/checks.mk

# Layouts
# The views are written from a grade layout's routed database on the updated
# kit, with the grade's own constraints: release 2.0 as grade90 and release
# 2.1 as grade90_compact, each from its flow folder whatever GRADE says.
# GRADE_HANDOFF_SOURCE and COMPACT_HANDOFF_SOURCE can name a copy of a flow
# folder instead (7_final.odb, 7_final.def, kgeo.gds and
# reports/scan_chains.rpt), which then has no rule back into the flow.
GRADE_HANDOFF_SOURCE ?= $(BUILD_DIR)/grade90/flow
COMPACT_HANDOFF_SOURCE ?= $(BUILD_DIR)/grade90_compact/flow

# $(1) names the views, $(2) is the flow folder
define grade_handoff
$(1)_DB := $(2)/7_final.odb
$(1)_DEF := $(2)/7_final.def
$(1)_GDS := $(2)/kgeo.gds
$(1)_CHAINS := $(2)/reports/scan_chains.rpt
$(1)_CELL_LIBS := $$(ECO_KIT_DIR)/lib
$(1)_RULES := $$(ECO_KIT_DIR)/rcx
$(1)_TECH_LEF := $$(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef
$(1)_SDC_PREFIX := constraints/kgeo_90_
$(1)_README := grade90/handoff_readme.txt

$$(eval $$(call handoff_layout,$(1)))

.PHONY: handoff-$(1) check-views-$(1) check-views-$(1)-added
handoff: handoff-$(1)
check-views: check-views-$(1)

# DEF and scan chains
# The grade's views also carry the routed DEF and the chain description,
# which the 1.x views leave out.
$(1)_ADDED := $$(addprefix $$($(1)_VIEWS)/,kgeo.def kgeo_scan_chains.rpt)

handoff-$(1): $$($(1)_ADDED)

$$($(1)_VIEWS)/kgeo.def: $$($(1)_DEF)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_VIEWS)/kgeo_scan_chains.rpt: $$($(1)_CHAINS)
	@mkdir -p $$(@D)
	cp $$< $$@

# Reading the added views back
# The DEF against the abstract (outline, pins and their shapes), the chains
# against the DEF's scan flops, and a shift through every chain of kgeo.v
# with the lengths of the chain description.
check-views-$(1): check-views-$(1)-added

check-views-$(1)-added: $$($(1)_FILES) $$($(1)_ADDED) scripts/check_added_views.py
	python3 scripts/check_added_views.py --views $$($(1)_VIEWS)
	$$(SCAN_CHECK) --netlist $$($(1)_VIEWS)/kgeo.v --chains $$($(1)_VIEWS)/kgeo_scan_chains.rpt \
		--build $$($(1)_CHECK)/scan
endef

$(eval $(call grade_handoff,grade90,$(GRADE_HANDOFF_SOURCE)))
$(eval $(call grade_handoff,grade90_compact,$(COMPACT_HANDOFF_SOURCE)))

# Release 2.1's layout, when it is missing, from a make of its own
ifneq ($(GRADE),compact)
$(addprefix $(COMPACT_HANDOFF_SOURCE)/,7_final.odb 7_final.def kgeo.gds reports/scan_chains.rpt) &:
	$(MAKE) --no-print-directory GRADE=compact grade90-gds
endif

CHECK_ADDED_VIEWS = python3 scripts/check_added_views.py --views $(grade90_VIEWS)

# Bad inputs
# A DEF with one north pin 10 um east of its abstract shape, and a chain
# description with a flop that the layout does not have, must each fail.
# The shift through a cut chain fails in checks-selftest.
.PHONY: check-views-grade90-selftest
GRADE_VIEWS_SELFTEST := $(grade90_CHECK)/selftest

define expect_added_views_failure
	@if $(CHECK_ADDED_VIEWS) $(2) > $(GRADE_VIEWS_SELFTEST)/$(1).out 2>&1; then \
		cat $(GRADE_VIEWS_SELFTEST)/$(1).out; echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q "^FAIL $(3):" $(GRADE_VIEWS_SELFTEST)/$(1).out \
		|| { cat $(GRADE_VIEWS_SELFTEST)/$(1).out; echo "$(1): the check did not fail on $(3)"; exit 1; }
	@grep "^FAIL " $(GRADE_VIEWS_SELFTEST)/$(1).out
	@echo "$(1): fails on $(3) as it should"
endef

check-views-grade90-selftest: $(grade90_FILES) $(grade90_ADDED)
	@mkdir -p $(GRADE_VIEWS_SELFTEST)
	awk '!done && /^    - ev_data\[0\] / { pin = 1 } \
		pin && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 += 10000; pin = 0; done = 1 } 1' \
		$(grade90_VIEWS)/kgeo.def > $(GRADE_VIEWS_SELFTEST)/kgeo_moved_pin.def
	$(call expect_added_views_failure,views_moved_pin,--def $(GRADE_VIEWS_SELFTEST)/kgeo_moved_pin.def,def.pin_shapes)
	awk '/^chain 3 / { swap = 1; print; next } swap && /^  / { print "  u_result_buffer.not_in_layout"; swap = 0; next } 1' \
		$(grade90_VIEWS)/kgeo_scan_chains.rpt > $(GRADE_VIEWS_SELFTEST)/kgeo_stranger.rpt
	$(call expect_added_views_failure,views_stranger_flop,--chains $(GRADE_VIEWS_SELFTEST)/kgeo_stranger.rpt,chains.members)
