# Power grid: met1 rails, met4 and met5 straps, memories joined on met5

set stage pdn
set input_db $::env(RESULTS_DIR)/2_scan.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps are the block's supply pins and are fed at their west and
# east ends, so they run out to the die edge. Their width over pitch sets the
# drop along the core; the met4 pitch keeps both nets in every channel.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Memories
# Their rings come up as vccd1 and vssd1 on met4 at the west and east edges,
# and the met5 straps crossing them take them on.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo 2 -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# Supply checks
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports_dir/power_grid_$net.rpt
}
check_supply_pins $block

write_db $results_dir/3_pdn.odb
