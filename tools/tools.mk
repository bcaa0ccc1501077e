# Tools of the kgeo flow and their command lines, included by the Makefile

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Every command that the build, the checks and sign-off need on PATH
REQUIRED_TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) signoff openroad yosys verilator klayout sby \
	yosys-smtbmc yices-smt2

.PHONY: tools-present
tools-present:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	test $$missing -eq 0

BUILD_DIR ?= build
LANES ?= 2
SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
FLOW_THREADS ?= 6

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_SDC := constraints/kgeo_func.sdc
SDC_FILES := $(DESIGN_SDC) constraints/kgeo_shift.sdc constraints/kgeo_common.tcl

KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT_LIBS)/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)

# Command lines
LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Router options of the metal-only ECO (release 1.3)
# The stage cures antennas with metal bridges alone, so that no diode or
# repeater is added. The trials of record Metal 01 routed the two clock nets
# first, without timing, and left antennas to a check.
METAL_ROUTE_ARGS := -bridge_antennas
METAL_UNCURED_ROUTE_ARGS := -skip_antennas
METAL_TRIAL_ROUTE_ARGS := -skip_antennas -no_timing -first_nets {clknet_1_0_0_clk_reg clknet_2_0__f_clk_reg}
SIM_RUN = $(SIM_TOOL) sim
SYNTH_RUN = $(SYNTH_TOOL) --run-record

# Synthesis
# A run record turns a constraint that fails to apply into a failed run.
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kgeo.v

$(SYNTH_NETLIST): tools/synth.tcl design.json $(DESIGN_FILES) $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(LANES) $(SYNTH_THREADS) $(DESIGN_SDC) $(DESIGN_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; grep -h '^ERROR\|^Warning' $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Trial synthesis for each lane count, into lanes_N
.PHONY: synth-lanes
synth-lanes: $(foreach count,1 2 3,$(SYNTH_DIR)/lanes_$(count)/kgeo.v)

$(SYNTH_DIR)/lanes_%/kgeo.v: tools/synth.tcl design.json $(DESIGN_FILES) $(SDC_FILES)
	mkdir -p $(@D)
	$(SYNTH_RUN) $(@D)/synth.run.json tools/synth.tcl $(@D) $* $(SYNTH_THREADS) $(DESIGN_SDC) $(DESIGN_FILES) \
	    > $(@D)/synth.log 2>&1 || { rm -f $@; grep -h '^ERROR\|^Warning' $(@D)/synth.log; exit 1; }
	grep -h '\[FLOW-040\]' $(@D)/synth.log

# Equivalence of the last netlist with the RTL
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
# The scan outputs are taken off both sides, and the layout's scan enable and
# test mode are held at 0. Where the reference has values that the RTL leaves
# open (unique case, X), the netlist may take any of them.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_RTL_FILES ?= $(DESIGN_FILES)
EQUIV_WALL_S ?= 3600
EQUIV_DIR = $(realpath $(BUILD_DIR))/synth/equiv
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(lib)')))

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top kgeo -G LANES=$(LANES) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py kgeo scan_out < $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages; else mkdir $(EQUIV_DIR)/in/stages; fi
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	    tools/eqcheck.job.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi

# The equivalence check must fail on a netlist with one gate of the register
# port changed from NAND to NOR.
EQUIV_MUTANT = $(BUILD_DIR)/synth/equiv_mutant.v

.PHONY: equiv-selftest
equiv-selftest: $(EQUIV_NETLIST)
	sed '0,/sky130_fd_sc_hd__nand2_1 \\u_register_port\./s//sky130_fd_sc_hd__nor2_1 \\u_register_port./' $(EQUIV_NETLIST) > $(EQUIV_MUTANT)
	if cmp -s $(EQUIV_NETLIST) $(EQUIV_MUTANT); then echo "equiv-selftest: no gate to change"; exit 1; fi
	if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_MUTANT); then \
	    echo "equiv-selftest: the changed netlist was proved equal"; exit 1; fi
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/eqcheck.out
	@echo "equiv-selftest: the changed netlist fails as it should"

# Equivalence of the release 1.1 layout with the 1.1 RTL
# The reference is read from the patched RTL copy, and the rest is the
# equivalence check above, in a folder of its own.
.PHONY: equiv-memclk
equiv-memclk: $(BUILD_DIR)/memclk/flow/final.v $(BUILD_DIR)/memclk/rtl/kgeo.sv
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/memclk/flow/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_memclk.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/memclk/equiv"

# The ungated layout of the ECO must not be proved equal to the 1.1 RTL.
.PHONY: equiv-memclk-selftest
equiv-memclk-selftest: $(BUILD_DIR)/eco/flow/final.v $(BUILD_DIR)/memclk/rtl/kgeo.sv
	if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/eco/flow/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_memclk.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/memclk/equiv_selftest"; then \
	    echo "equiv-memclk-selftest: the ungated layout was proved equal to the 1.1 RTL"; exit 1; fi
	grep -q 'NOT-EQUIVALENT' $(BUILD_DIR)/memclk/equiv_selftest/eqcheck.out
	@echo "equiv-memclk-selftest: the ungated layout fails as it should"

# Equivalence of the release 1.2 layout with the 1.2 RTL
.PHONY: equiv-deselect
equiv-deselect: $(BUILD_DIR)/deselect/flow/final.v $(BUILD_DIR)/deselect/rtl/kgeo.sv
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/deselect/flow/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_deselect.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/deselect/equiv"

# The 1.3 layout against the 1.2 RTL, which it keeps
.PHONY: equiv-metal
equiv-metal: $(BUILD_DIR)/metal/final.v $(BUILD_DIR)/deselect/rtl/kgeo.sv
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/metal/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_deselect.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/metal/equiv"

# Equivalence of the release 1.4 layout with the 1.4 RTL
.PHONY: equiv-regack equiv-regack-selftest
equiv-regack: $(BUILD_DIR)/regack/flow/final.v $(BUILD_DIR)/regack/rtl/kgeo.sv
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/regack/flow/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_regack.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/regack/equiv"

# The 1.3 layout, whose reg_ack a core reset clears, must not be proved equal
# to the 1.4 RTL.
equiv-regack-selftest: $(BUILD_DIR)/metal/final.v $(BUILD_DIR)/regack/rtl/kgeo.sv
	if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/metal/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_regack.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/regack/equiv_selftest"; then \
	    echo "equiv-regack-selftest: the 1.3 layout was proved equal to the 1.4 RTL"; exit 1; fi
	grep -q 'NOT-EQUIVALENT' $(BUILD_DIR)/regack/equiv_selftest/eqcheck.out
	@echo "equiv-regack-selftest: the 1.3 layout fails as it should"

# The 1.1 layout must not be proved equal to the 1.2 RTL.
.PHONY: equiv-deselect-selftest
equiv-deselect-selftest: $(BUILD_DIR)/memclk/flow/final.v $(BUILD_DIR)/deselect/rtl/kgeo.sv
	if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD_DIR)/memclk/flow/final.v \
	    EQUIV_RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("design_deselect.json"))["files"]))')" \
	    EQUIV_DIR="$$(cd $(BUILD_DIR) && pwd -P)/deselect/equiv_selftest"; then \
	    echo "equiv-deselect-selftest: the 1.1 layout was proved equal to the 1.2 RTL"; exit 1; fi
	grep -q 'NOT-EQUIVALENT' $(BUILD_DIR)/deselect/equiv_selftest/eqcheck.out
	@echo "equiv-deselect-selftest: the 1.1 layout fails as it should"

# Equivalence of the ECO's netlist with the frozen one
# Both are layout netlists with the same scan chains, so every port stays and
# registers are paired one to one. The kit's own Liberty holds the withdrawn
# cells of the frozen netlist as well as the cells that replace them.
EQUIV_ECO_GOLDEN ?= $(BUILD_DIR)/flow/7_final.v
EQUIV_ECO_NETLIST ?= $(BUILD_DIR)/eco/flow/final.v
EQUIV_ECO_DIR = $(realpath $(BUILD_DIR))/eco/equiv

.PHONY: equiv-eco
equiv-eco: $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_NETLIST)
	rm -rf $(EQUIV_ECO_DIR)
	mkdir -p $(EQUIV_ECO_DIR)/in
	cp $(EQUIV_ECO_GOLDEN) $(EQUIV_ECO_DIR)/in/frozen.v
	cp $(EQUIV_ECO_NETLIST) $(EQUIV_ECO_DIR)/in/eco.v
	cd $(EQUIV_ECO_DIR) && $(EQUIV_TOOL) in/frozen.v in/eco.v --top kgeo --paired \
	    --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --clock clk_core --clock clk_reg \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json --log eqcheck.log \
	    > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "ECO equivalence: exit $$status, not proved"; exit 1; fi

# The ECO's equivalence check must fail on its netlist with one gate of the
# register port changed from NAND to NOR.
EQUIV_ECO_MUTANT = $(BUILD_DIR)/eco/equiv_mutant.v

.PHONY: equiv-eco-selftest
equiv-eco-selftest: $(EQUIV_ECO_NETLIST)
	sed '0,/sky130_fd_sc_hd__nand2_1 \\u_register_port\./s//sky130_fd_sc_hd__nor2_1 \\u_register_port./' $(EQUIV_ECO_NETLIST) > $(EQUIV_ECO_MUTANT)
	if cmp -s $(EQUIV_ECO_NETLIST) $(EQUIV_ECO_MUTANT); then echo "equiv-eco-selftest: no gate to change"; exit 1; fi
	if $(MAKE) --no-print-directory equiv-eco EQUIV_ECO_NETLIST=$(EQUIV_ECO_MUTANT); then \
	    echo "equiv-eco-selftest: the changed netlist was proved equal"; exit 1; fi
	grep -q 'NOT-EQUIVALENT' $(EQUIV_ECO_DIR)/eqcheck.out
	@echo "equiv-eco-selftest: the changed netlist fails as it should"
