# PORT REGISTERS
# Registers that a port reaches through logic alone: those that capture an input, or launch what an output
# carries. Banks, register files and clock gates end a search without counting. Buffers and inverters are free;
# max_logic bounds the other cells that a path may cross, and -1 leaves it unbounded.

proc otr_is_register {master} {
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc otr_clock_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return [$mterm getName]
        }
    }
    error "port_registers.tcl: [$inst getName] has no clock pin"
}

proc otr_is_free_cell {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc otr_port_nets {block direction pattern} {
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne $direction || ![string match $pattern [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Registers behind input ports that match pattern
proc otr_input_registers {block pattern max_logic} {
    set found {}
    foreach net [otr_port_nets $block INPUT $pattern] {
        foreach name [otr_input_registers_of_net $net $max_logic] {
            dict set found $name 1
        }
    }
    return [dict keys $found]
}

# Registers behind one input net
proc otr_input_registers_of_net {start max_logic} {
    set found {}
    set seen {}
    set pending [list [list $start 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        set key [$net getId]
        if {[dict exists $seen $key] && [dict get $seen $key] <= $depth} {
            continue
        }
        dict set seen $key $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[otr_is_register $master]} {
                if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            set next $depth
            if {![otr_is_free_cell $master]} {
                incr next
            }
            if {$max_logic >= 0 && $next > $max_logic} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
        }
    }
    return [dict keys $found]
}

# Registers in front of output ports that match pattern
proc otr_output_registers {block pattern max_logic} {
    set found {}
    set seen {}
    set pending {}
    foreach net [otr_port_nets $block OUTPUT $pattern] {
        lappend pending [list $net 0]
    }
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        set key [$net getId]
        if {[dict exists $seen $key] && [dict get $seen $key] <= $depth} {
            continue
        }
        dict set seen $key $depth
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[otr_is_register $master]} {
                dict set found [$inst getName] 1
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            set next $depth
            if {![otr_is_free_cell $master]} {
                incr next
            }
            if {$max_logic >= 0 && $next > $max_logic} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend pending [list [$input getNet] $next]
                }
            }
        }
    }
    return [dict keys $found]
}

# Clock port that a clock net comes from, through buffers, inverters and clock gates; empty if none
proc otr_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set name [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            set input [$driver findITerm A]
        } elseif {[string match ICG* $name]} {
            set input [$driver findITerm CLK]
        } else {
            return ""
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set next [$input getNet]
        set net $next
    }
    return ""
}
