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
