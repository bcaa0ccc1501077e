# Global placement, scan stitching, repair and detailed placement

set stage place
set input_db $::env(RESULTS_DIR)/3_pdn.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

# Global placement
# The plan holds every region at 65% density or less.
global_placement -timing_driven -density 0.60

source [file join [file dirname [info script]] scan_stitch.tcl]

# The partial blockages over the outer bands and the channels steer global
# placement only. The legalizer would take them for hard ones over the taps,
# so they go here.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Port buffers
# An input whose only load is a buffer from synthesis gets no port buffer,
# and setup repair may then take that buffer out, as it did on rst_core_n.
# Such buffers are removed first, so that every input gets its own.
set input_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
            lappend input_buffers [$inst getName]
        }
    }
}
if {[llength $input_buffers] > 0} {
    remove_buffers {*}$input_buffers
}
estimate_parasitics -placement
buffer_ports

# Repair
# Slew, load and fanout, which also puts scan_en on a buffer tree.
repair_design

# Implant spacing
# The tie cell keeps a site free on each side and and2_0 one on its west,
# where their implant cuts come within 0.27 um of some neighbours' (npc.2).
# Every stage that legalizes sets this again.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Setup repair in the functional mode
# With its tree built, scan_en is held at 0 as in operation. Left free, its
# budget from clk_reg reads as a crossing into every core flop.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup

# Detailed placement
detailed_placement
check_placement -verbose -report_file_name $reports_dir/check_placement.rpt
global_connect
check_supply_pins $block

# Constraint coverage
# Every endpoint must be timed: an unconstrained one fails the stage.
estimate_parasitics -placement
tee -quiet -file $reports_dir/check_setup.rpt \
    {check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
set check_file [open $reports_dir/check_setup.rpt]
set check_text [string trim [read $check_file]]
close $check_file
if {$check_text ne ""} {
    puts $check_text
    error "constraints leave endpoints untimed, see $reports_dir/check_setup.rpt"
}

write_db $results_dir/4_place.odb
write_def $results_dir/kgeo_placed.def
write_verilog $results_dir/kgeo_placed.v
