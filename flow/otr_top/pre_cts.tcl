# CLOCK WIRES
# Clock nets route on M4 to M6 in the spine and the strips. Their resistance per length is close to M5's (about
# 19 ohm/mm) against the platform's estimate of 51, so the builder sizes the tree from M5's values.
set_wire_rc -clock -layer M5

# QUOTA TABLE CLOCK PINS
# The tree builder puts register files on the tree of the hardened banks, which is balanced to the banks'
# insertion delay and so arrives about 140 ps before the registers. The quota table's clock pins leave the clock
# net here and are hung on the register tree after it is built (post_cts.tcl).
set ::otr_macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "pre_cts.tcl: [$inst getName]/$pin is not connected"
        }
        lappend ::otr_macro_clock_pins [list [$inst getName] $pin]
        $iterm disconnect
    }
}
if {![llength $::otr_macro_clock_pins]} {
    error "pre_cts.tcl: no register file clock pin found"
}
puts "otr_top: register file clock pins taken off the clock net: [llength $::otr_macro_clock_pins]"

# CLOCK SCHEDULE
# Input port registers capture data that may change at the mean clock arrival, and the timer takes that launch
# early and the capture late, with no common clock path to give back. The registers behind the data inputs, whose
# every register lies within two logic cells of the port, are built earlier than the rest of the tree by the
# target below, in ps at SS. The CPU bus's first stages stand in the strips, the tree's farthest sinks, so a lead
# there delays the whole tree: they get just enough to come before the mean at FF. Valid and ready inputs, whose
# logic runs deeper, keep the common target and their port buffers, since a delay cell would cost their long
# paths setup.
source [file join [file dirname [info script]] port_registers.tcl]
set otr_schedule {
    s_axi_*    -20 HB4xp67_ASAP7_75t_R
    m_axi_*    -20 HB4xp67_ASAP7_75t_R
    cpu_sb_in* -10 HB4xp67_ASAP7_75t_R
    cpu_nb_in* -10 HB4xp67_ASAP7_75t_R
}
set block [ord::get_db_block]
set otr_data_inputs {}
foreach {pattern target delay_master} $otr_schedule {
    set registers {}
    set ports {}
    foreach net [otr_port_nets $block INPUT $pattern] {
        set shallow [lsort [otr_input_registers_of_net $net 2]]
        if {![llength $shallow] || $shallow ne [lsort [otr_input_registers_of_net $net -1]]} {
            continue
        }
        lappend ports $net
        foreach name $shallow {
            dict set registers $name 1
        }
    }
    if {![dict size $registers]} {
        error "pre_cts.tcl: no data input register behind $pattern"
    }
    set pins [lmap name [dict keys $registers] {get_pins "$name/[otr_clock_pin [$block findInst $name]]"}]
    set_clock_latency $target $pins
    dict set otr_data_inputs $pattern $ports
    puts "otr_top: [llength $pins] registers behind [llength $ports] data inputs $pattern scheduled at $target ps"
}

# INPUT PORT BUFFERS
# Early launch against late capture is about a tenth of the tree's latency, some 24 ps at FF, on top of the hold
# time and the uncertainty. The port buffers of the data inputs are HB4 delay cells, which cover most of that in
# the cell that each port has anyway, so that hold repair has little left to do at the ports.
foreach {pattern target delay_master} $otr_schedule {
    foreach net [dict get $otr_data_inputs $pattern] {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            error "pre_cts.tcl: the input [[lindex [$net getBTerms] 0] getName] has no single port buffer"
        }
        replace_cell [[lindex $loads 0] getName] $delay_master
    }
    puts "otr_top: [llength [dict get $otr_data_inputs $pattern]] port buffers behind $pattern made $delay_master"
}
