# Folded CORDIC pair of release 2.1 against the 2.0 pair, included by the Makefile after grade90/handoff.mk

# Both pairs run side by side in the simulator, each from its own random
# power-up state. The folded pair must give the 2.0 pair's fields at every
# out_valid, one cycle late for an event that waits at stage 0, with out_valid
# checked in every cycle. A seed must also show lat apart before the first
# event, or the random start did not take.
FOLD_COMPARE_GRADE_RTL ?= $(BUILD_DIR)/grade90/rtl
FOLD_COMPARE_COMPACT_RTL ?= $(BUILD_DIR)/grade90_compact/rtl
FOLD_COMPARE_DIR ?= $(BUILD_DIR)/grade90_compact/fold_compare
FOLD_COMPARE_SEEDS := 1 2 3 4 5

# A least input spacing below the bench's own 10, or empty
FOLD_COMPARE_LEAST_SPACING ?=
FOLD_COMPARE_BENCH := tb/unit/cordic_fold_compare_tb.sv
FOLD_COMPARE_FOLDED = $(FOLD_COMPARE_COMPACT_RTL)/kgeo_cordic_pair.sv
FOLD_COMPARE_MODELS := $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
FOLD_COMPARE_SHARED := kgeo_cordic_stage.sv kgeo_clock_gate.sv

# The random start of the 1.2 comparison, on this bench's two pairs, and the
# same for one seed $(1)
FOLD_COMPARE_START = $(subst kgeo_cordic_pair_released,kgeo_cordic_pair_grade,$(GRADE90_VALID_START))
fold_compare_start = $(subst $$seed,$(1),$(FOLD_COMPARE_START))

.PHONY: fold-compare fold-compare-selftest fold-compare-regack

# Both RTL copies, built for their own grade whatever GRADE this make was given
define build_fold_compare_rtl
	@$(MAKE) --no-print-directory GRADE=grade90 grade90-rtl
	@$(MAKE) --no-print-directory GRADE=compact grade90-rtl
	@case '$(FOLD_COMPARE_START)' in *kgeo_cordic_pair_grade*) ;; \
	    *) echo "fold comparison: the random start does not name the 2.0 pair"; exit 1;; esac
endef

# Bench files in folder $(1) for the folded pair $(2). The 2.0 pair is renamed,
# and both take the stage, clock gate and reset synchronizer of the 2.1 copy,
# so the stage and clock gate must be the same text in both copies.
define prepare_fold_compare
	rm -rf $(1) && mkdir -p $(1)
	sed 's/^module kgeo_cordic_pair (/module kgeo_cordic_pair_grade (/' $(FOLD_COMPARE_GRADE_RTL)/kgeo_cordic_pair.sv \
	    > $(1)/kgeo_cordic_pair_grade.sv
	@grep -q '^module kgeo_cordic_pair_grade (' $(1)/kgeo_cordic_pair_grade.sv \
	    || { echo "fold comparison: the 2.0 pair could not be renamed"; exit 1; }
	@for unit in $(FOLD_COMPARE_SHARED); do \
	    cmp -s $(FOLD_COMPARE_GRADE_RTL)/$$unit $(FOLD_COMPARE_COMPACT_RTL)/$$unit \
	        || { echo "fold comparison: $$unit is not the same text in the 2.0 and 2.1 copies"; exit 1; }; \
	done
	printf '%s\n' $(FOLD_COMPARE_MODELS) $(addprefix $(FOLD_COMPARE_COMPACT_RTL)/,kgeo_reset_sync.sv $(FOLD_COMPARE_SHARED)) \
	    $(2) $(1)/kgeo_cordic_pair_grade.sv $(FOLD_COMPARE_BENCH) > $(1)/files.f
endef

fold-compare: $(FOLD_COMPARE_BENCH)
	$(build_fold_compare_rtl)
	$(call prepare_fold_compare,$(FOLD_COMPARE_DIR),$(FOLD_COMPARE_FOLDED))
	@failed=0; for seed in $(FOLD_COMPARE_SEEDS); do \
	    log=$(FOLD_COMPARE_DIR)/seed_$$seed.log; \
	    $(CHECK_SIM_ENV) $(CHECK_SIMULATOR) cordic_fold_compare_tb $(FOLD_COMPARE_DIR)/files.f $$log +seed=$$seed \
	        $(if $(FOLD_COMPARE_LEAST_SPACING),+least_spacing=$(FOLD_COMPARE_LEAST_SPACING)) \
	        $(FOLD_COMPARE_START) || { echo "seed $$seed: the simulator stopped with an error"; failed=1; }; \
	    figure() { sed -n "s/^FIGURE $$1 \([0-9]*\)$$/\1/p" $$log; }; \
	    power_up=$$(figure power_up_lat_apart); \
	    if ! grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' || grep -q '^BENCH FAIL' $$log; then \
	        grep -m 10 '^BENCH FAIL' $$log || tail -n 20 $$log; \
	        echo "seed $$seed: the fold comparison did not end in BENCH PASS"; failed=1; \
	    elif [ -z "$$power_up" ] || [ "$$power_up" -eq 0 ]; then \
	        echo "seed $$seed: lat never apart before the first event, so the random start was not seen"; failed=1; \
	    elif grep -v '^FIGURE mismatches ' $$log | grep -q '^FIGURE [a-z_0-9]* 0\( \|$$\)'; then \
	        grep -v '^FIGURE mismatches ' $$log | grep '^FIGURE [a-z_0-9]* 0\( \|$$\)'; \
	        echo "seed $$seed: a figure of zero"; failed=1; \
	    else \
	        echo "seed $$seed: BENCH PASS, $$(figure events) events ($$(figure delayed_events) delayed)," \
	            "$$(figure results_compared) results compared, resets in the longitude and latitude passes" \
	            "$$(figure resets_in_longitude_pass) and $$(figure resets_in_latitude_pass), scans" \
	            "$$(figure scans_in_longitude_pass) and $$(figure scans_in_latitude_pass)," \
	            "$$(figure corner_events) corner events"; \
	    fi; \
	done; \
	grep -h '^FIGURE' $(FOLD_COMPARE_DIR)/seed_$(firstword $(FOLD_COMPARE_SEEDS)).log; \
	test $$failed -eq 0 || { echo "fold comparison: failed"; exit 1; }; \
	echo "fold comparison: the folded pair gives the 2.0 pair's results, on time, on every seed"

# The mended copies, with the pair's input spacing set to the lanes' 8, and
# inputs 8 or more cycles apart, in runs of 8 and of 9
FOLD_COMPARE_REGACK_DIR := $(BUILD_DIR)/grade90_compact_regack/fold_compare

fold-compare-regack: $(FOLD_COMPARE_BENCH)
	@$(MAKE) --no-print-directory compact-regack-rtl grade90-regack-rtl
	@$(MAKE) --no-print-directory fold-compare FOLD_COMPARE_COMPACT_RTL=$(BUILD_DIR)/grade90_compact_regack/rtl \
	    FOLD_COMPARE_GRADE_RTL=$(BUILD_DIR)/grade90_regack/rtl FOLD_COMPARE_DIR=$(FOLD_COMPARE_REGACK_DIR) \
	    FOLD_COMPARE_LEAST_SPACING=8

# Self-test
# Each fault is a sed command on a copy of the folded pair. With the first, a
# new event enters stage 0 in the cycle that the previous event's latitude
# pass takes it. With the second, lat[0] is inverted while out_valid is high,
# for about one result in 32 (when the five low bits of the upward angle are 0).
# A third run, on the correct pair, gives two inputs nine cycles apart, which
# the pair's own assertion must refuse.
FOLD_COMPARE_SELFTEST_DIR ?= $(BUILD_DIR)/grade90_compact/fold_compare_selftest
FOLD_COMPARE_SELFTEST_SEEDS := 1 2
FOLD_COMPARE_WAIT_FAULT := s/^\(    assign new_entry      = pending\) \&\& !longitude_done;$$/\1;/
FOLD_COMPARE_LAT_FAULT := s/^\(    assign lat        = total_angle(second_upward)\);$$/\1 ^ 24'(out_valid \&\& second_upward[4:0] == 5'd0);/
FOLD_COMPARE_RESULT_KINDS := out_valid differs|(lat|lon|out_tag|out_amp|out_status) differs while out_valid is high

# Bench files in folder $(1) for a copy of the folded pair changed by sed command $(2)
define prepare_fold_fault
	rm -rf $(1) && mkdir -p $(1)/fault
	sed "$(2)" $(FOLD_COMPARE_FOLDED) > $(1)/fault/kgeo_cordic_pair.sv
	@if cmp -s $(FOLD_COMPARE_FOLDED) $(1)/fault/kgeo_cordic_pair.sv; then \
	    echo "fold comparison self-test: the fault for $(1) changed nothing"; exit 1; fi
	$(call prepare_fold_compare,$(1)/run,$(1)/fault/kgeo_cordic_pair.sv)
endef

# Every seed in folder $(1) must fail, with at least one failure and nothing
# but failures of the kinds in $(2), named $(3) in messages
define expect_fold_failure
	@failed=0; for seed in $(FOLD_COMPARE_SELFTEST_SEEDS); do \
	    log=$(1)/run/seed_$$seed.log; \
	    $(CHECK_SIM_ENV) $(CHECK_SIMULATOR) cordic_fold_compare_tb $(1)/run/files.f $$log +seed=$$seed \
	        $(FOLD_COMPARE_START); status=$$?; \
	    echo "$(3), seed $$seed: exit $$status, $$(sed -n 's/^FIGURE mismatches //p' $$log) mismatches, the first by kind:"; \
	    sed -n 's/^BENCH FAIL [0-9.]* ns: \([^:]*\):.*/\1/p' $$log | sort | uniq -c; \
	    if [ $$status -eq 0 ] || ! grep -qx 'BENCH FAIL' $$log \
	        || ! grep -Eq '^BENCH FAIL [0-9.]* ns: ($(2)):' $$log \
	        || sed -n 's/^BENCH FAIL [0-9.]* ns: //p' $$log | grep -Evq '^($(2)):'; then \
	        echo "$(3), seed $$seed: not caught as expected"; failed=1; fi; \
	done; \
	test $$failed -eq 0 || { echo "fold comparison self-test: $(3) was not caught"; exit 1; }; \
	echo "fold comparison self-test: $(3) fails as it should"
endef

fold-compare-selftest: $(FOLD_COMPARE_BENCH) tests/cases/fold_compare_spacing.expected
	$(build_fold_compare_rtl)
	$(call prepare_fold_fault,$(FOLD_COMPARE_SELFTEST_DIR)/wait,$(FOLD_COMPARE_WAIT_FAULT))
	$(call expect_fold_failure,$(FOLD_COMPARE_SELFTEST_DIR)/wait,$(FOLD_COMPARE_RESULT_KINDS),no wait at stage 0)
	$(call prepare_fold_fault,$(FOLD_COMPARE_SELFTEST_DIR)/lat,$(FOLD_COMPARE_LAT_FAULT))
	$(call expect_fold_failure,$(FOLD_COMPARE_SELFTEST_DIR)/lat,lat differs while out_valid is high,lat[0] inverted)
	$(call prepare_fold_compare,$(FOLD_COMPARE_SELFTEST_DIR)/spacing,$(FOLD_COMPARE_FOLDED))
	$(call expect_check_failure,fold_compare_spacing,$(CHECK_SIM_ENV) $(CHECK_SIMULATOR) cordic_fold_compare_tb \
	    $(FOLD_COMPARE_SELFTEST_DIR)/spacing/files.f /dev/stdout +seed=1 +spacing_fault \
	    $(call fold_compare_start,1),CORDIC pair: inputs [0-9]+ cycles apart)
