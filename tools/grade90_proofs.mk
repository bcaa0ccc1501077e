# Proofs of the 90 MHz grade, included by the Makefile after tools/grade90.mk

# Unit proofs against release 1.2
# The release 1.2 lane and CORDIC pair are those of rtl/, since the 1.1 and
# 1.2 patches leave both alone. eqcheck takes no reference as the candidate,
# so the 1.2 side is synthesized and both references are proved equal to
# that netlist. Only the two proofs together say that the RTL texts agree.
# The 1.2 side is the one synthesized because the lane's product is then
# gatesyn's own build of operand_a * operand_b, which the grade's Booth rows
# and counter tree can be proved against. With the grade's lane synthesized
# instead, the proof of the 1.2 text ran out of time on the product.
GRADE90_PROOF_DIR ?= $(GRADE_DIR)/proofs
GRADE90_PROOF_WALL_S ?= 1800
GRADE90_LANE ?= $(filter %/kgeo_solver_lane.sv,$(GRADE_RTL_FILES))
GRADE90_LANE_MAC ?= $(filter %/kgeo_lane_mac.sv,$(GRADE_RTL_FILES))
GRADE90_CORDIC ?= $(filter %/kgeo_cordic_pair.sv,$(GRADE_RTL_FILES))
GRADE90_CORDIC_STAGE := $(filter %/kgeo_cordic_stage.sv,$(GRADE_RTL_FILES))
GRADE90_CLOCK_GATE := $(filter %/kgeo_clock_gate.sv,$(GRADE_RTL_FILES))
GRADE90_PROOF_TOOLS := tools/grade90_unroll.awk tools/grade90_proof.job.in tools/grade90_compare_points.py

.PHONY: grade90-proof-lane grade90-proof-lane-selftest grade90-proof-cordic grade90-proof-cordic-selftest \
	grade90-cordic-valid grade90-cordic-valid-selftest equiv-grade90 equiv-grade90-selftest

# The 1.2 side must be the 1.2 text of the unit.
define check_released_unit
	@if grep -q '^+++ b/rtl/$(1)$$' eco/memclk/rtl.patch eco/deselect/rtl.patch; then \
		echo "$(1): changed by a 1.1 or 1.2 patch, so rtl/ is not its 1.2 text"; exit 1; fi
endef

# References of both sides and the 1.2 netlist, in folder $(1): the 1.2 top
# $(2) from $(3), the grade top $(4) from $(5), with clocks $(6)
define prepare_unit_proof
	$(SYNTH_TOOL) ref --top $(strip $(2)) --lib $(SLOW_LIB) -I $(1)/src --findings $(1)/in/released.findings \
	    -o $(1)/in/released.v $(3) > $(1)/released_ref.log 2>&1 || { tail -20 $(1)/released_ref.log; exit 1; }
	$(SYNTH_TOOL) ref --top $(strip $(4)) --lib $(SLOW_LIB) -I $(1)/src --findings $(1)/in/grade.findings \
	    -o $(1)/in/grade.v $(5) > $(1)/grade_ref.log 2>&1 || { tail -20 $(1)/grade_ref.log; exit 1; }
	$(SYNTH_TOOL) --top $(strip $(2)) --lib $(SLOW_LIB) -I $(1)/src --same-polarity --registers keep --period 11111 \
	    --threads $(EQUIV_THREADS) --stages $(1)/in/stages -o $(1)/in/netlist.v $(3) \
	    > $(1)/synth.log 2>&1 || { grep -h '^ERROR' $(1)/synth.log; exit 1; }
	for side in released grade; do \
	    if [ $$side = released ]; then top=$(strip $(2)); else top=$(strip $(4)); fi; \
	    sed -e "s|@SIDE@|$$side|g" -e "s|@GOLDEN_TOP@|$$top|" -e 's|@NETLIST_TOP@|$(strip $(2))|' \
	        -e 's|@LIB@|$(SLOW_LIB)|' -e 's|@CLOCKS@|$(strip $(6))|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	        -e 's|@WALL_S@|$(GRADE90_PROOF_WALL_S)|' tools/grade90_proof.job.in > $(1)/$$side.yaml; \
	done
endef

# Both proofs in folder $(1), named $(2) in messages. Only exit 0 of both passes.
define check_unit_proof
	@failed=0; \
	for side in released grade; do \
	    (cd -P $(1) && $(EQUIV_TOOL) --config $$side.yaml > $$side.out 2>&1); status=$$?; \
	    python3 tools/grade90_compare_points.py "$(2), $$side RTL against the 1.2 netlist" $(1)/$$side.json || failed=1; \
	    if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(2): not proved"; exit 1; fi; \
	echo "$(2): the 1.2 and grade RTL are proved equal"
endef

# A faulty grade side in folder $(1) against the 1.2 netlist must end
# NOT-EQUIVALENT; any other end fails the self-test, named $(2).
define expect_unit_difference
	@(cd -P $(1) && $(EQUIV_TOOL) --config grade.yaml > grade.out 2>&1); status=$$?; \
	python3 tools/grade90_compare_points.py "$(2), faulty grade RTL against the 1.2 netlist" $(1)/grade.json || exit 1; \
	if [ $$status -ne 1 ] || ! grep -q 'NOT-EQUIVALENT (exit 1)' $(1)/grade.out; then \
	    echo "$(2): the faulty grade was not found different (exit $$status)"; exit 1; fi; \
	echo "$(2): the faulty grade fails as it should"
endef

# Lane
# A harness for each side takes the operands and the term of a product, the
# addend select, subtraction and shift of its accumulate cycle, and gives the
# written-back value and the accumulator. Its parts are cut from each lane's
# text at that text's own comment lines. The product and term registers
# become wires, so that both cycles meet in one cone, and the accumulators
# stay registers and pair.
GRADE90_LANE_DIR = $(GRADE90_PROOF_DIR)/lane
GRADE90_LANE_HARNESS := grade90/proofs/lane_mac_released.sv grade90/proofs/lane_mac_grade.sv
GRADE90_LANE_RELEASED = rtl/kgeo_clock_gate.sv grade90/proofs/lane_mac_released.sv
GRADE90_LANE_GRADE = $(GRADE90_CLOCK_GATE) $(1)/src/kgeo_lane_mac.sv grade90/proofs/lane_mac_grade.sv
GRADE90_PROGRAM_FIELDS := /^    \/\/ Program fields$$/,/^    localparam step_t IDLE/

# Lane parts into $(1)/src from the 1.2 lane $(2), the grade lane $(3) and
# kgeo_lane_mac $(4)
define cut_lane
	rm -rf $(1) && mkdir -p $(1)/src $(1)/in
	awk '$(GRADE90_PROGRAM_FIELDS)' $(2) > $(1)/src/released_types.svh
	awk '/^    function automatic logic signed \[23:0\] sat24/,/^    endfunction$$/' $(2) > $(1)/src/released_saturate.svh
	awk '/^    logic               multiply_clk;$$/,/^    end$$/' $(2) \
	    | awk -v clock=multiply_clk -v drop=1 -f tools/grade90_unroll.awk > $(1)/src/released_multiply.svh
	awk '/^    \/\/ Stage 2, accumulate, scale and write back$$/ { part = 1 } part { print } \
	    part && /acc_q <= sum;/ { last = 1 } last && /^    end$$/ { exit }' $(2) > $(1)/src/released_accumulate.svh
	awk '$(GRADE90_PROGRAM_FIELDS)' $(3) > $(1)/src/grade_types.svh
	awk '/^    \/\/ Multiply-accumulate$$/,/^    \);$$/' $(3) > $(1)/src/grade_mac.svh
	awk -v clock=multiply_clk -v drop=1 -f tools/grade90_unroll.awk $(4) > $(1)/src/kgeo_lane_mac.sv
	@for part in $(1)/src/*; do test -s $$part || { echo "lane proof: $$part is empty"; exit 1; }; done
	@grep -q 'product_q = operand_a \* operand_b;' $(1)/src/released_multiply.svh \
	    && grep -q 'writeback = sat24(scaled);' $(1)/src/released_accumulate.svh \
	    && grep -q '        acc_q <= sum;' $(1)/src/released_accumulate.svh \
	    && grep -q 'kgeo_lane_mac u_mac' $(1)/src/grade_mac.svh \
	    && grep -q 'product_sum_q = level_5.sum;' $(1)/src/kgeo_lane_mac.sv \
	    && grep -q 'posedge acc_clk' $(1)/src/kgeo_lane_mac.sv \
	    && ! grep -q 'multiply_clk' $(1)/src/released_multiply.svh $(1)/src/kgeo_lane_mac.sv \
	    || { echo "lane proof: the lane text no longer cuts as expected"; exit 1; }
endef

grade90-proof-lane: rtl/kgeo_clock_gate.sv rtl/kgeo_solver_lane.sv $(GRADE90_CLOCK_GATE) $(GRADE90_LANE) \
	$(GRADE90_LANE_MAC) $(GRADE90_LANE_HARNESS) $(GRADE90_PROOF_TOOLS)
	$(call check_released_unit,kgeo_clock_gate.sv)
	$(call check_released_unit,kgeo_solver_lane.sv)
	$(call cut_lane,$(GRADE90_LANE_DIR),rtl/kgeo_solver_lane.sv,$(GRADE90_LANE),$(GRADE90_LANE_MAC))
	$(call prepare_unit_proof,$(GRADE90_LANE_DIR),lane_mac_released,$(GRADE90_LANE_RELEASED),\
	    lane_mac_grade,$(call GRADE90_LANE_GRADE,$(GRADE90_LANE_DIR)),clk)
	$(call check_unit_proof,$(GRADE90_LANE_DIR),lane proof)

# The lane proof must find a grade lane whose counter tree loses bit 30 of a
# carry vector.
GRADE90_LANE_FAULT := tests/faults/lane_mac_dropped_carry.patch
GRADE90_LANE_SELFTEST_DIR = $(GRADE90_PROOF_DIR)/lane_selftest

grade90-proof-lane-selftest: rtl/kgeo_clock_gate.sv rtl/kgeo_solver_lane.sv $(GRADE90_CLOCK_GATE) $(GRADE90_LANE) \
	$(GRADE90_LANE_MAC) $(GRADE90_LANE_HARNESS) $(GRADE90_PROOF_TOOLS) $(GRADE90_LANE_FAULT)
	rm -rf $(GRADE90_LANE_SELFTEST_DIR) && mkdir -p $(GRADE90_LANE_SELFTEST_DIR)/fault/rtl
	cp $(GRADE90_LANE_MAC) $(GRADE90_LANE_SELFTEST_DIR)/fault/rtl/kgeo_lane_mac.sv
	patch -s -d $(GRADE90_LANE_SELFTEST_DIR)/fault -p1 < $(GRADE90_LANE_FAULT)
	@if cmp -s $(GRADE90_LANE_MAC) $(GRADE90_LANE_SELFTEST_DIR)/fault/rtl/kgeo_lane_mac.sv; then \
	    echo "lane proof self-test: the fault changed nothing"; exit 1; fi
	$(call cut_lane,$(GRADE90_LANE_SELFTEST_DIR)/run,rtl/kgeo_solver_lane.sv,$(GRADE90_LANE),\
	    $(GRADE90_LANE_SELFTEST_DIR)/fault/rtl/kgeo_lane_mac.sv)
	$(call prepare_unit_proof,$(GRADE90_LANE_SELFTEST_DIR)/run,lane_mac_released,$(GRADE90_LANE_RELEASED),\
	    lane_mac_grade,$(call GRADE90_LANE_GRADE,$(GRADE90_LANE_SELFTEST_DIR)/run),clk)
	$(call expect_unit_difference,$(GRADE90_LANE_SELFTEST_DIR)/run,lane proof self-test)

# CORDIC pair
# One harness holds either pair whole, with the registers of the turn history
# and of the partial angles turned into wires, so that each angle sum meets
# the other release's in one cone. The rotation stages, the valid chain and
# the side FIFO stay registers and are paired one to one.
GRADE90_CORDIC_DIR = $(GRADE90_PROOF_DIR)/cordic
GRADE90_CORDIC_HARNESS := grade90/proofs/cordic_angles.sv
GRADE90_CORDIC_RELEASED = rtl/kgeo_clock_gate.sv rtl/kgeo_cordic_stage.sv $(1)/released/kgeo_cordic_pair.sv \
	$(GRADE90_CORDIC_HARNESS)
GRADE90_CORDIC_GRADE = $(GRADE90_CLOCK_GATE) $(GRADE90_CORDIC_STAGE) $(1)/grade/kgeo_cordic_pair.sv \
	$(GRADE90_CORDIC_HARNESS)

# Copies of the 1.2 pair $(2) and the grade pair $(3) in folder $(1)
define cut_cordic
	rm -rf $(1) && mkdir -p $(1)/src $(1)/released $(1)/grade $(1)/in
	awk -v clock=stage_clk -f tools/grade90_unroll.awk $(2) > $(1)/released/kgeo_cordic_pair.sv
	awk -v clock=stage_clk -f tools/grade90_unroll.awk $(3) > $(1)/grade/kgeo_cordic_pair.sv
	@for copy in $(1)/released/kgeo_cordic_pair.sv $(1)/grade/kgeo_cordic_pair.sv; do \
	    if grep -q 'posedge stage_clk' $$copy || ! grep -q ' history = ' $$copy; then \
	        echo "CORDIC proof: $$copy does not unroll as expected"; exit 1; fi; \
	done
endef

grade90-proof-cordic: rtl/kgeo_clock_gate.sv rtl/kgeo_cordic_stage.sv rtl/kgeo_cordic_pair.sv $(GRADE90_CLOCK_GATE) \
	$(GRADE90_CORDIC_STAGE) $(GRADE90_CORDIC) $(GRADE90_CORDIC_HARNESS) $(GRADE90_PROOF_TOOLS)
	$(call check_released_unit,kgeo_clock_gate.sv)
	$(call check_released_unit,kgeo_cordic_stage.sv)
	$(call check_released_unit,kgeo_cordic_pair.sv)
	$(call cut_cordic,$(GRADE90_CORDIC_DIR),rtl/kgeo_cordic_pair.sv,$(GRADE90_CORDIC))
	$(call prepare_unit_proof,$(GRADE90_CORDIC_DIR),cordic_angles,$(call GRADE90_CORDIC_RELEASED,$(GRADE90_CORDIC_DIR)),\
	    cordic_angles,$(call GRADE90_CORDIC_GRADE,$(GRADE90_CORDIC_DIR)),clk)
	$(call check_unit_proof,$(GRADE90_CORDIC_DIR),CORDIC proof)

# The CORDIC proof must find a grade pair whose latitude sum takes bit 10 of
# its partial angle inverted.
GRADE90_CORDIC_SELFTEST_DIR = $(GRADE90_PROOF_DIR)/cordic_selftest
GRADE90_CORDIC_FAULT := s/^\(    assign second_upward = \)\(g_second\[STAGES-1\]\.g_partial\.partial_angle\)$$/\1(\2 ^ 23'h000400)/

grade90-proof-cordic-selftest: rtl/kgeo_clock_gate.sv rtl/kgeo_cordic_stage.sv rtl/kgeo_cordic_pair.sv \
	$(GRADE90_CLOCK_GATE) $(GRADE90_CORDIC_STAGE) $(GRADE90_CORDIC) $(GRADE90_CORDIC_HARNESS) $(GRADE90_PROOF_TOOLS)
	rm -rf $(GRADE90_CORDIC_SELFTEST_DIR) && mkdir -p $(GRADE90_CORDIC_SELFTEST_DIR)/fault
	sed "$(GRADE90_CORDIC_FAULT)" $(GRADE90_CORDIC) > $(GRADE90_CORDIC_SELFTEST_DIR)/fault/kgeo_cordic_pair.sv
	@if cmp -s $(GRADE90_CORDIC) $(GRADE90_CORDIC_SELFTEST_DIR)/fault/kgeo_cordic_pair.sv; then \
	    echo "CORDIC proof self-test: the fault changed nothing"; exit 1; fi
	$(call cut_cordic,$(GRADE90_CORDIC_SELFTEST_DIR)/run,rtl/kgeo_cordic_pair.sv,\
	    $(GRADE90_CORDIC_SELFTEST_DIR)/fault/kgeo_cordic_pair.sv)
	$(call prepare_unit_proof,$(GRADE90_CORDIC_SELFTEST_DIR)/run,cordic_angles,\
	    $(call GRADE90_CORDIC_RELEASED,$(GRADE90_CORDIC_SELFTEST_DIR)/run),\
	    cordic_angles,$(call GRADE90_CORDIC_GRADE,$(GRADE90_CORDIC_SELFTEST_DIR)/run),clk)
	$(call expect_unit_difference,$(GRADE90_CORDIC_SELFTEST_DIR)/run,CORDIC proof self-test)

# Whole CORDIC pairs, compared where out_valid is high
# The unreset angle registers give the pairs different power-up contents on
# lat until the first result. eqcheck found no register relation that holds
# only under out_valid (a masked trial stopped undecided), so both pairs run
# side by side in poppy, each from its own random power-up state. A seed must
# also show lat apart while out_valid is low, or the random start did not take.
GRADE90_VALID_DIR = $(GRADE90_PROOF_DIR)/cordic_valid
GRADE90_VALID_SEEDS := 1 2 3 4 5
GRADE90_VALID_BENCH := tb/unit/cordic_pair_compare_tb.sv
GRADE90_VALID_MODELS := $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
GRADE90_RESET_SYNC := $(filter %/kgeo_reset_sync.sv,$(GRADE_RTL_FILES))
GRADE90_VALID_INPUTS = rtl/kgeo_clock_gate.sv rtl/kgeo_cordic_stage.sv rtl/kgeo_cordic_pair.sv $(GRADE90_CLOCK_GATE) \
	$(GRADE90_CORDIC_STAGE) $(GRADE90_CORDIC) $(GRADE90_RESET_SYNC) $(GRADE90_VALID_BENCH)
GRADE90_VALID_START = --two-state=random:$$seed --two-state-module kgeo_cordic_pair \
	--two-state-module kgeo_cordic_pair_released

# Bench files in folder $(1) for the grade pair $(2). The 1.2 pair is
# renamed, and both share the stage and clock gate, which the grade leaves
# as they were.
define prepare_cordic_valid
	rm -rf $(1) && mkdir -p $(1)
	sed 's/^module kgeo_cordic_pair (/module kgeo_cordic_pair_released (/' rtl/kgeo_cordic_pair.sv \
	    > $(1)/kgeo_cordic_pair_released.sv
	@grep -q '^module kgeo_cordic_pair_released (' $(1)/kgeo_cordic_pair_released.sv \
	    || { echo "CORDIC valid bench: the 1.2 pair could not be renamed"; exit 1; }
	@cmp -s rtl/kgeo_cordic_stage.sv $(GRADE90_CORDIC_STAGE) && cmp -s rtl/kgeo_clock_gate.sv $(GRADE90_CLOCK_GATE) \
	    || { echo "CORDIC valid bench: the grade's stage or clock gate is not the 1.2 text"; exit 1; }
	printf '%s\n' $(GRADE90_VALID_MODELS) $(GRADE90_RESET_SYNC) $(GRADE90_CLOCK_GATE) $(GRADE90_CORDIC_STAGE) $(2) \
	    $(1)/kgeo_cordic_pair_released.sv $(GRADE90_VALID_BENCH) > $(1)/files.f
endef

grade90-cordic-valid: $(GRADE90_VALID_INPUTS)
	$(call check_released_unit,kgeo_cordic_pair.sv)
	$(call prepare_cordic_valid,$(GRADE90_VALID_DIR),$(GRADE90_CORDIC))
	@failed=0; for seed in $(GRADE90_VALID_SEEDS); do \
	    log=$(GRADE90_VALID_DIR)/seed_$$seed.log; \
	    $(CHECK_SIM_ENV) $(CHECK_SIMULATOR) cordic_pair_compare_tb $(GRADE90_VALID_DIR)/files.f $$log +seed=$$seed \
	        $(GRADE90_VALID_START) || { echo "seed $$seed: the simulator stopped with an error"; failed=1; }; \
	    quiet=$$(sed -n 's/^FIGURE quiet_lat_cycles \([0-9]*\)$$/\1/p' $$log); \
	    if ! grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' || grep -q '^BENCH FAIL' $$log; then \
	        grep -m 10 '^BENCH FAIL' $$log || tail -n 20 $$log; \
	        echo "seed $$seed: the CORDIC valid bench did not end in BENCH PASS"; failed=1; \
	    elif [ -z "$$quiet" ] || [ "$$quiet" -eq 0 ]; then \
	        echo "seed $$seed: no power-up difference on lat, so the random start was not seen"; failed=1; \
	    else \
	        echo "seed $$seed: BENCH PASS, $$(sed -n 's/^FIGURE results_compared //p' $$log) results compared," \
	            "lat apart without out_valid on $$quiet edges ($$(sed -n 's/^FIGURE quiet_lat_edges \([0-9]* to [0-9]*\).*/\1/p' $$log))," \
	            "first result at edge $$(sed -n 's/^FIGURE first_result_edge //p' $$log)"; \
	    fi; \
	done; \
	test $$failed -eq 0 || { echo "CORDIC valid bench: failed"; exit 1; }; \
	echo "CORDIC valid bench: every result field of the grade and 1.2 pairs agrees while out_valid is high"

# The bench must fail on a grade pair that inverts lat[0] only while
# out_valid is high, for about one result in 32, and on nothing else.
GRADE90_VALID_SELFTEST_DIR = $(GRADE90_PROOF_DIR)/cordic_valid_selftest
GRADE90_VALID_SELFTEST_SEEDS := 1 2
GRADE90_VALID_FAULT := s/^\(    assign lat        = total_angle(second_upward)\);$$/\1 ^ 24'(out_valid \&\& second_upward[4:0] == 5'd0);/

grade90-cordic-valid-selftest: $(GRADE90_VALID_INPUTS)
	rm -rf $(GRADE90_VALID_SELFTEST_DIR) && mkdir -p $(GRADE90_VALID_SELFTEST_DIR)/fault
	sed "$(GRADE90_VALID_FAULT)" $(GRADE90_CORDIC) > $(GRADE90_VALID_SELFTEST_DIR)/fault/kgeo_cordic_pair.sv
	@if cmp -s $(GRADE90_CORDIC) $(GRADE90_VALID_SELFTEST_DIR)/fault/kgeo_cordic_pair.sv; then \
	    echo "CORDIC valid bench self-test: the fault changed nothing"; exit 1; fi
	$(call prepare_cordic_valid,$(GRADE90_VALID_SELFTEST_DIR)/run,$(GRADE90_VALID_SELFTEST_DIR)/fault/kgeo_cordic_pair.sv)
	@failed=0; for seed in $(GRADE90_VALID_SELFTEST_SEEDS); do \
	    log=$(GRADE90_VALID_SELFTEST_DIR)/run/seed_$$seed.log; \
	    $(CHECK_SIM_ENV) $(CHECK_SIMULATOR) cordic_pair_compare_tb $(GRADE90_VALID_SELFTEST_DIR)/run/files.f $$log \
	        +seed=$$seed $(GRADE90_VALID_START); status=$$?; \
	    kinds=$$(sed -n 's/^BENCH FAIL [0-9.]* ns: \([^:]*\):.*/\1/p' $$log | sort | uniq -c); \
	    echo "seed $$seed: exit $$status, $$(sed -n 's/^FIGURE mismatches //p' $$log) mismatches, the first by kind:"; \
	    echo "$$kinds"; \
	    if [ $$status -eq 0 ] || ! grep -qx 'BENCH FAIL' $$log \
	        || ! grep -q '^BENCH FAIL [0-9.]* ns: lat differs while out_valid is high:' $$log \
	        || sed -n 's/^BENCH FAIL [0-9.]* ns: //p' $$log | grep -qv '^lat differs while out_valid is high:'; then \
	        echo "seed $$seed: the faulty pair was not caught on lat alone"; failed=1; fi; \
	done; \
	test $$failed -eq 0 || { echo "CORDIC valid bench self-test: failed"; exit 1; }; \
	echo "CORDIC valid bench self-test: the faulty grade fails as it should"

# Equivalence of the grade's layout with its RTL
# As for the released layouts, with the updated kit's slow Liberty that the
# grade synthesizes with, and the grade's synthesis stages as hints. The
# netlist, folder, Liberty and stages can be given, so that a copy of a
# layout can be checked apart from the build.
GRADE90_EQUIV_NETLIST ?= $(GRADE_FLOW_DIR)/7_final.v
GRADE90_EQUIV_DIR ?= $(GRADE_DIR)/equiv
GRADE90_EQUIV_LIB ?= $(GRADE_PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
GRADE90_EQUIV_STAGES ?= $(GRADE_SYNTH_DIR)/stages
GRADE90_EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(realpath $(GRADE90_EQUIV_LIB)) $(SRAM_LIBS),'$(lib)')))

# Inputs and job for netlist $(1) against the grade's RTL, in folder $(2)
define prepare_grade90_equiv
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top kgeo -G LANES=$(LANES) --lib $(GRADE90_EQUIV_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(GRADE_RTL_FILES) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	python3 tools/drop_ports.py kgeo scan_out < $(1) > $(2)/in/netlist.v
	if [ -d $(GRADE90_EQUIV_STAGES) ]; then cp -r $(GRADE90_EQUIV_STAGES) $(2)/in/stages; else mkdir $(2)/in/stages; fi
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@LIBS@|$(GRADE90_EQUIV_LIBS)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/eqcheck.job.in > $(2)/job.yaml
endef

equiv-grade90: $(GRADE90_EQUIV_NETLIST) $(GRADE_RTL_FILES) $(GRADE90_EQUIV_LIB) tools/eqcheck.job.in tools/drop_ports.py \
	tools/grade90_compare_points.py
	$(call prepare_grade90_equiv,$(GRADE90_EQUIV_NETLIST),$(GRADE90_EQUIV_DIR))
	(cd -P $(GRADE90_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    tail -3 $(GRADE90_EQUIV_DIR)/eqcheck.out; \
	    python3 tools/grade90_compare_points.py "grade layout against its RTL" $(GRADE90_EQUIV_DIR)/report.json || exit 1; \
	    if [ $$status -ne 0 ]; then echo "grade equivalence: exit $$status, not proved"; exit 1; fi

# The check must fail on the grade's netlist with one gate of the register
# port changed from NAND to NOR.
GRADE90_EQUIV_SELFTEST_DIR = $(GRADE90_EQUIV_DIR)_selftest
GRADE90_EQUIV_MUTANT = $(GRADE90_EQUIV_DIR)_mutant.v

equiv-grade90-selftest: $(GRADE90_EQUIV_NETLIST) $(GRADE_RTL_FILES) $(GRADE90_EQUIV_LIB) tools/eqcheck.job.in \
	tools/drop_ports.py tools/grade90_compare_points.py
	sed '0,/sky130_fd_sc_hd__nand2_1 \\u_register_port\./s//sky130_fd_sc_hd__nor2_1 \\u_register_port./' \
	    $(GRADE90_EQUIV_NETLIST) > $(GRADE90_EQUIV_MUTANT)
	if cmp -s $(GRADE90_EQUIV_NETLIST) $(GRADE90_EQUIV_MUTANT); then echo "equiv-grade90-selftest: no gate to change"; exit 1; fi
	$(call prepare_grade90_equiv,$(GRADE90_EQUIV_MUTANT),$(GRADE90_EQUIV_SELFTEST_DIR))
	(cd -P $(GRADE90_EQUIV_SELFTEST_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    tail -3 $(GRADE90_EQUIV_SELFTEST_DIR)/eqcheck.out; \
	    python3 tools/grade90_compare_points.py "changed grade layout against its RTL" $(GRADE90_EQUIV_SELFTEST_DIR)/report.json \
	    || exit 1; \
	    if [ $$status -ne 1 ] || ! grep -q 'NOT-EQUIVALENT (exit 1)' $(GRADE90_EQUIV_SELFTEST_DIR)/eqcheck.out; then \
	    echo "equiv-grade90-selftest: the changed netlist was not found different (exit $$status)"; exit 1; fi
	@echo "equiv-grade90-selftest: the changed netlist fails as it should"
