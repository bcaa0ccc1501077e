# Trial of the metal-only ECO: the two clk_reg nets routed again with the rule
#
# Held nets become special nets with their own shapes, so the router cannot
# move them. The trial's DEF carries the routed regular nets, which
# scripts/splice_nets.py puts into the 1.2 DEF.

set reroute {clknet_1_0_0_clk_reg clknet_2_0__f_clk_reg}
read_db $::env(START_DB)
set block [ord::get_db_block]
set_thread_count $::env(FLOW_THREADS)

# Timing view
# Global routing finds the clock nets, and their layers, only with the
# constraints loaded.
read_liberty $::env(ECO_KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(KIT_DIR)/*_TT_1p8V_25C.lib] {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(ECO_KIT_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# Held nets
# Every clock net and every net on a memory pin keeps its wires. Plain
# signal nets stay regular, so the router may move them out of the way.
proc held {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            return 1
        }
    }
    return 0
}

global_route -start_incremental
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    if {[$net getName] in $reroute} {
        odb::dbWire_destroy $wire
        continue
    }
    if {![held $net]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
}
puts "held nets: [llength $held_nets]"

# Routing
# With GUIDES set, the two nets take their guides from the corridor file.
global_route -end_incremental -allow_congestion -guide_file $::env(TRIAL_DIR)/guides.txt
if {$::env(GUIDES) ne ""} {
    exec python3 scripts/corridor_guides.py $::env(TRIAL_DIR)/guides.txt $::env(GUIDES) \
        $::env(TRIAL_DIR)/guides_corridor.txt
    read_guides $::env(TRIAL_DIR)/guides_corridor.txt
}
detailed_route -output_drc $::env(TRIAL_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(TRIAL_ROUTE_ARGS)
puts "router violations: [detailed_route_num_drvs]"
puts "antenna violations: [check_antennas -report_file $::env(TRIAL_DIR)/antenna.rpt]"

# Held nets lose their shapes again, so that the DEF carries the routed nets alone.
foreach net $held_nets {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(TRIAL_DIR)/trial.def
