# Release 2.1 against release 2.0: every RTL file but the CORDIC pair must be
# the same text, so that the fold is the only change

SAME_UNITS_CHANGED := kgeo_cordic_pair.sv

.PHONY: grade90-check-same-units check-same-units-selftest

# $(1) and $(2) are the 2.0 and 2.1 RTL folders, $(3) names the release of
# the first when it is not 2.0
define check_same_units
	@differ=0; \
	for file in $$(cd $(1) && ls *.sv) $$(cd $(2) && ls *.sv); do \
	    test -f $(1)/$$file && test -f $(2)/$$file \
	        || { echo "FAIL $$file: in one copy only"; differ=1; continue; }; \
	    if ! cmp -s $(1)/$$file $(2)/$$file && [ "$$file" != "$(SAME_UNITS_CHANGED)" ]; then \
	        echo "FAIL $$file: differs from $(or $(3),2.0)"; differ=1; \
	    fi; \
	done; \
	cmp -s $(1)/$(SAME_UNITS_CHANGED) $(2)/$(SAME_UNITS_CHANGED) \
	    && { echo "FAIL $(SAME_UNITS_CHANGED): the same as in $(or $(3),2.0), so the fold is missing"; differ=1; }; \
	test $$differ -eq 0 || exit 1; \
	echo "PASS $$(cd $(2) && ls *.sv | wc -l) RTL files, all but $(SAME_UNITS_CHANGED) the same text as in $(or $(3),2.0)"
endef

# Run as compact-check-same-units for release 2.1
grade90-check-same-units:
	@$(MAKE) --no-print-directory GRADE=grade90 grade90-rtl
	@$(MAKE) --no-print-directory GRADE=compact grade90-rtl
	$(call check_same_units,$(BUILD_DIR)/grade90/rtl,$(BUILD_DIR)/grade90_compact/rtl)

# Bad input: the 2.1 copy with one changed line in the rotation
SAME_UNITS_SELFTEST := $(BUILD_DIR)/grade90_compact/same_units_selftest

check-same-units-selftest:
	@$(MAKE) --no-print-directory GRADE=grade90 grade90-rtl
	@$(MAKE) --no-print-directory GRADE=compact grade90-rtl
	rm -rf $(SAME_UNITS_SELFTEST) && mkdir -p $(SAME_UNITS_SELFTEST)
	cp -r $(BUILD_DIR)/grade90_compact/rtl $(SAME_UNITS_SELFTEST)/rtl
	sed -i '1s/^/\/\/ changed\n/' $(SAME_UNITS_SELFTEST)/rtl/kgeo_rotation.sv
	@if $(MAKE) --no-print-directory -s same-units-run SAME_UNITS_A=$(BUILD_DIR)/grade90/rtl \
	        SAME_UNITS_B=$(SAME_UNITS_SELFTEST)/rtl > $(SAME_UNITS_SELFTEST)/run.out 2>&1; then \
	    cat $(SAME_UNITS_SELFTEST)/run.out; echo "same units: the check passed a bad input"; exit 1; fi
	@grep -qx 'FAIL kgeo_rotation.sv: differs from 2.0' $(SAME_UNITS_SELFTEST)/run.out \
	    || { cat $(SAME_UNITS_SELFTEST)/run.out; echo "same units: the check did not name kgeo_rotation.sv"; exit 1; }
	@echo "same units: a changed rotation fails as it should"

.PHONY: same-units-run
same-units-run:
	$(call check_same_units,$(SAME_UNITS_A),$(SAME_UNITS_B))
