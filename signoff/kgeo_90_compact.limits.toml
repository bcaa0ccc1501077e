# Kosciusko-GEO event geolocation block, 90 MHz grade in the released outline, sky130hd (updated kit)
kind = "block"
kit = "sky130hd"

# planned size is about 39,000 cells; this is the ceiling
cells = 78000

# setup at the slow corner, hold there and at the fast one
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# each SRAM is taken as 6 mW in the drop analysis
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 6.0 }

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# crossings and asynchronous inputs within one core period
[timing]
max_delay_ns = 11.111

# core clock, 90 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

# register port clock, 25 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# scan shift, 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# event link
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# attitude link
[[timing.port]]
name = "att_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# result link
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# register port, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# scan pins in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# throughput, 4.5 M events/s at 90 MHz
[[goal]]
figure = "bench_cycles_per_event"
max = 20.0

# event in to result out, no back-pressure
[[goal]]
figure = "bench_latency_cycles"
max = 110

# the released outline, fixed at the 80 MHz design's RTL freeze: 45%
# utilization in a 2:1 core, die 2,495.04 x 1,259.36 um
[[goal]]
figure = "die_width_um"
min = 2495.035
max = 2495.045

[[goal]]
figure = "die_height_um"
min = 1259.355
max = 1259.365

[[goal]]
figure = "die_area_um2"
max = 3142200
