# Stitches the scan flops into chains by their placed location, with a buffer
# of SCAN_PORT_BUFFER at each scan port that has none. SCAN_CHAINS holds
# triples of clock port, first chain index and chain count; chain i runs from
# SCAN_IN_PORT[i] to SCAN_OUT_PORT[i] and holds flops of that clock alone.
#
# Each chain starts at the flop nearest its scan_in pin and ends at the flop
# nearest its scan_out pin, so that the port paths stay short. The other flops
# of a clock are cut into sectors around the scan pins, one sector a chain, and
# each chain runs out along one half of its sector and back along the other.
# A flop that matches SCAN_SYNC_FIRST (the first stage of a synchronizer) is
# followed by its second stage, so that no chain ends on it.

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc stitch_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc stitch_clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [stitch_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set next $candidate; break }
      }
      if {$next eq ""} { return "" }
    }
    set iterm $next
  }
  return ""
}

proc stitch_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# A port buffer beside the port's pin, as the flow gives other ports. The
# detailed placement puts it on a legal site.
proc stitch_port_buffer {block bterm} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "scan_stitch.tcl: no cell $::env(SCAN_PORT_BUFFER)"
  }
  set name "[string map {[ _ ] _} [$bterm getName]]buffer"
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  error "scan_stitch.tcl: [$inst getName] has no $direction"
}

proc stitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY CLOCK
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock [stitch_clock_port [$inst findITerm CLK]]
  dict lappend flops_by_clock $clock $inst
}

# SYNCHRONIZER PAIRS
# The second stage is the flop whose data pin the first stage reaches through
# at most two gates (the synchronous reset gate, and a buffer that the flow may
# have added). Where connectivity finds none, the one other flop of the same
# instance is taken, by name.
proc stitch_second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        if {$reader eq $inst} continue
        if {[$reader findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} { return $reader }
          continue
        }
        foreach out [$reader getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_nets [$out getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

proc stitch_sibling {inst flops} {
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  if {$prefix eq ""} { return "" }
  set found {}
  foreach other $flops {
    if {$other ne $inst && [string first $prefix [$other getName]] == 0
        && [string first . [$other getName] [string length $prefix]] < 0} {
      lappend found $other
    }
  }
  if {[llength $found] == 1} { return [lindex $found 0] }
  return ""
}

set second_of {}
set is_second {}
if {[info exists ::env(SCAN_SYNC_FIRST)] && [string trim $::env(SCAN_SYNC_FIRST)] ne ""} {
  dict for {clock flops} $flops_by_clock {
    foreach inst $flops {
      set first 0
      foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern [$inst getName]]} { set first 1 }
      }
      if {!$first} continue
      set found [stitch_second_stage $inst]
      set how "by connection"
      if {$found eq "" || [lsearch -exact $flops $found] < 0} {
        set found [stitch_sibling $inst $flops]
        set how "by name"
      }
      if {$found eq ""} {
        error "scan_stitch.tcl: no second stage found for [$inst getName]"
      }
      if {[dict exists $is_second $found] || [dict exists $second_of $found]} {
        error "scan_stitch.tcl: [$found getName] is paired twice"
      }
      dict set second_of $inst $found
      dict set is_second $found 1
      puts "Scan stitch: [$found getName] follows [$inst getName] ($how)"
    }
  }
}

proc stitch_pin_center {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "scan_stitch.tcl: port $name is not placed"
  }
  set box [[lindex $pins 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Wires run along x and y, so distances are measured that way too.
proc stitch_distance {point x y} {
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# The unit nearest a point, taken out of the list in the named variable
proc stitch_take_nearest {units_name point} {
  upvar $units_name units
  set best -1
  set best_distance 0
  set index 0
  foreach unit $units {
    set distance [stitch_distance $point [lindex $unit 0] [lindex $unit 1]]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set unit [lindex $units $best]
  set units [lreplace $units $best $best]
  return $unit
}

# CHAINS
# A unit is a flop, or a synchronizer's first stage with its second stage
# behind it: {x y size instances}.
set chained 0
foreach {clock first_chain chain_count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch.tcl: no scan flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  dict unset flops_by_clock $clock
  set total [llength $flops]
  set length [expr {($total + $chain_count - 1) / $chain_count}]
  if {$length > $::env(SCAN_MAX_CHAIN)} {
    error "scan_stitch.tcl: $total flops on $clock need chains of $length, over $::env(SCAN_MAX_CHAIN)"
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $is_second $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    lappend units [concat [stitch_center $inst] [list [llength $members] $members]]
  }
  if {[llength $units] < 2 * $chain_count} {
    error "scan_stitch.tcl: $total flops on $clock are too few for $chain_count chains"
  }

  # Scan pins, and the direction from them into the core
  set chains {}
  set pin_x 0.0
  set pin_y 0.0
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set in_point [stitch_pin_center $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_point [stitch_pin_center $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
    lappend chains [list $chain $in_point $out_point]
    set pin_x [expr {$pin_x + [lindex $in_point 0] + [lindex $out_point 0]}]
    set pin_y [expr {$pin_y + [lindex $in_point 1] + [lindex $out_point 1]}]
  }
  set pin_x [expr {$pin_x / (2 * $chain_count)}]
  set pin_y [expr {$pin_y / (2 * $chain_count)}]
  set sum_x 0.0
  set sum_y 0.0
  foreach unit $units {
    set sum_x [expr {$sum_x + [lindex $unit 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 1]}]
  }
  set inward_x [expr {$sum_x / [llength $units] - $pin_x}]
  set inward_y [expr {$sum_y / [llength $units] - $pin_y}]
  if {$inward_x == 0 && $inward_y == 0} {
    set inward_x 1.0
  }

  # Chains in order across the inward direction, so that sectors and pins
  # keep the same order and the port nets do not cross.
  set ordered {}
  foreach item $chains {
    lassign $item chain in_point out_point
    set across [expr {-$inward_y * ([lindex $in_point 0] + [lindex $out_point 0] - 2 * $pin_x)
                      + $inward_x * ([lindex $in_point 1] + [lindex $out_point 1] - 2 * $pin_y)}]
    lappend ordered [concat $item [list $across]]
  }
  set chains [lsort -real -index 3 $ordered]

  # Ends first, then starts: the unit nearest each chain's pins
  set ends {}
  set starts {}
  foreach item $chains {
    lappend ends [stitch_take_nearest units [lindex $item 2]]
  }
  foreach item $chains {
    lappend starts [stitch_take_nearest units [lindex $item 1]]
  }

  # Sectors: the other units by angle around the pins, cut at equal counts
  set by_angle {}
  foreach unit $units {
    set dx [expr {[lindex $unit 0] - $pin_x}]
    set dy [expr {[lindex $unit 1] - $pin_y}]
    set angle [expr {atan2($inward_x * $dy - $inward_y * $dx, $inward_x * $dx + $inward_y * $dy)}]
    lappend by_angle [concat $unit [list $angle]]
  }
  set by_angle [lsort -real -index 4 $by_angle]
  set remaining 0
  foreach unit $by_angle {
    incr remaining [lindex $unit 2]
  }
  set sectors {}
  set sector {}
  set counted 0
  set index 1
  foreach unit $by_angle {
    lappend sector $unit
    incr counted [lindex $unit 2]
    if {$index < $chain_count && $counted >= round(double($index) * $remaining / $chain_count)} {
      lappend sectors $sector
      set sector {}
      incr index
    }
  }
  lappend sectors $sector
  while {[llength $sectors] < $chain_count} {
    lappend sectors {}
  }

  # Within a sector: out along the half on the scan_in side, back along the
  # other half, each sorted by distance along the sector's axis.
  set order {}
  foreach item $chains sector $sectors start $starts end $ends {
    lassign $item chain in_point out_point
    set members {}
    if {[llength $sector]} {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $sector {
        set sum_x [expr {$sum_x + [lindex $unit 0]}]
        set sum_y [expr {$sum_y + [lindex $unit 1]}]
      }
      set axis_x [expr {$sum_x / [llength $sector] - $pin_x}]
      set axis_y [expr {$sum_y / [llength $sector] - $pin_y}]
      set norm [expr {hypot($axis_x, $axis_y)}]
      if {$norm == 0} {
        set axis_x $inward_x
        set axis_y $inward_y
        set norm [expr {hypot($axis_x, $axis_y)}]
      }
      set axis_x [expr {$axis_x / $norm}]
      set axis_y [expr {$axis_y / $norm}]
      set projected {}
      foreach unit $sector {
        set dx [expr {[lindex $unit 0] - $pin_x}]
        set dy [expr {[lindex $unit 1] - $pin_y}]
        lappend projected [list [expr {$axis_x * $dx + $axis_y * $dy}] [expr {$axis_x * $dy - $axis_y * $dx}] $unit]
      }
      set projected [lsort -real -index 1 $projected]
      set half [expr {[llength $projected] / 2}]
      set low [lrange $projected 0 [expr {$half - 1}]]
      set high [lrange $projected $half end]
      set in_side [expr {$axis_x * ([lindex $in_point 1] - $pin_y) - $axis_y * ([lindex $in_point 0] - $pin_x)}]
      set out_side [expr {$axis_x * ([lindex $out_point 1] - $pin_y) - $axis_y * ([lindex $out_point 0] - $pin_x)}]
      if {$in_side > $out_side} {
        lassign [list $high $low] low high
      }
      foreach entry [concat [lsort -real -index 0 $low] [lsort -real -decreasing -index 0 $high]] {
        lappend members [lindex $entry 2]
      }
    }
    set chain_order {}
    foreach unit [concat [list $start] $members [list $end]] {
      lappend chain_order {*}[lindex $unit 3]
    }
    if {[llength $chain_order] > $::env(SCAN_MAX_CHAIN)} {
      error "scan_stitch.tcl: chain $chain has [llength $chain_order] flops, over $::env(SCAN_MAX_CHAIN)"
    }
    lappend order [list $chain $chain_order]
  }

  # STITCH
  foreach item $order {
    lassign $item chain members
    if {![llength $members]} {
      error "scan_stitch.tcl: chain $chain is empty"
    }
    if {[dict exists $second_of [lindex $members end]]} {
      error "scan_stitch.tcl: chain $chain ends on a synchronizer's first stage"
    }

    # Scan input: the port's net, or the net behind its input buffer.
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
      $scan_in connect $net
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    if {[llength $loads] == 1 && [stitch_is_buffer [[lindex $loads 0] getInst]]} {
      set net [[stitch_pin [[lindex $loads 0] getInst] output] getNet]
    } else {
      set buffer [stitch_port_buffer $block $scan_in]
      [stitch_pin $buffer input] connect $net
      set net [odb::dbNet_create $block "[$buffer getName]_out"]
      [stitch_pin $buffer output] connect $net
    }

    foreach inst $members {
      set pin [$inst findITerm SI]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect $net
      set net [stitch_output_net $block $inst]
    }

    # Scan output: the port is tied low in the RTL. Its pin, or the input of
    # the output buffer before it, moves from the tie net to the last flop.
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set target $scan_out
    set old_net [$scan_out getNet]
    while {$old_net ne "NULL"} {
      set driver [stitch_driver $old_net]
      if {$driver eq "" || ![stitch_is_buffer [$driver getInst]]} break
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set target $iterm }
      }
      set old_net [$target getNet]
    }
    if {$old_net ne "NULL"} {
      $target disconnect
      set driver [stitch_driver $old_net]
      set remaining [llength [$old_net getITerms]]
      if {$driver ne "" && $remaining == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old_net
      } elseif {$remaining == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    if {$target eq $scan_out} {
      set buffer [stitch_port_buffer $block $scan_out]
      [stitch_pin $buffer input] connect $net
      set net [odb::dbNet_create $block "[$buffer getName]_out"]
      [stitch_pin $buffer output] connect $net
    }
    $target connect $net

    incr chained [llength $members]
    puts "Scan chain $chain on $clock: [llength $members] flops"
  }
}

dict for {clock flops} $flops_by_clock {
  error "scan_stitch.tcl: [llength $flops] scan flops on clock '$clock' have no chain"
}
puts "Scan stitch: $chained flops in chains"
