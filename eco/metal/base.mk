# Base of the 1.2 layout that the metal-only ECO of release 1.3 keeps,
# included by the Makefile after eco/deselect/deselect.mk

DEF_BASE := python3 scripts/def_base.py
METAL_BASE_DIGEST := eco/metal/base_1_2.digest
METAL_BASE_RECORDS := eco/metal/base_1_2.records.xz
METAL_BASE_COMMIT ?= d9ba95c
METAL_BASE_DEF ?= $(DESELECT_FLOW_DIR)/final.def
METAL_BASE_CHECK_DEF ?= $(DESELECT_FLOW_DIR)/final.def
METAL_SPECIAL_DEF ?= $(BUILD_DIR)/metal/final.def
METAL_BASE_SELFTEST := $(BUILD_DIR)/metal/selftest

.PHONY: metal-base-digest check-metal-base check-metal-base-selftest check-metal-special \
	check-metal-special-selftest

# Digest of the released base
# Written from a clean build of the 1.2 release commit and then committed.
metal-base-digest: $(METAL_BASE_DEF) scripts/def_base.py
	$(DEF_BASE) write --def $(METAL_BASE_DEF) --out $(METAL_BASE_DIGEST) --records $(METAL_BASE_RECORDS) \
		--source "the routed 1.2 layout of commit $(METAL_BASE_COMMIT)"

# Rebuilt 1.2 layout against the digest
check-metal-base: $(METAL_BASE_CHECK_DEF) scripts/def_base.py
	$(DEF_BASE) check --def $(METAL_BASE_CHECK_DEF) --digest $(METAL_BASE_DIGEST) --records $(METAL_BASE_RECORDS)

# Power grid of the ECO against the 1.2 layout
check-metal-special: $(METAL_SPECIAL_DEF) $(METAL_BASE_CHECK_DEF) scripts/def_base.py
	$(DEF_BASE) special --def $(METAL_SPECIAL_DEF) --against $(METAL_BASE_CHECK_DEF)

# Bad inputs
# Each case must end with the given exit status (1 for a difference, 2 for a
# file that cannot be parsed) and print the given line.
define metal_expect_failure
	@$(3) > $(METAL_BASE_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(2) ]; then \
		cat $(METAL_BASE_SELFTEST)/$(1).out; echo "$(1): exit status $$status where $(2) is expected"; exit 1; fi; \
	grep -qF -- "$(4)" $(METAL_BASE_SELFTEST)/$(1).out || { \
		cat $(METAL_BASE_SELFTEST)/$(1).out; echo "$(1): no line reads '$(4)'"; exit 1; }
	@grep '^FAIL' $(METAL_BASE_SELFTEST)/$(1).out
	@echo "$(1): fails as expected"
endef

# The selftest writes its own digest of the same DEF, so that it tests the
# check whether or not the committed digest matches this build.
check-metal-base-selftest: $(METAL_BASE_CHECK_DEF) scripts/def_base.py
	@mkdir -p $(METAL_BASE_SELFTEST)
	$(DEF_BASE) write --def $(METAL_BASE_CHECK_DEF) --out $(METAL_BASE_SELFTEST)/base.digest \
		--records $(METAL_BASE_SELFTEST)/base.records.xz --source "$(METAL_BASE_CHECK_DEF)"
	rm -f $(METAL_BASE_SELFTEST)/filler_moved.txt
	awk -v note=$(METAL_BASE_SELFTEST)/filler_moved.txt ' \
		$$1 == "ROW" && !site { site = $$(NF - 2) } \
		!moved && site && $$1 == "-" && $$2 ~ /^FILLER_/ { \
			for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; moved = 1; print $$2 > note; break } } \
		{ print }' $(METAL_BASE_CHECK_DEF) > $(METAL_BASE_SELFTEST)/filler_moved.def
	test -s $(METAL_BASE_SELFTEST)/filler_moved.txt
	$(call metal_expect_failure,filler_moved,1,$(DEF_BASE) check --def $(METAL_BASE_SELFTEST)/filler_moved.def \
		--digest $(METAL_BASE_SELFTEST)/base.digest --records $(METAL_BASE_SELFTEST)/base.records.xz,FAIL components: 1 name differs$(comma) \
		first: component $$(cat $(METAL_BASE_SELFTEST)/filler_moved.txt) differs)
	awk '/^COMPONENTS / { stop = NR + 1000 } { print } stop && NR == stop { exit }' $(METAL_BASE_CHECK_DEF) \
		> $(METAL_BASE_SELFTEST)/truncated_components.def
	$(call metal_expect_failure,truncated_components,2,$(DEF_BASE) check \
		--def $(METAL_BASE_SELFTEST)/truncated_components.def --digest $(METAL_BASE_SELFTEST)/base.digest,(truncated file))
	head -n $$(( $$(wc -l < $(METAL_BASE_CHECK_DEF)) / 2 )) $(METAL_BASE_CHECK_DEF) > $(METAL_BASE_SELFTEST)/truncated_half.def
	$(call metal_expect_failure,truncated_half,2,$(DEF_BASE) check \
		--def $(METAL_BASE_SELFTEST)/truncated_half.def --digest $(METAL_BASE_SELFTEST)/base.digest,(truncated file))

# One met4 strap of the grid moved by one met4 track pitch (0.92 um)
check-metal-special-selftest: $(METAL_BASE_CHECK_DEF) scripts/def_base.py
	@mkdir -p $(METAL_BASE_SELFTEST)
	rm -f $(METAL_BASE_SELFTEST)/strap_moved.txt
	awk -v note=$(METAL_BASE_SELFTEST)/strap_moved.txt ' \
		/^SPECIALNETS / { special = 1 } \
		/^END SPECIALNETS/ { special = 0 } \
		special && $$1 == "-" { net = $$2 } \
		special && !moved && $$1 == "NEW" && $$2 == "met4" && $$3 > 0 && $$7 == "(" && $$11 == "(" { \
			$$8 += 920; $$12 += 920; moved = 1; print net > note } \
		{ print }' $(METAL_BASE_CHECK_DEF) > $(METAL_BASE_SELFTEST)/strap_moved.def
	test -s $(METAL_BASE_SELFTEST)/strap_moved.txt
	$(call metal_expect_failure,strap_moved,1,$(DEF_BASE) special --def $(METAL_BASE_SELFTEST)/strap_moved.def \
		--against $(METAL_BASE_CHECK_DEF),FAIL special net $$(cat $(METAL_BASE_SELFTEST)/strap_moved.txt): first missing)
