# Release 1.3: antennas, extraction, timing and the electrical report of the
# spliced layout

set stage metal_finish
set input_db $::env(ECO_RESULTS_DIR)/final.odb
source [file join [file dirname [info script]] .. setup.tcl]

# Antennas
# Every net is checked on the whole layout, and any violation stops the
# stage, since no diode may be added.
set antennas [check_antennas -report_file $reports_dir/antenna_final.rpt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
    error "$antennas antenna violations, see $reports_dir/antenna_final.rpt"
}

# Views
write_verilog $results_dir/final.v
extract_corners $results_dir/kgeo

# Reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
report_stage final
report_checks -path_delay max -scene slow -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $reports_dir/final_setup_endpoints.rpt
