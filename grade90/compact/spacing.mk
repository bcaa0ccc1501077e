# Lane starts 8 cycles apart at the folded CORDIC pair, on the whole block,
# included by the Makefile after grade90/compact/units.mk

# The bench runs the case that gives the least spacing, the patterns around
# it, the case with a backlog and a random stream, with every result checked
# against the reference model. On each mended copy every seed must end in
# BENCH PASS with pair inputs 8 cycles apart at the least. The unmended 2.1
# copy must fail on the pair's own spacing assertion, with the bench's checks
# passing.
LANE_SPACING_DIR := $(BUILD_DIR)/grade90_compact_regack/lane_spacing
LANE_SPACING_BENCH := tb/unit/lane_spacing_tb.sv
LANE_SPACING_SEEDS := 1 2 3 4 5
LANE_SPACING_THREADS := 2
LANE_SPACING_GRADE_CLOCK := +period_ns=11.111
LANE_SPACING_FAULT := CORDIC pair: inputs 8 cycles apart, at least 10 required

# Simulator with this bench's thread count
LANE_SPACING_SIM = $(CHECK_SIM_ENV) SIM_THREADS=$(LANE_SPACING_THREADS) $(CHECK_SIMULATOR) lane_spacing_tb

# Bench files in folder $(1) for the RTL in folder $(2). The design files
# name the unmended copies, so only the unit names are taken from design
# file $(3).
lane_spacing_units = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))'))

define prepare_lane_spacing
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(MEMCLK_BENCH_MODELS) model/kgeo_model_pkg.sv tb/kgeo_tb_pkg.sv \
	    $(addprefix $(2)/,$(call lane_spacing_units,$(3))) $(LANE_SPACING_BENCH) > $(1)/files.f
endef

# Every seed on copy $(1) (a folder under build), design file $(2) and clock
# plusargs $(3)
define run_lane_spacing
	$(call prepare_lane_spacing,$(LANE_SPACING_DIR)/$(1),$(BUILD_DIR)/$(1)/rtl,$(2))
	@failed=0; for seed in $(LANE_SPACING_SEEDS); do \
	    log=$(LANE_SPACING_DIR)/$(1)/seed_$$seed.log; \
	    $(LANE_SPACING_SIM) $(LANE_SPACING_DIR)/$(1)/files.f $$log +seed=$$seed $(3); status=$$?; \
	    figure() { sed -n "s/^FIGURE $$1 \([0-9]*\)$$/\1/p" $$log; }; \
	    if [ $$status -ne 0 ]; then \
	        grep -m 10 'BENCH FAIL\|CORDIC pair' $$log || tail -n 20 $$log; \
	        echo "$(1), seed $$seed: the simulator stopped with an error (exit $$status)"; failed=1; \
	    elif ! grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' || grep -q '^BENCH FAIL' $$log; then \
	        grep -m 10 '^BENCH FAIL' $$log || tail -n 20 $$log; \
	        echo "$(1), seed $$seed: the bench did not end in BENCH PASS"; failed=1; \
	    elif [ "$$(figure pair_least_spacing)" != 8 ]; then \
	        echo "$(1), seed $$seed: least pair input spacing '$$(figure pair_least_spacing)', where 8 is expected"; \
	        failed=1; \
	    else \
	        echo "$(1), seed $$seed: BENCH PASS, $$(figure results_checked) results checked, pair inputs" \
	            "8 apart $$(figure pair_spacing_8) times ($$(figure random_spacing_8) in the random stream) and" \
	            "9 apart $$(figure pair_spacing_9) times ($$(figure random_spacing_9)), case latencies" \
	            "$$(figure case_latency_1) $$(figure case_latency_2) $$(figure case_latency_3) $$(figure case_latency_4)"; \
	    fi; \
	done; \
	grep -h '^case:\|^second event' $(LANE_SPACING_DIR)/$(1)/seed_$(firstword $(LANE_SPACING_SEEDS)).log; \
	test $$failed -eq 0 || { echo "lane spacing on $(1): failed"; exit 1; }
endef

.PHONY: lane-spacing lane-spacing-before

lane-spacing: $(LANE_SPACING_BENCH)
	@$(MAKE) --no-print-directory compact-regack-rtl grade90-regack-rtl regack-rtl
	$(call run_lane_spacing,grade90_compact_regack,design_90_compact.json,$(LANE_SPACING_GRADE_CLOCK))
	$(call run_lane_spacing,grade90_regack,design_90.json,$(LANE_SPACING_GRADE_CLOCK))
	$(call run_lane_spacing,regack,design_deselect.json,)
	@echo "lane spacing: pair inputs 8 cycles apart at the least, and every result as the model's, on all three copies"

# Unmended 2.1. LANE_SPACING_BEFORE_RTL can name another copy, which must
# then fail the same way.
LANE_SPACING_BEFORE_RTL ?= $(BUILD_DIR)/grade90_compact/rtl

lane-spacing-before: $(LANE_SPACING_BENCH)
	@$(MAKE) --no-print-directory GRADE=compact grade90-rtl
	$(call prepare_lane_spacing,$(LANE_SPACING_DIR)/grade90_compact,$(LANE_SPACING_BEFORE_RTL),design_90_compact.json)
	@log=$(LANE_SPACING_DIR)/grade90_compact/seed_1.log; \
	$(LANE_SPACING_SIM) $(LANE_SPACING_DIR)/grade90_compact/files.f $$log +seed=1 $(LANE_SPACING_GRADE_CLOCK); \
	status=$$?; \
	echo "grade90_compact, seed 1: exit $$status, $$(grep '^BENCH' $$log | tail -n 1), spacing assertion failures:"; \
	grep -o 'CORDIC pair: inputs [0-9]* cycles apart, at least [0-9]* required' $$log | sort | uniq -c; \
	if [ $$status -eq 0 ]; then \
	    echo "lane spacing before the mend: the run passed, so the fault was not seen"; exit 1; \
	elif ! grep -qF '$(LANE_SPACING_FAULT)' $$log; then \
	    tail -n 20 $$log; echo "lane spacing before the mend: no '$(LANE_SPACING_FAULT)'"; exit 1; \
	elif grep -q '^BENCH FAIL' $$log; then \
	    grep -m 10 '^BENCH FAIL' $$log; echo "lane spacing before the mend: the bench failed as well"; exit 1; \
	fi; \
	echo "lane spacing before the mend: the pair's assertion fails with inputs 8 cycles apart, as it should"
