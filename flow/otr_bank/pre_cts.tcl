# CLOCK WIRES
# The tree is routed on M4 to M6, whose resistance is about 19 ohm/mm against
# the platform's estimate of 51, so the builder sizes it from M5's values.
set_wire_rc -clock -layer M5

# REGISTER FILE CLOCK PINS
# The tree builder would give the register files a tree of their own, clocked
# well before the flops. Their clock pins leave the clock net here and are hung
# on the register tree after it is built (post_cts.tcl).
set ::bank_macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pre_cts.tcl: [$inst getName]/$pin is not connected"
    }
    lappend ::bank_macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Register file clock pins taken off the clock net: [llength $::bank_macro_clock_pins]"
