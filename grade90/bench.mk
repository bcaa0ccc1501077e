# Unit benches of the 90 MHz grade, included by the Makefile after grade90/grade90.mk

# Seed loop
# $(1) is the bench's top, $(2) its folder (with files.f), $(3) the seeds,
# $(4) its name in messages and $(5) a sed command that cuts a failure line
# down to its kind. A seed passes when the last of the bench's verdict lines
# reads BENCH PASS and none reads BENCH FAIL.
define run_grade_bench
	@failed=0; for seed in $(3); do \
		log=$(2)/$(1)_$$seed.log; \
		$(CHECK_SIM_ENV) $(CHECK_SIMULATOR) $(1) $(2)/files.f $$log +seed=$$seed \
			|| { echo "seed $$seed: the simulator stopped with an error"; failed=1; }; \
		if grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q '^BENCH FAIL' $$log; then \
			echo "seed $$seed: BENCH PASS"; \
		else \
			grep -m 10 '^BENCH FAIL' $$log || tail -n 20 $$log; \
			echo "seed $$seed: failures by kind:"; \
			sed -n 's/^BENCH FAIL [0-9.]* ns: //p' $$log | sed '$(strip $(5))' | sort | uniq -c | head -n 40; \
			echo "seed $$seed: $(4) did not end in BENCH PASS"; failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(2)/$(1)_$(firstword $(3)).log; \
	test $$failed -eq 0 || { echo "$(4) failed"; exit 1; }
endef

# Solver lane multiply-accumulate
# The grade's multiply-accumulate and clock gate with the kit's cell models
# and the reference model's arithmetic. LANE_MAC_RTL_DIR can name another
# copy of the RTL, such as one with a fault applied, and LANE_MAC_BENCH_DIR
# then keeps its logs apart.
LANE_MAC_RTL_DIR ?= $(GRADE_RTL_DIR)
LANE_MAC_BENCH_DIR ?= $(GRADE_DIR)/lane_mac_bench
LANE_MAC_BENCH_RTL := $(addprefix $(LANE_MAC_RTL_DIR)/,kgeo_clock_gate.sv kgeo_lane_mac.sv)
LANE_MAC_BENCH_MODELS := $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
LANE_MAC_BENCH_SEEDS := 1 2 3 4 5
LANE_MAC_FAIL_KIND := s/^\([^:]*: [a-z]*\) .*/\1/

.PHONY: grade90-lane-mac-bench grade90-deselect-bench
grade90-lane-mac-bench: $(LANE_MAC_BENCH_RTL) model/kgeo_model_pkg.sv tb/unit/lane_mac_tb.sv
	@mkdir -p $(LANE_MAC_BENCH_DIR)
	@printf '%s\n' $(LANE_MAC_BENCH_MODELS) model/kgeo_model_pkg.sv $(LANE_MAC_BENCH_RTL) tb/unit/lane_mac_tb.sv \
		> $(LANE_MAC_BENCH_DIR)/files.f
	$(call run_grade_bench,lane_mac_tb,$(LANE_MAC_BENCH_DIR),$(LANE_MAC_BENCH_SEEDS),lane multiply-accumulate bench,\
		$(LANE_MAC_FAIL_KIND))

# Memory deselect of release 1.2 on the grade's RTL
# The 1.2 unit bench, unchanged, on the wrappers and reset synchronizer that
# the grade carries.
GRADE_DESELECT_BENCH_DIR := $(GRADE_DIR)/deselect_bench
GRADE_DESELECT_BENCH_RTL := $(addprefix $(GRADE_RTL_DIR)/,kgeo_clock_gate.sv kgeo_reset_sync.sv \
	kgeo_sram_32x512.sv kgeo_sram_32x256.sv kgeo_sram_8x1024.sv)
GRADE_DESELECT_FAIL_KIND := s/, in cycle [0-9]*$$//

grade90-deselect-bench: $(GRADE_RTL_FILES) tb/unit/deselect_tb.sv
	@mkdir -p $(GRADE_DESELECT_BENCH_DIR)
	@printf '%s\n' $(MEMCLK_BENCH_MODELS) $(GRADE_DESELECT_BENCH_RTL) tb/unit/deselect_tb.sv \
		> $(GRADE_DESELECT_BENCH_DIR)/files.f
	$(call run_grade_bench,deselect_tb,$(GRADE_DESELECT_BENCH_DIR),$(DESELECT_BENCH_SEEDS),grade deselect bench,\
		$(GRADE_DESELECT_FAIL_KIND))
