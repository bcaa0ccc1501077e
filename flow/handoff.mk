# Hand-off views of the frozen layout and of its ECO, included by the Makefile

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_TIMED_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_MEMORY_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT_DIR)/$(master)_TT_1p8V_25C.lib)

.PHONY: handoff handoff-frozen handoff-eco check-views check-views-frozen check-views-eco \
	check-views-selftest

handoff: handoff-frozen handoff-eco
check-views: check-views-frozen check-views-eco

# Layouts
frozen_DB := $(FLOW_DIR)/7_final.odb
frozen_DEF := $(FLOW_DIR)/7_final.def
frozen_GDS := $(FLOW_DIR)/kgeo.gds
frozen_CELL_LIBS := $(KIT_LIBS)/sky130_fd_sc_hd/lib
frozen_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane
frozen_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef

ECO_DIR ?= $(BUILD_DIR)/eco
eco_DB := $(ECO_DIR)/flow/final.odb
eco_DEF := $(ECO_DIR)/flow/final.def
eco_GDS := $(ECO_DIR)/flow/kgeo.gds
eco_CELL_LIBS := $(ECO_DIR)/kit/lib
eco_RULES := $(ECO_DIR)/kit/rcx
eco_TECH_LEF := $(ECO_DIR)/kit/lef/sky130_fd_sc_hd.tlef

# The rules of one layout
# $(1) names the layout, whose inputs are the variables above. A layout may
# set its own constraints prefix and README template before the call.
define handoff_layout
$(1)_SDC_PREFIX ?= constraints/kgeo_
$(1)_README ?= flow/handoff_readme.txt
$(1)_VIEWS := $$(HANDOFF_DIR)/$(1)
$(1)_WORK := $$(HANDOFF_DIR)/work/$(1)
$(1)_CHECK := $$(HANDOFF_DIR)/work/$(1)/check
$(1)_SPEF := $$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_VIEWS)/kgeo_$$(corner).spef)
$(1)_FILES := $$(addprefix $$($(1)_VIEWS)/,kgeo.gds kgeo.lef kgeo.v kgeo_pg.v kgeo_pin_order.txt \
	kgeo_func_nodrive.sdc README.txt $$(foreach mode,$$(HANDOFF_MODES),kgeo_$$(mode).sdc) \
	$$(foreach corner,$$(HANDOFF_CORNERS),kgeo_$$(corner).lib kgeo_$$(corner).spef))
$(1)_ENV := INPUT_DB=$$($(1)_DB) VIEWS_DIR=$$($(1)_VIEWS) WORK_DIR=$$($(1)_WORK) \
	MEMORY_LIBS="$$(HANDOFF_MEMORY_LIBS)"

handoff-$(1): $$($(1)_FILES)

# Parasitics, abstract and netlists
$$($(1)_SPEF) $$($(1)_WORK)/kgeo_abstract.lef $$($(1)_VIEWS)/kgeo.v $$($(1)_VIEWS)/kgeo_pg.v &: \
		$$($(1)_DB) flow/handoff_views.tcl \
		$$(foreach rc,max nom min,$$($(1)_RULES)/rules.openrcx.sky130A.$$(rc).calibre)
	@mkdir -p $$($(1)_WORK)
	$$($(1)_ENV) RULES_DIR=$$($(1)_RULES) $$(LAYOUT_RUN) flow/handoff_views.tcl \
		> $$($(1)_WORK)/views.log 2>&1 || { tail -n 20 $$($(1)_WORK)/views.log; exit 1; }

$$($(1)_VIEWS)/kgeo.lef: $$($(1)_WORK)/kgeo_abstract.lef $$($(1)_DEF) scripts/abstract_supplies.py
	python3 scripts/abstract_supplies.py --abstract $$< --def $$($(1)_DEF) --out $$@

# Constraints by mode, on this layout's clock tree
$$($(1)_VIEWS)/kgeo_%.sdc $$($(1)_WORK)/kgeo_%.slacks: $$($(1)_SDC_PREFIX)%.sdc $$($(1)_SDC_PREFIX)common.tcl \
		$$($(1)_DB) $$($(1)_SPEF) $$(HANDOFF_MEMORY_LIBS) flow/handoff_sdc.tcl
	$$($(1)_ENV) CELL_LIB_DIR=$$($(1)_CELL_LIBS) SPEF_DIR=$$($(1)_VIEWS) SDC_FILE=$$< \
		SLACK_FILE=$$($(1)_WORK)/kgeo_$$*.slacks SDC_OUT=$$($(1)_VIEWS)/kgeo_$$*.sdc \
		$$(LAYOUT_RUN) flow/handoff_sdc.tcl > $$($(1)_WORK)/sdc_$$*.log 2>&1 \
		|| { tail -n 20 $$($(1)_WORK)/sdc_$$*.log; exit 1; }

$$($(1)_VIEWS)/kgeo_func_nodrive.sdc: $$($(1)_VIEWS)/kgeo_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

# Timing models, one session a corner
$$($(1)_VIEWS)/kgeo_%.lib: $$($(1)_VIEWS)/kgeo_%.spef $$($(1)_VIEWS)/kgeo_func_nodrive.sdc \
		$$($(1)_CELL_LIBS)/sky130_fd_sc_hd__%.lib $$($(1)_DB) $$(HANDOFF_MEMORY_LIBS) flow/handoff_model.tcl
	$$($(1)_ENV) CELL_LIB=$$($(1)_CELL_LIBS)/sky130_fd_sc_hd__$$*.lib SPEF_FILE=$$< \
		SDC_FILE=$$($(1)_VIEWS)/kgeo_func_nodrive.sdc MODEL_FILE=$$@ \
		$$(LAYOUT_RUN) flow/handoff_model.tcl > $$($(1)_WORK)/model_$$*.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $$($(1)_WORK)/model_$$*.log; exit 1; }

# Copies and the list of views
$$($(1)_VIEWS)/kgeo.gds: $$($(1)_GDS)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_VIEWS)/kgeo_pin_order.txt: $$(PIN_ORDER)
	@mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_VIEWS)/README.txt: $$($(1)_README) $$($(1)_DB) FORCE
	@mkdir -p $$(@D)
	commit=$$$$(git rev-parse --short HEAD); \
	if [ -n "$$$$(git status --porcelain --untracked-files=no)" ]; then commit="$$$$commit with uncommitted changes"; fi; \
	sed -e 's|@LAYOUT@|$(1)|' -e "s|@COMMIT@|$$$$commit|" -e 's|@DATABASE@|$$($(1)_DB)|' $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Reading the views back
# Each standalone SDC in a fresh session, the abstract and the models as the
# top level reads them, the flat port timing at the slow and fast corners,
# then the views against each other.
$$($(1)_CHECK)/kgeo_%.readback.slacks: $$($(1)_VIEWS)/kgeo_%.sdc $$($(1)_SPEF) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	$$($(1)_ENV) WORK_DIR=$$(@D) CELL_LIB_DIR=$$($(1)_CELL_LIBS) SPEF_DIR=$$($(1)_VIEWS) SDC_FILE=$$< \
		SLACK_FILE=$$@ READ_BACK=1 $$(LAYOUT_RUN) flow/handoff_sdc.tcl > $$(@D)/readback_$$*.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $$(@D)/readback_$$*.log; exit 1; }

$$($(1)_CHECK)/flat_%.txt: $$($(1)_VIEWS)/kgeo_%.spef $$($(1)_VIEWS)/kgeo_func_nodrive.sdc \
		$$($(1)_CELL_LIBS)/sky130_fd_sc_hd__%.lib $$($(1)_DB) scripts/port_timing.tcl
	@mkdir -p $$(@D)
	INPUT_DB=$$($(1)_DB) CELL_LIB=$$($(1)_CELL_LIBS)/sky130_fd_sc_hd__$$*.lib MEMORY_LIBS="$$(HANDOFF_MEMORY_LIBS)" \
		SDC_FILE=$$($(1)_VIEWS)/kgeo_func_nodrive.sdc SPEF_FILE=$$< REPORT_FILE=$$@ \
		$$(LAYOUT_RUN) scripts/port_timing.tcl > $$(@D)/flat_$$*.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $$(@D)/flat_$$*.log; exit 1; }

$$($(1)_CHECK)/readback.txt: $$($(1)_VIEWS)/kgeo.lef $$($(1)_TECH_LEF) scripts/views_readback.tcl \
		$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_VIEWS)/kgeo_$$(corner).lib)
	@mkdir -p $$(@D)
	TECH_LEF=$$($(1)_TECH_LEF) ABSTRACT=$$< REPORT_FILE=$$@ \
		MODELS="$$(foreach corner,$$(HANDOFF_CORNERS),$$($(1)_VIEWS)/kgeo_$$(corner).lib)" \
		$$(LAYOUT_RUN) scripts/views_readback.tcl > $$(@D)/readback.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $$(@D)/readback.log; exit 1; }

$(1)_CHECK_INPUTS := $$(foreach corner,$$(HANDOFF_TIMED_CORNERS),$$($(1)_CHECK)/flat_$$(corner).txt) \
	$$(foreach mode,$$(HANDOFF_MODES),$$($(1)_CHECK)/kgeo_$$(mode).readback.slacks) $$($(1)_CHECK)/readback.txt
CHECK_VIEWS_$(1) = python3 scripts/check_views.py --views $$($(1)_VIEWS) --pin-order $$(PIN_ORDER) \
	--readback $$($(1)_CHECK)/readback.txt \
	--flat $$(foreach corner,$$(HANDOFF_TIMED_CORNERS),$$(corner)=$$($(1)_CHECK)/flat_$$(corner).txt) \
	--slacks $$(foreach mode,$$(HANDOFF_MODES),\
		$$(mode)=$$($(1)_WORK)/kgeo_$$(mode).slacks,$$($(1)_CHECK)/kgeo_$$(mode).readback.slacks)

check-views-$(1): $$($(1)_FILES) $$($(1)_CHECK_INPUTS)
	$$(CHECK_VIEWS_$(1))
endef

$(eval $(call handoff_layout,frozen))
$(eval $(call handoff_layout,eco))

# Bad inputs
# An abstract with one north pin moved to the west edge, a functional SDC
# that sources a file and names a pin outside the netlist, and a slow-corner
# model that was written with the typical library must each fail.
VIEWS_SELFTEST := $(HANDOFF_DIR)/work/selftest

check-views-selftest: CHECKS_DIR := $(HANDOFF_DIR)/work
check-views-selftest: $(frozen_FILES) $(frozen_CHECK_INPUTS)
	@mkdir -p $(VIEWS_SELFTEST)
	awk -v pin='att_data[5]' -v fragment=tests/cases/views_west_pin.lef \
		'$$1 == "PIN" && $$2 == pin { skip = 1; while ((getline line < fragment) > 0) print line; next } \
		skip && $$1 == "END" && $$2 == pin { skip = 0; next } !skip' \
		$(frozen_VIEWS)/kgeo.lef > $(VIEWS_SELFTEST)/kgeo_west_pin.lef
	$(call expect_check_failure,views_west_pin,$(CHECK_VIEWS_frozen) \
		--lef $(VIEWS_SELFTEST)/kgeo_west_pin.lef,^FAIL )
	rm -rf $(VIEWS_SELFTEST)/sourced && mkdir -p $(VIEWS_SELFTEST)/sourced
	ln -s $(abspath $(frozen_VIEWS))/* $(VIEWS_SELFTEST)/sourced/
	rm $(VIEWS_SELFTEST)/sourced/kgeo_func.sdc
	cat $(frozen_VIEWS)/kgeo_func.sdc tests/cases/views_sourced.sdc > $(VIEWS_SELFTEST)/sourced/kgeo_func.sdc
	$(call expect_check_failure,views_sourced,$(CHECK_VIEWS_frozen) --views $(VIEWS_SELFTEST)/sourced,^FAIL )
	$(call expect_check_failure,views_wrong_corner,$(CHECK_VIEWS_frozen) \
		--liberty ss_100C_1v60=$(frozen_VIEWS)/kgeo_tt_025C_1v80.lib,^FAIL )
