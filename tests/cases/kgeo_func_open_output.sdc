# Functional constraints with the output budget of res_valid taken away
source [file join [file dirname [info script]] ../../constraints/kgeo_func.sdc]

unset_output_delay -clock clk_core [get_ports res_valid]
