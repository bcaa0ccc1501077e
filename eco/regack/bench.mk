# Testbench of reg_ack across a reset of one domain, on the whole block,
# included at the end of eco/regack/regack.mk

REGACK_BENCH_DIR := $(REGACK_DIR)/bench
REGACK_BENCH := tb/unit/regack_reset_tb.sv
REGACK_BENCH_SEED ?= 1
REGACK_BENCH_SIM_ENV := $(CHECK_SIM_ENV) SIM_THREADS=2

# Copies as folder:clk_core period in ns, each folder under $(BUILD_DIR) with
# its RTL in rtl/. The first three carry the mend and the last three are the
# releases that they mend (1.2 and 1.3, 2.0 and 2.1).
REGACK_BENCH_MENDED := regack:12.5 grade90_regack:11.111 grade90_compact_regack:11.111
REGACK_BENCH_BEFORE := deselect:12.5 grade90:11.111 grade90_compact:11.111

# The design file lists name the copies without the mend, so only the unit
# names are taken from them.
REGACK_BENCH_DESIGN_regack := design_deselect.json
REGACK_BENCH_DESIGN_deselect := design_deselect.json
REGACK_BENCH_DESIGN_grade90_regack := design_90.json
REGACK_BENCH_DESIGN_grade90 := design_90.json
REGACK_BENCH_DESIGN_grade90_compact_regack := design_90_compact.json
REGACK_BENCH_DESIGN_grade90_compact := design_90_compact.json

regack_bench_lists = $(foreach run,$(1),$(REGACK_BENCH_DIR)/$(firstword $(subst :, ,$(run)))/files.f)

$(REGACK_BENCH_DIR)/%/files.f: $(REGACK_BENCH) tb/kgeo_tb_pkg.sv FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(MEMCLK_BENCH_MODELS) tb/kgeo_tb_pkg.sv \
		$(addprefix $(BUILD_DIR)/$*/rtl/,$(call regack_units,$(REGACK_BENCH_DESIGN_$*))) $(REGACK_BENCH) > $@

# One run of the bench for $$run, which leaves $$copy, $$log, $$status and $$ms
define regack_bench_run
	copy=$${run%%:*}; \
	log=$(REGACK_BENCH_DIR)/$$copy/bench.log; \
	start=$$(date +%s%N); \
	$(REGACK_BENCH_SIM_ENV) $(CHECK_SIMULATOR) regack_reset_tb $(REGACK_BENCH_DIR)/$$copy/files.f $$log \
		+seed=$(REGACK_BENCH_SEED) +core_period_ns=$${run#*:}; \
	status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	cases=$$(sed -n 's/^FIGURE core_reset_cases //p' $$log); \
	simulated=$$(sed -n 's/^FIGURE simulated_ns //p' $$log);
endef

REGACK_BENCH_KIND := s/^BENCH FAIL [0-9.]* ns: \([^,]*\).*/\1/p
REGACK_BENCH_FAULT := reg_ack fell off a clk_reg rising edge
REGACK_BENCH_FAULT_KINDS := $(REGACK_BENCH_FAULT)|reg_ack fell 0 clk_reg edges after rst_core_n fell

.PHONY: regack-bench regack-bench-before

# Each mended copy passes when the simulator exits cleanly, the last of the
# bench's verdict lines reads BENCH PASS and none reads BENCH FAIL.
regack-bench: regack-rtl grade90-regack-rtl compact-regack-rtl $(call regack_bench_lists,$(REGACK_BENCH_MENDED))
	@failed=0; for run in $(REGACK_BENCH_MENDED); do \
		$(regack_bench_run) \
		if [ $$status -eq 0 ] && grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
			&& ! grep -q '^BENCH FAIL' $$log; then \
			echo "$$copy: BENCH PASS, $$cases core resets, $$simulated ns simulated in $$ms ms"; \
		else \
			test $$status -eq 0 || echo "$$copy: the simulator stopped with exit $$status"; \
			grep -m 10 '^BENCH FAIL' $$log || tail -n 20 $$log; \
			echo "$$copy: failures by kind:"; \
			sed -n '$(REGACK_BENCH_KIND)' $$log | sort | uniq -c; \
			echo "$$copy: reg_ack bench did not end in BENCH PASS"; failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(REGACK_BENCH_DIR)/$(firstword $(subst :, ,$(REGACK_BENCH_MENDED)))/bench.log; \
	test $$failed -eq 0 || { echo "reg_ack bench failed"; exit 1; }

# The bench must see the fault in every release before the mend: each copy
# must end in BENCH FAIL, with reg_ack falling off a clk_reg edge in every
# core reset and no failure of any other kind.
regack-bench-before: deselect-rtl $(call regack_bench_lists,$(REGACK_BENCH_BEFORE))
	@$(MAKE) --no-print-directory GRADE=grade90 grade90-rtl
	@$(MAKE) --no-print-directory GRADE=compact grade90-rtl
	@failed=0; for run in $(REGACK_BENCH_BEFORE); do \
		$(regack_bench_run) \
		seen=$$(sed -n '$(REGACK_BENCH_KIND)' $$log | grep -cx '$(REGACK_BENCH_FAULT)'); \
		other=$$(sed -n '$(REGACK_BENCH_KIND)' $$log | grep -Evcx '$(REGACK_BENCH_FAULT_KINDS)'); \
		echo "$$copy: failures by kind:"; \
		sed -n '$(REGACK_BENCH_KIND)' $$log | sort | uniq -c; \
		if [ $$status -eq 0 ] && grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH FAIL' \
			&& [ -n "$$cases" ] && [ "$$cases" -gt 0 ] && [ "$$seen" -eq "$$cases" ] && [ "$$other" -eq 0 ]; then \
			echo "$$copy: BENCH FAIL as expected, reg_ack fell off a clk_reg edge in $$seen of $$cases core resets," \
				"$$simulated ns simulated in $$ms ms"; \
		else \
			test $$status -eq 0 || { echo "$$copy: the simulator stopped with exit $$status"; tail -n 20 $$log; }; \
			echo "$$copy: expected '$(REGACK_BENCH_FAULT)' in each of $${cases:-no} core resets and no other" \
				"failure, seen in $$seen with $$other others"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0 || { echo "reg_ack bench did not show the fault before the mend"; exit 1; }; \
	echo "reg_ack bench: the fault is seen in every release before the mend"
