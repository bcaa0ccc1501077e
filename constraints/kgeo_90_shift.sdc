# kgeo scan shift mode of the 90 MHz grade, both clocks at 20 MHz from the tester

# Clocks
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds both at 1: every scan flop takes its chain input, every clock
# gate is open and the internal resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Resets
# The tester holds both resets released while it shifts, because an asserted
# reset would clear the chains. Scan mode's reset bypass would otherwise open
# pin-to-ready paths that no shift cycle uses.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

source [file join [file dirname [info script]] kgeo_90_common.tcl]

# Port budgets, 40% of the period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set register_arrival [at_mean_arrival clk_reg]

# Links and chains 1 to 7 on clk_core
set core_inputs [get_ports {ev_valid ev_data[*] att_valid att_last att_data[*] res_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {ev_ready att_ready res_valid res_data[*] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 20.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set_output_delay {*}$core_arrival -max 20.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Register port and chain 0 on clk_reg
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[0]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay {*}$register_arrival -max 20.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 20.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# Test controls, which reach both domains
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max 20.0 $scan_controls
set_input_delay {*}$core_arrival -min 0.0 $scan_controls
set_input_delay {*}$register_arrival -max 20.0 -add_delay $scan_controls
set_input_delay {*}$register_arrival -min 0.0 -add_delay $scan_controls
