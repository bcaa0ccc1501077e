# Formal proofs on the RTL with the open tools, included by the Makefile
# after grade90/grade90.mk

LANE_START_PROOF_DIR := $(BUILD_DIR)/formal/lane_spacing
LANE_START_PROOF_HARNESS := tb/formal/lane_spacing.sby tb/formal/lane_spacing.sv tb/formal/clock_gate_cell.sv \
	tb/formal/lane_starts.py
LANE_START_PROOF_RTL := rtl/kgeo_dispatch.sv rtl/kgeo_solver_lane.sv rtl/kgeo_clock_gate.sv
LANE_START_PROOF_GRADE = $(filter %/kgeo_dispatch.sv %/kgeo_solver_lane.sv %/kgeo_lane_mac.sv %/kgeo_clock_gate.sv, \
	$(GRADE_RTL_FILES))
LANE_START_PROOF_CASES := lane_start_wide lane_start_overlap_39 lane_start_ready_41

.PHONY: lane-start-proof lane-start-proof-selftest

# Folder $(1) for the harness on the design files $(2)
define lane_start_folder
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(abspath $(2) tb/formal/clock_gate_cell.sv tb/formal/lane_spacing.sv) > $(1)/sources.f
	cp tb/formal/lane_spacing.sby $(1)/
endef

# Task $(2) in folder $(1). The status word lands in $$status and the log in
# $(1)/$(2).log.
define lane_start_task
	(cd $(1) && sby -f lane_spacing.sby $(2) > $(2).log 2>&1); \
	status=$$(cut -d' ' -f1 $(1)/lane_spacing_$(2)/status 2>/dev/null)
endef

# Proof and cover in folder $(1), named $(2) in messages. Anything but PASS
# from either fails, and the cover's trace must show two starts 8 apart.
define expect_lane_start_pass
	@$(call lane_start_task,$(1),prove); \
	if [ "$$status" != PASS ]; then \
	    tail -n 20 $(1)/prove.log; echo "$(2): spacing not proved (status '$$status')"; exit 1; fi; \
	grep -h 'summary: successful proof' $(1)/prove.log
	@$(call lane_start_task,$(1),cover); \
	if [ "$$status" != PASS ]; then \
	    tail -n 20 $(1)/cover.log; echo "$(2): 8 apart not reached (status '$$status')"; exit 1; fi
	python3 tb/formal/lane_starts.py $(1)/lane_spacing_cover/engine_0/trace0.vcd --gap 8
	@echo "$(2): lane starts proved at least 8 cycles apart, and 8 apart reached"
endef

# Case $(1): task $(3) in folder $(2) must end FAIL with every line of
# tests/cases/$(1).expected in its log, and its base case with no other
# failed assertion.
define expect_lane_start_failure
	@$(call lane_start_task,$(2),$(3)); \
	if [ "$$status" != FAIL ]; then \
	    tail -n 20 $(2)/$(3).log; echo "$(1): status '$$status' where FAIL is expected"; exit 1; fi; \
	sed -n '/counterexample trace \[basecase\]/,/counterexample trace \[induction\]/p' $(2)/$(3).log \
	    | grep -o 'failed assertion [^ ]*' | sed 's/^/base case: /' >> $(2)/$(3).log; \
	trace=$(2)/lane_spacing_$(3)/engine_0/trace.vcd; \
	if [ -f $$trace ]; then python3 tb/formal/lane_starts.py $$trace >> $(2)/$(3).log 2>&1; fi; \
	while IFS= read -r line; do \
	    grep -qF -- "$$line" $(2)/$(3).log || { \
	        tail -n 20 $(2)/$(3).log; echo "$(1): no line reads '$$line'"; exit 1; }; \
	done < tests/cases/$(1).expected; \
	found=$$(grep -c '^base case: ' $(2)/$(3).log); \
	expected=$$(grep -c '^base case: ' tests/cases/$(1).expected); \
	if [ "$$found" -ne "$$expected" ]; then \
	    grep '^base case: ' $(2)/$(3).log; echo "$(1): $$found base case failures where $$expected are expected"; exit 1; fi; \
	grep -h '^issue\|^lane start\|^last two starts\|Unreached cover' $(2)/$(3).log; \
	echo "$(1): fails as expected"
endef

lane-start-proof: $(LANE_START_PROOF_HARNESS) $(LANE_START_PROOF_RTL) $(GRADE_RTL_FILES)
	$(call lane_start_folder,$(LANE_START_PROOF_DIR)/rtl,$(LANE_START_PROOF_RTL))
	$(call expect_lane_start_pass,$(LANE_START_PROOF_DIR)/rtl,rtl/ lanes)
	$(call lane_start_folder,$(LANE_START_PROOF_DIR)/$(GRADE_NAME),$(LANE_START_PROOF_GRADE))
	$(call expect_lane_start_pass,$(LANE_START_PROOF_DIR)/$(GRADE_NAME),$(GRADE_NAME) lanes)

# Bad inputs
# The bound raised to 9 on the rtl/ lanes, and two lanes changed by a patch
# in tests/cases. Lanes ready again in cycle 39 give starts 7 apart. Lanes
# also ready in cycle 41 never give 8 apart, so the cover must fail there.
LANE_START_SELFTEST_DIR := $(LANE_START_PROOF_DIR)/selftest

# rtl/ with case $(1)'s patch, in folder $(2)
define lane_start_patched
	rm -rf $(2)
	mkdir -p $(2)/rtl
	cp $(LANE_START_PROOF_RTL) $(2)/rtl/
	patch -s -d $(2) -p1 < tests/cases/$(1).patch
endef

lane-start-proof-selftest: $(LANE_START_PROOF_HARNESS) $(LANE_START_PROOF_RTL) \
		$(foreach case,$(LANE_START_PROOF_CASES),tests/cases/$(case).expected) \
		tests/cases/lane_start_overlap_39.patch tests/cases/lane_start_ready_41.patch
	$(call lane_start_folder,$(LANE_START_SELFTEST_DIR)/lane_start_wide,$(LANE_START_PROOF_RTL))
	$(call expect_lane_start_failure,lane_start_wide,$(LANE_START_SELFTEST_DIR)/lane_start_wide,wide)
	$(call lane_start_patched,lane_start_overlap_39,$(LANE_START_SELFTEST_DIR)/overlap_39_rtl)
	$(call lane_start_folder,$(LANE_START_SELFTEST_DIR)/lane_start_overlap_39,$(addprefix \
		$(LANE_START_SELFTEST_DIR)/overlap_39_rtl/,$(LANE_START_PROOF_RTL)))
	$(call expect_lane_start_failure,lane_start_overlap_39,$(LANE_START_SELFTEST_DIR)/lane_start_overlap_39,prove_deep)
	$(call lane_start_patched,lane_start_ready_41,$(LANE_START_SELFTEST_DIR)/ready_41_rtl)
	$(call lane_start_folder,$(LANE_START_SELFTEST_DIR)/lane_start_ready_41,$(addprefix \
		$(LANE_START_SELFTEST_DIR)/ready_41_rtl/,$(LANE_START_PROOF_RTL)))
	$(call expect_lane_start_failure,lane_start_ready_41,$(LANE_START_SELFTEST_DIR)/lane_start_ready_41,cover)
	@echo "lane start proof: $(words $(LANE_START_PROOF_CASES)) of $(words $(LANE_START_PROOF_CASES)) bad inputs fail as expected"
