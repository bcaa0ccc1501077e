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
	access=$$(sed -n 's/^FIGURE access_reset_cases //p' $$log); \
	completed=$$(sed -n 's/^FIGURE access_resets_completed //p' $$log); \
	held=$$(sed -n 's/^FIGURE access_resets_at_reg_ack_high //p' $$log); \
	simulated=$$(sed -n 's/^FIGURE simulated_ns //p' $$log);
endef

REGACK_BENCH_KIND := s/^BENCH FAIL [0-9.]* ns: \([^,]*\).*/\1/p
REGACK_BENCH_FAULT := reg_ack fell off a clk_reg rising edge
REGACK_BENCH_FAULT_KINDS := $(REGACK_BENCH_FAULT)|reg_ack fell 0 clk_reg edges after rst_core_n fell

.PHONY: regack-bench regack-bench-before

# Each mended copy passes when the simulator exits cleanly, the last of the
# bench's verdict lines reads BENCH PASS, none reads BENCH FAIL and the
# figures of the core resets within an access are printed.
regack-bench: regack-rtl grade90-regack-rtl compact-regack-rtl $(call regack_bench_lists,$(REGACK_BENCH_MENDED))
	@failed=0; for run in $(REGACK_BENCH_MENDED); do \
		$(regack_bench_run) \
		if [ $$status -eq 0 ] && grep '^BENCH' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
			&& ! grep -q '^BENCH FAIL' $$log && [ -n "$$access" ] && [ "$$access" -gt 0 ] \
			&& [ -n "$$completed" ] && [ -n "$$held" ]; then \
			echo "$$copy: BENCH PASS, $$cases core resets with reg_ack held, $$access within an access" \
				"($$completed completed at the first edge, $$held at reg_ack high)," \
				"$$simulated ns simulated in $$ms ms"; \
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
# core reset that meets reg_ack high (the held cases and the cases within an
# access that came after reg_ack rose) and no failure of any other kind.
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
			&& [ -n "$$cases" ] && [ "$$cases" -gt 0 ] && [ -n "$$held" ] \
			&& [ "$$seen" -eq "$$((cases + held))" ] && [ "$$other" -eq 0 ]; then \
			echo "$$copy: BENCH FAIL as expected, reg_ack fell off a clk_reg edge in $$seen of" \
				"$$((cases + held)) core resets at reg_ack high, $$simulated ns simulated in $$ms ms"; \
		else \
			test $$status -eq 0 || { echo "$$copy: the simulator stopped with exit $$status"; tail -n 20 $$log; }; \
			echo "$$copy: expected '$(REGACK_BENCH_FAULT)' in each of $${cases:-no} + $${held:-no} core resets" \
				"at reg_ack high and no other failure, seen in $$seen with $$other others"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0 || { echo "reg_ack bench did not show the fault before the mend"; exit 1; }; \
	echo "reg_ack bench: the fault is seen in every release before the mend"

# Self-test of the checks within an access: each fault, applied to a copy of
# the 1.4 RTL, must end the bench in BENCH FAIL with a failure of its kind.
# A handshake reset one clk_reg edge later lets reg_ack rise at the second
# edge of a core reset; a reply register cleared by that reset drops the
# read data of an access completed at the first edge.
REGACK_SELFTEST_DIR := $(REGACK_BENCH_DIR)/selftest

.PHONY: regack-bench-selftest
regack-bench-selftest: regack-rtl $(REGACK_BENCH_DIR)/regack/files.f
	@failed=0; for fault in regack_late_handshake_reset regack_reply_cleared; do \
		dir=$(REGACK_SELFTEST_DIR)/$$fault; rm -rf $$dir; mkdir -p $$dir; \
		cp -r $(BUILD_DIR)/regack/rtl $$dir/rtl; \
		patch -s -d $$dir -p1 < tests/faults/$$fault.patch || { echo "$$fault: the patch did not apply"; failed=1; continue; }; \
		sed 's#^$(BUILD_DIR)/regack/rtl/#'"$$dir"'/rtl/#' $(REGACK_BENCH_DIR)/regack/files.f > $$dir/files.f; \
		grep -q "^$$dir/rtl/kgeo_register_port.sv$$" $$dir/files.f || { echo "$$fault: no patched unit in the file list"; failed=1; continue; }; \
		$(REGACK_BENCH_SIM_ENV) $(CHECK_SIMULATOR) regack_reset_tb $$dir/files.f $$dir/bench.log +seed=$(REGACK_BENCH_SEED) +core_period_ns=12.5; \
		status=$$?; \
		case $$fault in \
			regack_late_handshake_reset) kind='reg_ack rose 1 times in the core reset' ;; \
			regack_reply_cleared) kind='reg_ack rose at the first edge of the core reset with 00000000' ;; \
		esac; \
		seen=$$(sed -n '$(REGACK_BENCH_KIND)' $$dir/bench.log | grep -cx "$$kind"); \
		if [ $$status -eq 0 ] && grep '^BENCH' $$dir/bench.log | tail -n 1 | grep -q '^BENCH FAIL' && [ "$$seen" -gt 0 ]; then \
			echo "$$fault: BENCH FAIL as expected, '$$kind' in $$seen cases"; \
		else \
			test $$status -eq 0 || echo "$$fault: the simulator stopped with exit $$status"; \
			echo "$$fault: expected BENCH FAIL with '$$kind', seen $$seen"; \
			sed -n '$(REGACK_BENCH_KIND)' $$dir/bench.log | sort | uniq -c; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0 || { echo "reg_ack bench self-test failed"; exit 1; }; \
	echo "reg_ack bench: each fault within an access is seen"
