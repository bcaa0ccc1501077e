# Kosciusko-GEO release 1.4, sign-off of the reg_ack clear changed by a
# functional ECO on the 1.3 layout
include = ["signoff/kgeo.limits.toml", "build/regack/flow/frozen_except.toml"]
name = "kgeo_regack"
design = "design_regack.json"

# The synthesized netlist is that of release 1.2, which 1.3 keeps, changed by
# the same procedure as the layout, so the equivalence check does not compare
# the layout with itself.
[files]
synth = "build/regack/synth/kgeo.v"
def = "build/regack/flow/final.def"
gds = "build/regack/flow/kgeo.gds"

# Updated kit
# As for the ECO onto the kit update: copies of the kit views without the
# withdrawn cells, with 15% more unit capacitance on met1 to met4.
[platform]
lef = ["build/eco/kit/lef/sky130_fd_sc_hd.tlef", "build/eco/kit/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
lib = "build/eco/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "build/eco/kit/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "build/eco/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "build/eco/kit/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/eco/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "build/eco/kit/rcx/rules.openrcx.sky130A.min.calibre"

# Release 1.3 layout
# Outline, pins and their order, ports, macros, the clock trees, every
# cell's place and the grid on met5 and via4 must stay as they were. The
# finish stage lists what may differ: the cells that the ECO removed and any
# cell that repair moved.
[frozen]
start = "build/regack/start/metal.odb"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
layers = ["met5", "via4"]
reason = "the ECO takes reg_ack's asynchronous clear from rst_reg_n, removes the handshake synchronizer's bypass multiplexer and the buffer that drove the old clear, and routes the nets whose pins changed again; repair resizes the rst_reg_n input buffer and buffers its longer net, each listed as it is made"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kgeo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kgeo_shift.sdc"]

# Memories
# The layout is made with run-time copies of the kit's LEF views that give
# every input pin an antenna gate area, so that the router protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The memories' Liberty limits these pins to 0.04 ns, which no cell of the kit drives. The SDC holds them to 0.75 ns, and their setup tables do not depend on slew."

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_we", "u_register_port.held_addr", "u_register_port.held_wdata", "u_register_port.core_rdata"]
reason = "request fields and read data, held still by the handshake and taken through a clock gate opened by the synchronized request or acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizers of each domain; rst_reg_n also clears reg_ack directly, whose input the handshake reset holds low for three clk_reg edges after the release, so the release changes no value"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# Power
# The met5 straps are the block's supply pins, fed at both ends as the
# processor's ring will feed them. The points are the west and east ends of
# every strap, read from the routed DEF at the outline fixed at RTL freeze
# (die 2,495.04 x 1,259.36 um, straps at a 54.4 um pitch).
[power]
sources.VDD = [
    ["met5", 1.0, 65.28], ["met5", 2494.04, 65.28],
    ["met5", 1.0, 119.68], ["met5", 2494.04, 119.68],
    ["met5", 1.0, 174.08], ["met5", 2494.04, 174.08],
    ["met5", 1.0, 228.48], ["met5", 2494.04, 228.48],
    ["met5", 1.0, 282.88], ["met5", 2494.04, 282.88],
    ["met5", 1.0, 337.28], ["met5", 2494.04, 337.28],
    ["met5", 1.0, 391.68], ["met5", 2494.04, 391.68],
    ["met5", 1.0, 446.08], ["met5", 2494.04, 446.08],
    ["met5", 1.0, 500.48], ["met5", 2494.04, 500.48],
    ["met5", 1.0, 554.88], ["met5", 2494.04, 554.88],
    ["met5", 1.0, 609.28], ["met5", 2494.04, 609.28],
    ["met5", 1.0, 663.68], ["met5", 2494.04, 663.68],
    ["met5", 1.0, 718.08], ["met5", 2494.04, 718.08],
    ["met5", 1.0, 772.48], ["met5", 2494.04, 772.48],
    ["met5", 1.0, 826.88], ["met5", 2494.04, 826.88],
    ["met5", 1.0, 881.28], ["met5", 2494.04, 881.28],
    ["met5", 1.0, 935.68], ["met5", 2494.04, 935.68],
    ["met5", 1.0, 990.08], ["met5", 2494.04, 990.08],
    ["met5", 1.0, 1044.48], ["met5", 2494.04, 1044.48],
    ["met5", 1.0, 1098.88], ["met5", 2494.04, 1098.88],
    ["met5", 1.0, 1153.28], ["met5", 2494.04, 1153.28],
    ["met5", 1.0, 1207.68], ["met5", 2494.04, 1207.68],
]
sources.VSS = [
    ["met5", 1.0, 38.08], ["met5", 2494.04, 38.08],
    ["met5", 1.0, 92.48], ["met5", 2494.04, 92.48],
    ["met5", 1.0, 146.88], ["met5", 2494.04, 146.88],
    ["met5", 1.0, 201.28], ["met5", 2494.04, 201.28],
    ["met5", 1.0, 255.68], ["met5", 2494.04, 255.68],
    ["met5", 1.0, 310.08], ["met5", 2494.04, 310.08],
    ["met5", 1.0, 364.48], ["met5", 2494.04, 364.48],
    ["met5", 1.0, 418.88], ["met5", 2494.04, 418.88],
    ["met5", 1.0, 473.28], ["met5", 2494.04, 473.28],
    ["met5", 1.0, 527.68], ["met5", 2494.04, 527.68],
    ["met5", 1.0, 582.08], ["met5", 2494.04, 582.08],
    ["met5", 1.0, 636.48], ["met5", 2494.04, 636.48],
    ["met5", 1.0, 690.88], ["met5", 2494.04, 690.88],
    ["met5", 1.0, 745.28], ["met5", 2494.04, 745.28],
    ["met5", 1.0, 799.68], ["met5", 2494.04, 799.68],
    ["met5", 1.0, 854.08], ["met5", 2494.04, 854.08],
    ["met5", 1.0, 908.48], ["met5", 2494.04, 908.48],
    ["met5", 1.0, 962.88], ["met5", 2494.04, 962.88],
    ["met5", 1.0, 1017.28], ["met5", 2494.04, 1017.28],
    ["met5", 1.0, 1071.68], ["met5", 2494.04, 1071.68],
    ["met5", 1.0, 1126.08], ["met5", 2494.04, 1126.08],
    ["met5", 1.0, 1180.48], ["met5", 2494.04, 1180.48],
    ["met5", 1.0, 1234.88], ["met5", 2494.04, 1234.88],
]

# Faults
# The reg_ack bench runs the whole block with core resets at every phase of
# clk_reg and fails on the 1.3 clear, put back by the first fault. The
# others are the memory deselect faults of releases 1.2 and 1.1, which the
# locked testbench cannot see.
[[fault]]
name = "reg_ack_cleared_by_core_reset"
build = "make regack-rtl && patch -s -d build/regack -p1 < tests/faults/regack_core_reset_clear.patch"
command = "make regack-bench"
says = "reg_ack fell off a clk_reg rising edge"

[[fault]]
name = "memory_deselect_no_added_edge"
build = "make deselect-rtl && patch -s -d build/deselect -p1 < tests/faults/deselect_no_added_edge.patch"
command = "make deselect-bench"
says = "expected 1 (added edge)"

[[fault]]
name = "memory_deselect_no_reset_term"
build = "make deselect-rtl && patch -s -d build/deselect -p1 < tests/faults/deselect_no_reset_term.patch"
command = "make deselect-bench"
says = "power-up reset: kgeo_sram_32x512 clk0 gave 0 edges, expected 1 (reset)"

[[fault]]
name = "memory_deselect_added_edge_in_scan"
build = "make deselect-rtl && patch -s -d build/deselect -p1 < tests/faults/deselect_added_edge_in_scan.patch"
command = "make deselect-bench"
says = "edges in scan mode"

[[fault]]
name = "memory_clock_enable_stuck_off"
build = "make deselect-rtl && patch -s -d build/deselect -p1 < tests/faults/deselect_enable_stuck_off.patch"
command = "make deselect-bench"
says = "clk0 gave 0 edges, expected 1 (access)"

[[fault]]
name = "memory_clock_enable_late"
build = "make deselect-rtl && patch -s -d build/deselect -p1 < tests/faults/deselect_enable_late.patch"
command = "make deselect-bench"
says = "clk0 gave 1 edges, expected 0 (none)"

[[fault]]
name = "memory_clock_open_in_scan"
build = "make deselect-rtl && patch -s -d build/deselect -p1 < tests/faults/deselect_scan_open.patch"
command = "make deselect-bench"
says = "edges in scan mode"
