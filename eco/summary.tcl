# Worst slacks of every scene, shared by the ECO stages and the assessment

proc write_summary {file} {
    set summary [open $file w]
    foreach scene [sta::scenes] {
        set name [$scene name]
        puts $summary [format "setup_wns_%s_ns %.3f" $name [expr {[sta::worst_slack_scene $scene max] * 1e9}]]
        puts $summary [format "setup_tns_%s_ns %.3f" $name [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
        puts $summary [format "hold_wns_%s_ns %.3f" $name [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    }
    close $summary
    puts [read [open $file]]
}
