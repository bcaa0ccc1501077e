# Withdrawn cells swapped on the frozen routed database, then legalized and routed

set stage swap
set input_db $::env(FROZEN_DB)
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]

# Places in the frozen layout, against which the finish stage lists the
# changed cells that moved
set file [open $results_dir/frozen_places.txt w]
foreach inst [$block getInsts] {
    puts $file "[$inst getName] [$inst getLocation] [$inst getOrient]"
}
close $file

# Replacements
# A cell is split where the inputs that go behind the new gate had at least
# 0.8 ns of setup slack at ss on the frozen layout with the updated
# extraction. The gate and the inverted input of the smaller cell add up to
# 0.5 ns, and the layout's timing reads about 0.3 ns below sign-off's.
source [file join [file dirname [info script]] replace_withdrawn.tcl]
set split_slack 0.8
set sides {
    a22oi   {A {A1 A2} B {B1 B2}}
    o22ai   {A {A1 A2} B {B1 B2}}
    a221oi  {A {A1 A2 C1} B {B1 B2 C1}}
    o221ai  {A {A1 A2 C1} B {B1 B2 C1}}
    a2bb2oi {A {A1_N A2_N}}
    o2bb2ai {A {A1_N A2_N}}
}
set split [dict create]
foreach line [split [read_list $::env(INPUT_SLACK)] "\n"] {
    if {$line eq ""} {
        continue
    }
    set name [lindex $line 0]
    set slacks [lrange $line 1 end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "input slack names $name, which the frozen layout does not hold"
    }
    regexp {^sky130_fd_sc_hd__(\w+)_1$} [[$inst getMaster] getName] -> function
    set best_side ""
    set best_slack -1e3
    dict for {side pins} [dict get $sides $function] {
        set slack [tcl::mathfunc::min {*}[lmap pin $pins {dict get $slacks $pin}]]
        if {$slack > $best_slack} {
            set best_side $side
            set best_slack $slack
        }
    }
    if {$best_slack >= $split_slack} {
        dict set split $name $best_side
    }
}
lassign [replace_withdrawn [read_list $eco_kit/withdrawn.txt] $split] changed removed counts
puts "cells split for area: [dict size $split]"
global_connect

set log [open $reports_dir/swap_counts.txt w]
dict for {master count} $counts {
    puts $log "$master $count"
}
puts $log "split [dict size $split]"
puts $log "changed [dict size $changed]"
puts $log "removed [llength $removed]"
close $log
puts [read [open $reports_dir/swap_counts.txt]]

# Legalization and routing of the changed cells
# Fill cells come out first to open the rows, and go back in the finish
# stage. The nets on every changed cell are routed again.
remove_fillers
global_route -start_incremental
legalize_changed $changed
set unrouted [unroute_nets_of $changed]
puts "nets routed again: $unrouted"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_swap.rpt
write_db $results_dir/eco_1_swap_placed.odb
detailed_route -output_drc $reports_dir/swap_drc.rpt -droute_end_iter 64 -verbose 1

# Changed cells, for the frozen-database comparison
set file [open $results_dir/swap_changed.txt w]
puts $file [join [dict keys $changed] "\n"]
close $file
set file [open $results_dir/swap_removed.txt w]
puts $file [join $removed "\n"]
close $file

write_db $results_dir/eco_1_swap.odb
set summary [open $reports_dir/swap_route_summary.txt w]
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "nets_routed_again $unrouted"
close $summary

# Timing on the updated rules
extract_corners $results_dir/eco_1_swap
report_stage swap
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/swap_electrical.rpt
