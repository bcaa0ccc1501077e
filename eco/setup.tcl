# Updated kit, frozen constraints, read at the start of every ECO stage

set eco_kit $::env(ECO_KIT_DIR)
set results_dir $::env(ECO_RESULTS_DIR)
set reports_dir $::env(ECO_REPORTS_DIR)
file mkdir $results_dir $reports_dir
set_thread_count $::env(FLOW_THREADS)
read_db $input_db
set block [ord::get_db_block]

# Corners
# The cells take the updated Liberty, which no longer has the withdrawn
# cells. The memories keep the frozen flow's run-time copies of their typical
# views, since the kit update leaves them alone.
set memory_libs [glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib]
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    read_liberty $eco_kit/lib/sky130_fd_sc_hd__$corner.lib
}
foreach lib $memory_libs {
    read_liberty $lib
}
define_scene slow -liberty [list $eco_kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$memory_libs]
define_scene typical -liberty [list $eco_kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$memory_libs]
define_scene fast -liberty [list $eco_kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$memory_libs]

# Constraints
# The layout leaves scan_en free unless a stage says otherwise, as the frozen
# flow does, so that repair sees the shift paths.
set ::clock_tree_built 1
if {![info exists ::scan_en_free]} {
    set ::scan_en_free 1
}
proc read_constraints {log} {
    tee -quiet -file $log [list read_sdc $::env(SDC_FILE)]
    set file [open $log]
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} [read $file]]
    close $file
    if {[llength $unmatched] > 0} {
        puts [join $unmatched "\n"]
        error "SDC names objects that do not exist, see $log"
    }
}
read_constraints $reports_dir/sdc_read_$stage.log

# Wire estimates and cells kept out of use
# The drive-0 variants of the withdrawn cells stay in the kit, but each is
# weaker than the cell it would replace.
source $eco_kit/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set file [open $eco_kit/dont_use.txt]
lappend dont_use {*}[read $file]
close $file
set_dont_use $dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

proc read_list {path} {
    set file [open $path]
    set names [read $file]
    close $file
    return $names
}

source [file join [file dirname [info script]] summary.tcl]

# Extraction with the updated rules, each corner at its own extreme
proc extract_corners {prefix} {
    foreach {scene rc} {slow max typical nom fast min} {
        extract_parasitics -ext_model_file $::eco_kit/rcx/rules.openrcx.sky130A.$rc.calibre
        write_spef ${prefix}_$scene.spef
    }
    foreach scene {slow typical fast} {
        read_spef -corner $scene ${prefix}_$scene.spef
    }
}

# Legalization of the changed cells alone
# Every other cell is locked while the detailed placer runs, and placed
# again afterwards, so that only new and changed cells move.
proc legalize_changed {changed} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net on a changed cell are taken off, so that the
# incremental global route and the detailed router route them again.
proc unroute_nets_of {changed} {
    set nets {}
    dict for {name unused} $changed {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

# Repair round on extracted wires
# Margins as in the frozen finish stage: 10% of slew, 100 ps of setup and
# 50 ps of hold, for the nets that are routed again. scan_en is free during
# the slew repair because sign-off holds its buffer tree to the limit too.
# Every cell that the repair adds, resizes or moves is legalized and its nets
# are routed again. The procedure returns those cells and the count of nets.
proc repair_round {label} {
    set before [dict create]
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }

    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 0.1
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 0.05

    set changed [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            dict set changed $name 1
        }
    }
    puts "cells added, resized or moved: [dict size $changed]"
    legalize_changed $changed
    set unrouted [unroute_nets_of $changed]
    global_route -end_incremental -congestion_report_file $::reports_dir/congestion_$label.rpt
    detailed_route -output_drc $::reports_dir/${label}_drc.rpt -droute_end_iter 64 -verbose 1
    return [list $changed $unrouted]
}

# Timing of a stage in the functional mode, as in operation
proc report_stage {label} {
    set ::scan_en_free 0
    read_constraints $::reports_dir/sdc_read_${label}_final.log
    write_summary $::reports_dir/${label}_summary.txt
    report_checks -path_delay max -scene slow -group_path_count 20 -fields {slew cap fanout} -digits 3 \
        > $::reports_dir/${label}_setup_paths.rpt
    report_checks -path_delay min -scene fast -group_path_count 20 -digits 3 > $::reports_dir/${label}_hold_paths.rpt
}
