# reg_ack clear of releases 1.4 and 2.2, for a netlist or a routed database
# The reg_ack register takes its asynchronous clear from rst_reg_n, after the
# pin's input buffer where the layout has one. The handshake synchronizer's
# asynchronous output and any buffers behind it then drive nothing and are
# removed. The procedure returns the removed cells, the register and the nets
# whose pins changed.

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

proc add_regack_clear {block} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match {u_register_port.reg_ack$*} [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 1} {
        error "expected one reg_ack register, found [llength $registers]"
    }
    set register [lindex $registers 0]
    set reset_pin [$register findITerm RESET_B]
    if {$reset_pin eq "NULL"} {
        error "[$register getName] has no RESET_B pin"
    }
    set old_reset [$reset_pin getNet]

    # rst_reg_n as the block sees it
    # A pin with one buffer as its only load is taken after the buffer.
    set reset_net [[$block findBTerm rst_reg_n] getNet]
    set loads [regack_loads $reset_net]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    set reset_net [$iterm getNet]
                }
            }
        }
    }

    # Clear from rst_reg_n
    $reset_pin disconnect
    $reset_pin connect $reset_net

    # Cells left without loads
    # Only the bypass multiplexer and buffers or inverters are taken away,
    # walking back from the old clear net while a net has no load left.
    set removed {}
    set changed_nets [list $reset_net]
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
    return [list $removed $register [dict keys $names]]
}
