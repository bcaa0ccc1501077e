# One mode's constraints on the routed layout, written out as a standalone SDC

set work_dir $::env(WORK_DIR)
file mkdir $work_dir
read_db $::env(INPUT_DB)

# Corners
# All three are loaded, so that each port budget counts from a register near
# the mean clock arrival at every corner.
set memory_libs $::env(MEMORY_LIBS)
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
}
foreach library $memory_libs {
    read_liberty $library
}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    define_scene $corner -liberty [list $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib {*}$memory_libs]
}
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    read_spef -corner $corner $::env(SPEF_DIR)/kgeo_$corner.spef
}

# Constraints
# The clocks are propagated and the port budgets follow the tree, with
# scan_en held at 0 as in operation. Reading back a written SDC must give
# no message at all.
set ::clock_tree_built 1
set ::scan_en_free 0
set sdc_file $::env(SDC_FILE)
set log [file join $work_dir [file rootname [file tail $::env(SLACK_FILE)]].log]
tee -quiet -file $log [list read_sdc $sdc_file]
set log_file [open $log]
set messages [read $log_file]
close $log_file
if {[info exists ::env(READ_BACK)]} {
    set pattern {^.*(WARNING|ERROR|not found|does nothing|matches nothing).*$}
} else {
    set pattern {^.*(ERROR|not found|does nothing|matches nothing).*$}
}
set faults [regexp -all -inline -line $pattern $messages]
if {[llength $faults] > 0} {
    puts [join $faults "\n"]
    error "reading $sdc_file gave [llength $faults] messages, see $log"
}

# Worst slacks
# By corner and path group, for paths from the inputs, to the outputs and in
# all. The standalone SDC must give the same figures as the committed one.
set slacks [open $::env(SLACK_FILE) w]
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    foreach {name selection} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]] all {}] {
        foreach side {max min} {
            set text ""
            tee -quiet -variable text [list report_checks {*}$selection -path_delay $side \
                -scenes $corner -format slack_only -digits 5]
            foreach {- group slack} [regexp -all -inline -line {^(\S.*?)\s+(-?\d+\.\d+)$} $text] {
                puts $slacks "$corner.$name.$side.[string map {" " _} $group] $slack"
            }
        }
    }
}
close $slacks

# Standalone SDC
# The driving cells come out with the slow library's name, which a session
# at another corner lacks, so the name is taken off as in the committed SDC.
if {[info exists ::env(SDC_OUT)]} {
    write_sdc -digits 6 $::env(SDC_OUT)
    set sdc [open $::env(SDC_OUT)]
    set text [read $sdc]
    close $sdc
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set sdc [open $::env(SDC_OUT) w]
    puts -nonewline $sdc $text
    close $sdc
}
