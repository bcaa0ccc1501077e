# Spacing of the clock rule around the nets that release 1.3 redraws

NDR_SPACING_DEF ?= $(BUILD_DIR)/metal/final.def
NDR_SPACING_NETS ?= clknet_1_0_0_clk_reg clknet_2_0__f_clk_reg
NDR_SPACING_LEFS ?= $(ECO_LEF_FILES)
NDR_SPACING_REPORT := $(BUILD_DIR)/metal/ndr_spacing.txt
NDR_SPACING_SELFTEST := $(BUILD_DIR)/metal/ndr_spacing_selftest
NDR_SPACING = python3 scripts/ndr_spacing.py $(addprefix --lef ,$(NDR_SPACING_LEFS))

.PHONY: check-metal-spacing check-metal-spacing-selftest

check-metal-spacing: $(NDR_SPACING_DEF) $(NDR_SPACING_LEFS) scripts/ndr_spacing.py
	@mkdir -p $(dir $(NDR_SPACING_REPORT))
	$(NDR_SPACING) --def $(NDR_SPACING_DEF) $(addprefix --net ,$(NDR_SPACING_NETS)) --out $(NDR_SPACING_REPORT)

# Other net beside a rule wire
# Copies the DEF and, with add=1, adds net ndr_spacing_intruder: a wire of
# default width parallel to the first rule wire of the first net, 0.10 um
# beyond the layer's default spacing. Default width and spacing come from the
# technology LEF, the first of the LEF list. The note file gets the start of
# the violation line that the check must print.
define ndr_spacing_intruder
	awk -v target=$(firstword $(NDR_SPACING_NETS)) -v add=$(1) -v note=$(2) ' \
		FNR == 1 { file++ } \
		file == 1 && $$1 == "LAYER" && NF == 2 { layer = $$2 } \
		file == 1 && $$1 == "END" { layer = "" } \
		file == 1 && layer != "" && $$1 == "WIDTH" && $$3 == ";" && !(layer in width) { width[layer] = $$2 } \
		file == 1 && layer != "" && $$1 == "WIDTH" && $$2 == "0" && !(layer in space) { space[layer] = $$3 } \
		file == 1 && layer != "" && $$1 == "SPACING" && $$3 == ";" && !(layer in space) { space[layer] = $$2 } \
		file == 2 && $$1 == "UNITS" { units = $$4 } \
		file == 2 && $$1 == "NONDEFAULTRULES" { rules = 1 } \
		file == 2 && $$1 == "END" && $$2 == "NONDEFAULTRULES" { rules = 0 } \
		file == 2 && rules && $$1 == "-" { rule = $$2 } \
		file == 2 && rules && $$1 == "+" && $$2 == "LAYER" && $$4 == "WIDTH" { rule_width[rule, $$3] = $$5 } \
		file == 2 && $$1 == "NETS" { nets = 1 } \
		file == 2 && nets && $$1 == "-" { net = $$2; net_rule = ""; \
			for (i = 3; i < NF; i++) if ($$i == "NONDEFAULTRULE") net_rule = $$(i + 1) } \
		file == 2 && nets && net == target && !found && net_rule != "" { \
			start = $$1 == "NEW" ? 2 : ($$1 == "+" && $$2 == "ROUTED" ? 3 : 0); \
			wire = $$start; \
			if (start && (wire in space) && ((net_rule, wire) in rule_width) && $$(start + 1) == "(" && \
				$$(start + 4) == ")" && $$(start + 5) == "(" && $$(start + 8) == ")" && \
				(NF == start + 8 || (NF == start + 9 && $$NF == ";"))) { \
				x1 = $$(start + 2); y1 = $$(start + 3); \
				x2 = $$(start + 6) == "*" ? x1 : $$(start + 6); y2 = $$(start + 7) == "*" ? y1 : $$(start + 7); \
				if (x1 != x2 || y1 != y2) { found = 1; layer = wire; half = rule_width[net_rule, wire] / 2 } } } \
		file == 3 && FNR == 1 { \
			if (!found) { print "no rule wire of " target " found" > "/dev/stderr"; exit 1 } \
			gap = int((space[layer] + 0.1) * units + 0.5); \
			offset = half + gap + int(width[layer] * units / 2 + 0.5); \
			if (x1 == x2) { x1 += offset; x2 += offset } else { y1 += offset; y2 += offset } \
			printf "%s %s: %.3f um where\n", target, layer, gap / units > note } \
		file == 3 && add && $$1 == "NETS" && NF == 3 { $$2 = $$2 + 1 } \
		file == 3 && add && $$1 == "END" && $$2 == "NETS" { \
			print "    - ndr_spacing_intruder + USE SIGNAL"; \
			print "      + ROUTED " layer " ( " x1 " " y1 " ) ( " x2 " " y2 " ) ;" } \
		file == 3 { print }' $(firstword $(NDR_SPACING_LEFS)) $(NDR_SPACING_DEF) $(NDR_SPACING_DEF)
endef

# Runs a case and checks its exit status (1 for a violation, 2 for an input
# that cannot be read) and one line of its output.
define ndr_spacing_expect
	@$(2) > $(NDR_SPACING_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then \
		tail -n 20 $(NDR_SPACING_SELFTEST)/$(1).out; echo "$(1): exit status $$status where $(3) is expected"; exit 1; fi; \
	grep -F -- "$(4)" $(NDR_SPACING_SELFTEST)/$(1).out | grep -qF -- "$(5)" || { \
		tail -n 20 $(NDR_SPACING_SELFTEST)/$(1).out; echo "$(1): no line reads '$(4)' and '$(5)'"; exit 1; }
	@echo "$(1): fails as expected"
endef

# Bad inputs
# The plain run may pass or fail on the input. The same DEF through the
# copying step must give the same status and the same violations, so that
# the added wire alone decides the first case.
check-metal-spacing-selftest: $(NDR_SPACING_DEF) $(NDR_SPACING_LEFS) scripts/ndr_spacing.py
	@rm -rf $(NDR_SPACING_SELFTEST)
	@mkdir -p $(NDR_SPACING_SELFTEST)
	@$(NDR_SPACING) --def $(NDR_SPACING_DEF) $(addprefix --net ,$(NDR_SPACING_NETS)) \
		> $(NDR_SPACING_SELFTEST)/plain.out 2>&1; echo $$? > $(NDR_SPACING_SELFTEST)/plain.status
	@if [ $$(cat $(NDR_SPACING_SELFTEST)/plain.status) -gt 1 ]; then \
		tail -n 20 $(NDR_SPACING_SELFTEST)/plain.out; echo "plain run: the input cannot be checked"; exit 1; fi
	@grep '^NDR SPACING' $(NDR_SPACING_SELFTEST)/plain.out
	@echo "unchanged: copying $(NDR_SPACING_DEF)"
	@$(call ndr_spacing_intruder,0,$(NDR_SPACING_SELFTEST)/unchanged.txt) > $(NDR_SPACING_SELFTEST)/unchanged.def
	@$(NDR_SPACING) --def $(NDR_SPACING_SELFTEST)/unchanged.def $(addprefix --net ,$(NDR_SPACING_NETS)) \
		> $(NDR_SPACING_SELFTEST)/unchanged.out 2>&1; status=$$?; \
	if [ $$status -ne $$(cat $(NDR_SPACING_SELFTEST)/plain.status) ]; then \
		echo "unchanged: exit status $$status, the plain run $$(cat $(NDR_SPACING_SELFTEST)/plain.status)"; exit 1; fi; \
	grep '^FAIL' $(NDR_SPACING_SELFTEST)/plain.out > $(NDR_SPACING_SELFTEST)/plain.fail || true; \
	grep '^FAIL' $(NDR_SPACING_SELFTEST)/unchanged.out > $(NDR_SPACING_SELFTEST)/unchanged.fail || true; \
	cmp -s $(NDR_SPACING_SELFTEST)/plain.fail $(NDR_SPACING_SELFTEST)/unchanged.fail || { \
		echo "unchanged: violations differ from the plain run"; exit 1; }; \
	echo "unchanged: exit status $$status, as in the plain run"

	@$(call ndr_spacing_intruder,1,$(NDR_SPACING_SELFTEST)/intruder.txt) > $(NDR_SPACING_SELFTEST)/intruder.def
	@echo "intruder: added $$(grep -A 1 -- '- ndr_spacing_intruder' $(NDR_SPACING_SELFTEST)/intruder.def | tail -n 1)"
	$(call ndr_spacing_expect,intruder,$(NDR_SPACING) --def $(NDR_SPACING_SELFTEST)/intruder.def \
		$(addprefix --net ,$(NDR_SPACING_NETS)),1,to net ndr_spacing_intruder wire,$$(cat $(NDR_SPACING_SELFTEST)/intruder.txt))

	head -n $$(( $$(wc -l < $(NDR_SPACING_DEF)) / 2 )) $(NDR_SPACING_DEF) > $(NDR_SPACING_SELFTEST)/truncated.def
	$(call ndr_spacing_expect,truncated,$(NDR_SPACING) --def $(NDR_SPACING_SELFTEST)/truncated.def \
		$(addprefix --net ,$(NDR_SPACING_NETS)),2,(truncated file),FAIL)

	$(call ndr_spacing_expect,missing_net,$(NDR_SPACING) --def $(NDR_SPACING_DEF) \
		$(addprefix --net ,$(NDR_SPACING_NETS)) --net ndr_spacing_missing,2,FAIL net ndr_spacing_missing,is not in)
