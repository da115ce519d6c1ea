# The eight register files stand in one row along the north edge, as four pairs
# that face each other across a pin channel. The row sets the core's width, and
# the height follows from the area at the target utilization.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# AREA
# The scan flops replace the plain ones after the floorplan, so their area is
# counted here.
set cell_area 0.0
set macro_area 0.0
set macro_widths {}
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    lappend macro_widths $width
    lappend macro_heights $height
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {!$excluded && [regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master ne "NULL"} {
      set master $scan_master
      set width [expr {double([$master getWidth]) / $dbu}]
    }
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
if {[llength $macro_widths] != 8} {
  error "floorplan.tcl: expected 8 register files, found [llength $macro_widths]"
}

# OUTLINE
# Row pitch 0.27 um and site 0.054 um. From west to east: margin, then per pair
# a mirrored macro, the pin channel and an upright macro, with a gap between the
# backs of neighbouring pairs, and a wider margin at the pin edge. Each macro may
# move east by up to one M5 pitch (48 nm) to keep its pins off the tracks.
set site 0.054
set row 0.27
set track_allowance [expr {[llength $macro_widths] * 0.048}]
set row_width [expr {[tcl::mathop::+ {*}$macro_widths] + [tcl::mathop::+ {*}$::env(BANK_PAIR_CHANNELS)] \
  + 3 * $::env(BANK_PAIR_GAP) + $::env(BANK_WEST_MARGIN) + $::env(BANK_EAST_MARGIN) + $track_allowance}]
set core_width [expr {ceil($row_width / $site - 1e-6) * $site}]

set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set core_height [expr {($cell_area + $macro_area) / ($utilization * $core_width)}]
set least_height [expr {[tcl::mathfunc::max {*}$macro_heights] + 20.0}]
set core_height [expr {max($core_height, $least_height)}]
set core_height [expr {ceil($core_height / $row - 1e-6) * $row}]

set die_margin $::env(BANK_DIE_MARGIN)
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $die_margin $die_margin \
  [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 (with scan flops), macros %.1f um2, core %.2f x %.2f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

