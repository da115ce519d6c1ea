# Timing, size and DEF of the placed level, at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(PLACED_REPORT)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# SIZE
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    dict incr counts cells
    if {[regexp {^SDF} [$master getName]]} { dict incr counts scan_flops }
    if {[regexp {^DFF} [$master getName]]} { dict incr counts plain_flops }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out [format "Cells %d, scan flops %d, plain flops %d, taps %d, macros %d" \
  [dict get $counts cells] [dict get $counts scan_flops] \
  [expr {[dict exists $counts plain_flops] ? [dict get $counts plain_flops] : 0}] \
  [dict get $counts taps] [dict get $counts macros]]
puts $out [format "Utilization %.1f%% (cells and taps %.1f um2, macros %.1f um2, core %.2f x %.2f um)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
foreach corner $::env(CORNERS) {
  puts $out [format "%-5s setup worst slack %7.1f ps, tns %9.1f ps; hold worst slack %7.1f ps, tns %9.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $out

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner slow -path_delay max -group_path_count 200 -format end -digits 1 >> $report

write_def $::env(PLACED_DEF)
