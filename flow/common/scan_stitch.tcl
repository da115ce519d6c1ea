# Stitches the scan flops into chains by their placed location, with a buffer
# of SCAN_PORT_BUFFER at each scan port that has none. SCAN_CHAINS
# holds triples of clock port, first chain index and chain count; chain i runs
# from SCAN_IN_PORT[i] to SCAN_OUT_PORT[i] and holds flops of that clock alone.
# Each chain covers one band of the core: it leaves the scan pins' side along
# the upper half of the band and comes back along the lower half. A flop that
# matches SCAN_SYNC_FIRST (the first stage of a synchronizer) is followed by its
# second stage, so that no chain ends on it.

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
# The second stage is the nearest flop whose data pin the first stage reaches
# through at most three gates (its reset gate and polarity).
proc stitch_second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set reader [$iterm getInst]
        if {[$reader findITerm CLK] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D" && $reader ne $inst} { return $reader }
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
      if {$found eq "" || [lsearch -exact $flops $found] < 0} {
        error "scan_stitch.tcl: no second stage found for [$inst getName]"
      }
      dict set second_of $inst $found
      dict set is_second $found 1
    }
  }
}

# CHAINS
set core [$block getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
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

  # Chains start on the side of their scan pins.
  set pin_x 0
  set pin_count 0
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    foreach port [list "$::env(SCAN_IN_PORT)\[$chain\]" "$::env(SCAN_OUT_PORT)\[$chain\]"] {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $port"
      }
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2}]
        incr pin_count
      }
    }
  }
  set from_east [expr {$pin_count == 0 || $pin_x / $pin_count >= $core_middle_x}]

  # Order: bands from north to south, each out along its upper half and back
  # along its lower half. Second stages of synchronizers are placed later.
  set placed {}
  foreach inst $flops {
    if {![dict exists $is_second $inst]} {
      lappend placed [concat [stitch_center $inst] [list $inst]]
    }
  }
  set placed [lsort -integer -decreasing -index 1 $placed]
  set band_size [expr {double([llength $placed]) / $chain_count}]
  set order {}
  for {set band 0} {$band < $chain_count} {incr band} {
    set start [expr {round($band * $band_size)}]
    set end [expr {round(($band + 1) * $band_size) - 1}]
    set members [lrange $placed $start $end]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -index 0 [lrange $members $half end]]
    if {$from_east} {
      set outward [lreverse $outward]
    } else {
      set inward [lreverse $inward]
    }
    set band_order {}
    foreach item [concat $outward $inward] {
      set inst [lindex $item 2]
      lappend band_order $inst
      if {[dict exists $second_of $inst]} {
        lappend band_order [dict get $second_of $inst]
      }
    }
    lappend order $band_order
  }

  # STITCH
  for {set band 0} {$band < $chain_count} {incr band} {
    set chain [expr {$first_chain + $band}]
    set members [lindex $order $band]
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
