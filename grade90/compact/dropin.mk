# Release 2.1 as a drop-in for release 1.3: die, pins and their order,
# memories and the met4 and met5 grid of the routed layout against the 1.3 DEF

CHECK_DROPIN = python3 scripts/check_dropin.py

.PHONY: grade90-check-dropin check-dropin-selftest

# Run as compact-check-dropin for release 2.1
GRADE_DROPIN_REFERENCE ?= $(METAL_DIR)/final.def

grade90-check-dropin: $(GRADE_FLOW_DIR)/7_final.def $(GRADE_DROPIN_REFERENCE) scripts/check_dropin.py
	@mkdir -p $(GRADE_CHECKS_DIR)
	$(CHECK_DROPIN) --def $(GRADE_FLOW_DIR)/7_final.def --reference $(GRADE_DROPIN_REFERENCE) \
		--out $(GRADE_CHECKS_DIR)/dropin.txt

# Good and bad inputs
# The good case differs from the reference only outside the compared
# sections and in the order of statements.
DROPIN_REFERENCE := tests/cases/dropin_reference.def
CHECK_DROPIN_CASE = $(CHECK_DROPIN) --def tests/cases/dropin_$(1).def --reference $(DROPIN_REFERENCE)

check-dropin-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(CHECK_DROPIN) --def tests/cases/dropin_good.def --reference $(DROPIN_REFERENCE) \
		--out $(CHECKS_DIR)/selftest/dropin_good.txt
	$(call expect_check_failure,dropin_pin_moved,$(call CHECK_DROPIN_CASE,pin_moved),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_pins_swapped,$(call CHECK_DROPIN_CASE,pins_swapped),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_memory_rotated,$(call CHECK_DROPIN_CASE,memory_rotated),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_memory_moved,$(call CHECK_DROPIN_CASE,memory_moved),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_met5_moved,$(call CHECK_DROPIN_CASE,met5_moved),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_met5_missing,$(call CHECK_DROPIN_CASE,met5_missing),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_met4_width,$(call CHECK_DROPIN_CASE,met4_width),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_via4_moved,$(call CHECK_DROPIN_CASE,via4_moved),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_die,$(call CHECK_DROPIN_CASE,die),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_units,$(call CHECK_DROPIN_CASE,units),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_unparsed,$(call CHECK_DROPIN_CASE,unparsed),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_truncated,$(call CHECK_DROPIN_CASE,truncated),^(DIFF|FAIL) )
	$(call expect_check_failure,dropin_no_special,$(call CHECK_DROPIN_CASE,no_special),^(DIFF|FAIL) )
