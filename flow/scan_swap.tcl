# Every flop becomes its scan twin, with its test enable on scan_en

set stage scan_swap
set input_db $::env(RESULTS_DIR)/1_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Swap
# The clock gates already carry a test enable, and the SCD pins stay open
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "$name has no scan twin"
    }

    # The twin has two more pins, so the flop is made anew under its own name.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops swapped: $swapped"

report_design_area
write_db $results_dir/2_scan.odb
