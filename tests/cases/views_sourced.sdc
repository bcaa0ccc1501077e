source constraints/kgeo_common.tcl
set_input_delay 1.0 -clock [get_clocks {clk_core}] -reference_pin [get_pins {u_event_buffer/clk}] [get_ports {ev_valid}]
