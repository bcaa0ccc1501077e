# Hand-off views of the 90 MHz grade, included by the Makefile after grade90/checks.mk

# Layout
# The views are written from the grade's routed database on the updated kit,
# with the grade's own constraints. GRADE_HANDOFF_SOURCE can name a copy of
# the grade's flow folder instead (7_final.odb, 7_final.def, kgeo.gds and
# reports/scan_chains.rpt), which then has no rule back into the flow.
GRADE_HANDOFF_SOURCE ?= $(GRADE_FLOW_DIR)

grade90_DB := $(GRADE_HANDOFF_SOURCE)/7_final.odb
grade90_DEF := $(GRADE_HANDOFF_SOURCE)/7_final.def
grade90_GDS := $(GRADE_HANDOFF_SOURCE)/kgeo.gds
grade90_CHAINS := $(GRADE_HANDOFF_SOURCE)/reports/scan_chains.rpt
grade90_CELL_LIBS := $(ECO_KIT_DIR)/lib
grade90_RULES := $(ECO_KIT_DIR)/rcx
grade90_TECH_LEF := $(ECO_KIT_DIR)/lef/sky130_fd_sc_hd.tlef
grade90_SDC_PREFIX := constraints/kgeo_90_
grade90_README := grade90/handoff_readme.txt

$(eval $(call handoff_layout,grade90))

.PHONY: handoff-grade90 check-views-grade90 check-views-grade90-added check-views-grade90-selftest
handoff: handoff-grade90
check-views: check-views-grade90

# DEF and scan chains
# The grade's views also carry the routed DEF and the chain description,
# which the 1.x views leave out.
grade90_ADDED := $(addprefix $(grade90_VIEWS)/,kgeo.def kgeo_scan_chains.rpt)

handoff-grade90: $(grade90_ADDED)

$(grade90_VIEWS)/kgeo.def: $(grade90_DEF)
	@mkdir -p $(@D)
	cp $< $@

$(grade90_VIEWS)/kgeo_scan_chains.rpt: $(grade90_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

# Reading the added views back
# The DEF against the abstract (outline, pins and their shapes), the chains
# against the DEF's scan flops, and a shift through every chain of kgeo.v
# with the lengths of the chain description.
CHECK_ADDED_VIEWS = python3 scripts/check_added_views.py --views $(grade90_VIEWS)

check-views-grade90: check-views-grade90-added

check-views-grade90-added: $(grade90_FILES) $(grade90_ADDED) scripts/check_added_views.py
	$(CHECK_ADDED_VIEWS)
	$(SCAN_CHECK) --netlist $(grade90_VIEWS)/kgeo.v --chains $(grade90_VIEWS)/kgeo_scan_chains.rpt \
		--build $(grade90_CHECK)/scan

# Bad inputs
# A DEF with one north pin 10 um east of its abstract shape, and a chain
# description with a flop that the layout does not have, must each fail.
# The shift through a cut chain fails in checks-selftest.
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
