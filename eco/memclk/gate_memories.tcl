# Memory clock gates of release 1.1, for a netlist or a routed database
# Each memory's clk0 gets a clock gate opened by ~csb0 & ~scan_mode, its
# test input tied low. Where a clock buffer drives the memory alone, the
# gate takes its place and its input net, so that the memory's clock keeps
# about the arrival that the tree gave it. The procedure returns the names
# of the new cells and of the removed buffers.

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc add_memory_clock_gates {block gate_master} {
    set db [ord::get_db]
    set gate_cell [$db findMaster $gate_master]
    set enable_cell [$db findMaster sky130_fd_sc_hd__nor2_1]
    set tie_cell [$db findMaster sky130_fd_sc_hd__conb_1]
    foreach master [list $gate_cell $enable_cell $tie_cell] {
        if {$master eq "NULL"} {
            error "a cell of the memory clock gates is missing from the library"
        }
    }

    # scan_mode as it reaches the core reset bypass
    set scan_mode [[[$block findInst u_reset_core.u_bypass] findITerm S] getNet]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set added {}
    set removed {}
    foreach macro $macros {
        set wrapper [regsub {\.u_macro$} [$macro getName] {}]
        set clock_pin [$macro findITerm clk0]
        set clock_net [$clock_pin getNet]
        set select_net [[$macro findITerm csb0] getNet]
        set placed [expr {[$macro getPlacementStatus] ne "NONE" && [$macro getPlacementStatus] ne "UNPLACED"}]

        # Leaf buffer of the memory alone
        set source $clock_net
        set buffer [driver_of $clock_net]
        set location ""
        if {$buffer ne "NULL" && [llength [$clock_net getITerms]] == 2
                && [string match sky130_fd_sc_hd__clkbuf_* [[$buffer getMaster] getName]]} {
            set source [[$buffer findITerm A] getNet]
            set location [$buffer getLocation]
            lappend removed [$buffer getName]
            odb::dbInst_destroy $buffer
            $clock_pin disconnect
            odb::dbNet_destroy $clock_net
        } else {
            $clock_pin disconnect
        }
        if {$placed && $location eq ""} {
            set box [$clock_pin getBBox]
            set location [list [$box xMin] [$box yMin]]
        }

        # Gate, enable and tie
        set gated_net [odb::dbNet_create $block $wrapper.macro_clk]
        $gated_net setSigType CLOCK
        set enable_net [odb::dbNet_create $block $wrapper.macro_clock_enable]
        set test_net [odb::dbNet_create $block $wrapper.macro_clock_test]

        set gate [odb::dbInst_create $block $gate_cell $wrapper.u_macro_clock_gate.u_cell]
        [$gate findITerm CLK] connect $source
        [$gate findITerm GATE] connect $enable_net
        [$gate findITerm SCE] connect $test_net
        [$gate findITerm GCLK] connect $gated_net
        $clock_pin connect $gated_net

        set enable [odb::dbInst_create $block $enable_cell $wrapper.macro_clock_enable_nor]
        [$enable findITerm A] connect $select_net
        [$enable findITerm B] connect $scan_mode
        [$enable findITerm Y] connect $enable_net

        set tie [odb::dbInst_create $block $tie_cell $wrapper.macro_clock_test_tie]
        [$tie findITerm LO] connect $test_net

        foreach inst [list $gate $enable $tie] {
            if {$placed} {
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
            }
            lappend added [$inst getName]
        }
    }
    if {[llength $added] != 24} {
        error "expected eight memories, gated [expr {[llength $added] / 3}]"
    }
    return [list $added $removed]
}
