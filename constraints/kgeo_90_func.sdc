# kgeo functional mode, 90 MHz grade

# Core clock, 90 MHz
create_clock -name clk_core -period 11.111 [get_ports clk_core]
set_clock_uncertainty -setup 0.334 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register port clock, 25 MHz
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_mode is 0 in functional operation. It only bypasses the reset
# synchronizers for the tester.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is 0 in functional operation. The layout leaves it free
# (scan_en_free = 1) so that the shift paths between scan flops get hold
# repair at the functional clocks.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] kgeo_90_common.tcl]

# Port budgets are counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set register_arrival [at_mean_arrival clk_reg]

# Event link
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core_arrival -max 5.0 $event_inputs
set_input_delay {*}$core_arrival -min 0.0 $event_inputs
set_output_delay {*}$core_arrival -max 5.0 [get_ports ev_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports ev_ready]

# Attitude link
set attitude_inputs [get_ports {att_valid att_last att_data[*]}]
set_input_delay {*}$core_arrival -max 6.5 $attitude_inputs
set_input_delay {*}$core_arrival -min 0.0 $attitude_inputs
set_output_delay {*}$core_arrival -max 6.5 [get_ports att_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports att_ready]

# Result link
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_arrival -max 6.0 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 6.0 $result_outputs
set_output_delay {*}$core_arrival -min 0.0 $result_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_arrival -max 18.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 18.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs

# Scan pins, at least 40% of their clock's period: the 5.0 ns of the
# 80 MHz design are 45% of 11.111 ns and stay.
# Chain 0 is the clk_reg chain. The enables reach both domains.
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max 5.0 $scan_core_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_core_inputs
set_output_delay {*}$core_arrival -max 5.0 $scan_core_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_core_outputs
set_input_delay {*}$register_arrival -max 16.0 [get_ports {scan_in[0]}]
set_input_delay {*}$register_arrival -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_arrival -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}$register_arrival -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_arrival -max 5.0 $scan_controls
set_input_delay {*}$core_arrival -min 0.0 $scan_controls
set_input_delay {*}$register_arrival -max 16.0 -add_delay $scan_controls
set_input_delay {*}$register_arrival -min 0.0 -add_delay $scan_controls
