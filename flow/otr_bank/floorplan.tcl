# The register files stand as pairs that face each other across a pin channel:
# the tail and data pairs in a row along the north edge, the tag pair in the
# south-west corner. The core's area follows from the target utilization and its
# shape from the top's outline.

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
# Row pitch 0.27 um and site 0.054 um. The core's shape is the specification's
# bank aspect, which makes the top's outline 1.6 times as tall as it is wide. The
# macro row along the north edge must fit the width: per pair a mirrored macro,
# the pin channel and an upright macro, with a gap between the backs of
# neighbouring pairs and the margins. Each macro may move east by up to one M5
# pitch (48 nm) to keep its pins off the tracks.
set site 0.054
set row 0.27
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(BANK_CORE_ASPECT))}]
set core_width [expr {ceil($core_width / $site - 1e-6) * $site}]

set north_count [expr {2 * [llength $::env(BANK_NORTH_CHANNELS)]}]
set north_widths [lrange [lsort -real -decreasing $macro_widths] 0 [expr {$north_count - 1}]]
set row_width [expr {[tcl::mathop::+ {*}$north_widths] + [tcl::mathop::+ {*}$::env(BANK_NORTH_CHANNELS)] \
  + ($north_count / 2 - 1) * $::env(BANK_PAIR_GAP) + $::env(BANK_WEST_MARGIN) + $::env(BANK_EAST_MARGIN) \
  + $north_count * 0.048}]
if {$row_width > $core_width} {
  error [format "floorplan.tcl: the north macro row needs %.2f um, the core is %.2f um wide" $row_width $core_width]
}

set core_height [expr {$core_area / $core_width}]
set least_height [expr {[tcl::mathfunc::max {*}$macro_heights] + [tcl::mathfunc::min {*}$macro_heights] + 20.0}]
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

