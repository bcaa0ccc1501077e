# reg_ack clear of releases 1.4 and 2.2, for a netlist or a routed database
# A reset synchronizer of rst_reg_n alone on clk_reg, u_reset_reg, takes
# over reg_ack's asynchronous clear: two flops cleared by the pin (after its
# input buffer where the layout has one) and the scan bypass multiplexer. The
# flops take the clock of reg_ack and the constant of the handshake
# synchronizer's first stage, and the multiplexer its scan_mode net. The
# handshake synchronizer's asynchronous output and any buffers behind it then
# drive nothing and are removed. The procedure returns the added cells, the
# removed cells, the register, the new flops and the nets whose pins changed.

proc regack_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc regack_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc regack_find {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one cell named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc regack_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc add_regack_clear {block flop_master} {
    set register [regack_find $block {u_register_port.reg_ack$*}]
    set old_reset [regack_pin_net $register RESET_B]
    set clock_net [regack_pin_net $register CLK]
    set bypass [$block findInst u_reset_handshake_reg.u_bypass]
    if {$bypass eq "NULL"} {
        error "u_reset_handshake_reg.u_bypass not found"
    }
    set scan_mode_net [regack_pin_net $bypass S]
    set handshake_first [$block findInst {u_reset_handshake_reg.stage\[0\]$_DFF_PN0_}]
    if {$handshake_first eq "NULL"} {
        error "u_reset_handshake_reg's first stage not found"
    }
    set one_net [regack_pin_net $handshake_first D]

    # rst_reg_n as the block sees it
    # A pin with one buffer as its only load is taken after the buffer.
    set reset_net [[$block findBTerm rst_reg_n] getNet]
    set loads [regack_loads $reset_net]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$buffer getMaster] getName]]} {
            set reset_net [regack_pin_net $buffer X]
        }
    }

    # Synchronizer
    set db [ord::get_db]
    set flop [$db findMaster $flop_master]
    set mux [$db findMaster sky130_fd_sc_hd__mux2_1]
    set first [odb::dbInst_create $block $flop {u_reset_reg.stage\[0\]$_DFF_PN0_}]
    set second [odb::dbInst_create $block $flop {u_reset_reg.stage\[1\]$_DFF_PN0_}]
    set select [odb::dbInst_create $block $mux u_reset_reg.u_bypass]
    set first_net [odb::dbNet_create $block {u_reset_reg.stage\[0\]}]
    set second_net [odb::dbNet_create $block {u_reset_reg.stage\[1\]}]
    set clear_net [odb::dbNet_create $block reg_rst_n]
    foreach {inst pin net} [list \
        $first CLK $clock_net $first D $one_net $first RESET_B $reset_net $first Q $first_net \
        $second CLK $clock_net $second D $first_net $second RESET_B $reset_net $second Q $second_net \
        $select A0 $second_net $select A1 $reset_net $select S $scan_mode_net $select X $clear_net] {
        [$inst findITerm $pin] connect $net
    }
    [$register findITerm RESET_B] disconnect
    [$register findITerm RESET_B] connect $clear_net

    # Cells left without loads
    # Only the old bypass multiplexer and buffers or inverters are taken
    # away, walking back from the old clear net while a net has no load left.
    set removed {}
    set changed_nets [list $clock_net $one_net $reset_net $scan_mode_net $first_net $second_net $clear_net]
    set pending [list $old_reset]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[llength [regack_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
            lappend changed_nets $net
            continue
        }
        set driver [regack_driver $net]
        if {$driver eq "NULL"} {
            error "[$net getName] has neither load nor driver"
        }
        set master [[$driver getMaster] getName]
        set name [$driver getName]
        if {$name ne "u_reset_handshake_reg.u_bypass"
            && ![regexp {__(buf|clkbuf|inv|clkinv|dlygate[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} $master]} {
            error "[$net getName] is left without loads, but its driver $name ($master) is not a buffer"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        lappend removed $name
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend pending {*}$inputs
    }
    if {[lsearch -exact $removed u_reset_handshake_reg.u_bypass] < 0} {
        error "the old clear net of reg_ack does not end at u_reset_handshake_reg.u_bypass"
    }

    set names {}
    foreach net $changed_nets {
        dict set names [$net getName] 1
    }
    set added [list [$first getName] [$second getName] [$select getName]]
    return [list $added $removed $register [list $first $second] [dict keys $names]]
}

# Scan
# The two flops go into the clk_reg chain just ahead of reg_ack, so neither
# ends the chain, and take reg_ack's scan enable. The chains are as the
# flow's chain report gives them, and the procedure returns them changed
# with the nets whose pins changed.
proc stitch_regack_flops {block register flops chains} {
    set result {}
    set nets {}
    set done 0
    foreach chain $chains {
        lassign $chain number clock length members
        set index [lsearch -exact $members [$register getName]]
        if {$index < 0} {
            lappend result $chain
            continue
        }
        if {$clock ne "clk_reg" || $index == 0} {
            error "[$register getName] is not inside a clk_reg chain"
        }
        set link [regack_pin_net $register SCD]
        set enable [regack_pin_net $register SCE]
        lassign $flops first second
        [$register findITerm SCD] disconnect
        [$first findITerm SCD] connect $link
        [$first findITerm SCE] connect $enable
        [$second findITerm SCD] connect [regack_pin_net $first Q]
        [$second findITerm SCE] connect $enable
        [$register findITerm SCD] connect [regack_pin_net $second Q]
        set members [linsert $members $index [$first getName] [$second getName]]
        lappend result [list $number $clock [expr {$length + 2}] $members]
        lappend nets [$link getName] [$enable getName]
        incr done
    }
    if {$done != 1} {
        error "[$register getName] is in $done chains"
    }
    return [list $result $nets]
}
