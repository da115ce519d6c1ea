set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# LEAF BUFFERS OF THE REGISTER TREE
# A leaf buffer drives register clock pins and reaches the clock port through
# tree buffers alone, not through a clock gate.
proc bank_reaches_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set drives_flops 0
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [bank_reaches_port [$input getNet]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "post_cts.tcl: no leaf buffer of the register tree found"
}

# REGISTER FILE CLOCK PINS
# Each register file gets a buffer of its own beside its clock pins. It is fed
# from the net of the nearest leaf buffer, or from the net one level up, which
# ever brings the file's clock nearest BANK_MACRO_CLOCK_LEAD ahead of the mean
# register arrival. The two pins load the buffer with 50 fF.
proc bank_driver_input_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return ""
}

proc bank_mean_register_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# Centre of the VDD strap on M5 nearest x within the span, or empty
proc bank_m5_strap_near {block x span} {
  set best ""
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {$centre < [lindex $span 0] || $centre > [lindex $span 1]} continue
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
        set best $centre
      }
    }
  }
  return $best
}

estimate_parasitics -placement
set target [expr {[bank_mean_register_arrival] - $::env(BANK_MACRO_CLOCK_LEAD)}]
set macro_names [lsort -unique [lmap entry $::bank_macro_clock_pins { lindex $entry 0 }]]
set index 0
foreach macro_name $macro_names {
  set macro [$block findInst $macro_name]
  set box [[$macro findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set clock_net [odb::dbNet_create $block "macro_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  foreach entry $::bank_macro_clock_pins {
    lassign $entry name pin
    if {$name eq $macro_name} {
      [$macro findITerm $pin] connect $clock_net
    }
  }

  # The buffer goes into the pin channel beside the pins, and the detailed
  # placement moves it onto a legal site. It draws the macro's clock current
  # from the thin M1 and M2 rails, so it stands under the channel's M5 strap,
  # where the rails meet the grid.
  set core [$block getCoreArea]
  set macro_box [$macro getBBox]
  if {$pin_x <= [$macro_box xMin] + $dbu} {
    set x [expr {[$macro_box xMin] - $dbu - [$master getWidth]}]
    set channel [list [expr {[$macro_box xMin] - round(8.0 * $dbu)}] [$macro_box xMin]]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
    set channel [list [$macro_box xMax] [expr {[$macro_box xMax] + round(8.0 * $dbu)}]]
  }
  set strap [bank_m5_strap_near $block $x $channel]
  if {$strap ne ""} {
    set x [expr {$strap - [$master getWidth] / 2}]
  }
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set leaf_net [[$nearest findITerm A] getNet]
  set candidates [list $leaf_net]
  set upper_net [bank_driver_input_net $leaf_net]
  if {$upper_net ne "" && [bank_reaches_port $upper_net]} {
    lappend candidates $upper_net
  }
  set best ""
  set best_error 0
  foreach net $candidates {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins "[$macro getName]/rclk"] arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
      set best_arrival $arrival
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  puts [format "Register file %s: clocked by %s from net %s at %.1f ps, aim %.1f ps" \
    $macro_name [$buffer getName] [$best getName] $best_arrival $target]
  incr index
}
detailed_placement

# TIMING REPAIR
# The port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the tree is there.
set ::clock_tree_built 1
source $::env(BANK_SDC)

estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
