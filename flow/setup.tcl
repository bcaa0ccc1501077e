# Kit, design and constraints, read at the start of every stage

set platform_dir $::env(PLATFORM_DIR)
set kit_dir $::env(KIT_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(FLOW_THREADS)

set sram_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
}

# Design
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    foreach master $sram_masters {
        read_lef $kit_dir/$master.lef
    }
}

# Slow corner
# The memories have a typical view only. Its run-time copy drops the 0.04 ns
# slew limit of their address and mask pins, which the SDC replaces.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
    read_liberty $kit_dir/${master}_TT_1p8V_25C.lib
}

if {![info exists input_db]} {
    read_verilog $::env(NETLIST)
    link_design kgeo
}

# Test mode
# The layout leaves scan_en free in the functional SDC, so that repair sees
# the shift paths. The reports time the functional mode alone.
if {![info exists ::scan_en_free]} {
    set ::scan_en_free 1
}

# Constraints
# A constraint that names nothing is an error here, not a warning, so that a
# renamed port or register cannot silently drop a budget.
set sdc_log $reports_dir/sdc_read_$stage.log
tee -quiet -file $sdc_log [list read_sdc $::env(SDC_FILE)]
set sdc_file [open $sdc_log]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|matches nothing).*$} [read $sdc_file]]
close $sdc_file
if {[llength $unmatched] > 0} {
    puts [join $unmatched "\n"]
    error "SDC names objects that do not exist, see $sdc_log"
}

source $platform_dir/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

proc check_supply_pins {block} {
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open_pins] > 0} {
        puts "unconnected supply pins: [lrange $open_pins 0 9]"
        error "[llength $open_pins] supply pins are unconnected"
    }
}
