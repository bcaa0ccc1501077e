# Layer-by-layer comparison of the 1.2 and 1.3 GDS files

METAL_GDS_BEFORE ?= $(DESELECT_FLOW_DIR)/kgeo.gds
METAL_GDS_AFTER ?= $(METAL_DIR)/kgeo.gds
METAL_GDS_REPORT := $(METAL_DIR)/reports/gds_layer_diff.txt
METAL_GDS_SELFTEST := $(BUILD_DIR)/metal/selftest/gds_diff
GDS_LAYER_DIFF := klayout -zz -r scripts/gds_layer_diff.py

# Layers that a metal-only change may touch
# li1 to met4 with the contacts and vias between them. li1 is listed because
# each new contact is a via cell that draws an li1 pad, although the pads lie
# within the cells' pins and the li1 mask comes out equal. Every label and
# pin datatype, via4, met5 and every base layer must come out equal.
METAL_GDS_CHANGEABLE := 67/20 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20

.PHONY: metal-gds-diff metal-gds-diff-selftest

metal-gds-diff: $(METAL_GDS_BEFORE) $(METAL_GDS_AFTER) scripts/gds_layer_diff.py
	@mkdir -p $(dir $(METAL_GDS_REPORT))
	$(GDS_LAYER_DIFF) -rd before=$(METAL_GDS_BEFORE) -rd after=$(METAL_GDS_AFTER) -rd top=kgeo \
		-rd expect_changed="$(METAL_GDS_CHANGEABLE)" -rd out=$(METAL_GDS_REPORT)

# Bad inputs
# Each case must end with the given exit status (1 for an unexpected change,
# 2 for files that cannot be compared) and print the given line.
define gds_diff_expect
	@$(2) > $(METAL_GDS_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then \
		tail -n 20 $(METAL_GDS_SELFTEST)/$(1).out; echo "$(1): exit status $$status where $(3) is expected"; exit 1; fi; \
	grep -qF -- "$(4)" $(METAL_GDS_SELFTEST)/$(1).out || { \
		tail -n 20 $(METAL_GDS_SELFTEST)/$(1).out; echo "$(1): no line reads '$(4)'"; exit 1; }
	@grep -F -- "$(4)" $(METAL_GDS_SELFTEST)/$(1).out
	@echo "$(1): fails as expected"
endef

# The extra square goes 1 um inside the die's lower-left corner, where no
# cell is placed, so that it cannot fall on poly that is already drawn. The
# 1.2 GDS against the 1.3 GDS with that square must fail on poly alone.
metal-gds-diff-selftest: $(METAL_GDS_BEFORE) $(METAL_GDS_AFTER) scripts/gds_layer_diff.py
	@rm -rf $(METAL_GDS_SELFTEST)
	@mkdir -p $(METAL_GDS_SELFTEST)
	@printf '%s\n' 'import klayout.db as db' 'layout = db.Layout()' 'layout.read(source)' \
		'top = layout.cell("kgeo")' 'die = top.dbbox()' \
		'square = db.DBox(die.left + 1, die.bottom + 1, die.left + 2, die.bottom + 2)' \
		'top.shapes(layout.layer(66, 20)).insert(square)' 'layout.write(out)' \
		'print(f"added poly {square} to {top.name}")' > $(METAL_GDS_SELFTEST)/extra_poly.py
	klayout -zz -r $(METAL_GDS_SELFTEST)/extra_poly.py -rd source=$(METAL_GDS_AFTER) \
		-rd out=$(METAL_GDS_SELFTEST)/extra_poly.gds
	$(call gds_diff_expect,extra_poly,$(GDS_LAYER_DIFF) -rd before=$(METAL_GDS_BEFORE) \
		-rd after=$(METAL_GDS_SELFTEST)/extra_poly.gds -rd top=kgeo -rd expect_changed="$(METAL_GDS_CHANGEABLE)" \
		-rd out=$(METAL_GDS_SELFTEST)/extra_poly.txt,1,FAIL layer 66/20 poly changed: XOR 1.0000 um2)
	@if grep '^FAIL' $(METAL_GDS_SELFTEST)/extra_poly.out | grep -v '^FAIL layer 66/20 '; then \
		echo "extra_poly: fails on more than the added poly"; exit 1; fi

	$(call gds_diff_expect,missing_file,$(GDS_LAYER_DIFF) -rd before=$(METAL_GDS_SELFTEST)/missing.gds \
		-rd after=$(METAL_GDS_AFTER) -rd top=kgeo -rd out=$(METAL_GDS_SELFTEST)/missing_file.txt,2,missing.gds: no such file)

	$(call gds_diff_expect,missing_top,$(GDS_LAYER_DIFF) -rd before=$(METAL_GDS_BEFORE) \
		-rd after=$(METAL_GDS_AFTER) -rd top=kgeo_missing -rd out=$(METAL_GDS_SELFTEST)/missing_top.txt,2,has no cell kgeo_missing)
