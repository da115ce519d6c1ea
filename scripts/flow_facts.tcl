# Facts of a routed level that the flow's reports lack, read by OpenROAD from the
# final DEF. Each is printed on a line of its own that starts with FACT.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(FACTS_DEF)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set listed 20

# CONSTRAINTS
# The port budgets of the level's SDC count from the built tree, as after the flow's clock tree stage.
set ::clock_tree_built 1
puts "FACT sdc_read $::env(SDC_FILE)"
source $::env(SDC_FILE)
puts "FACT sdc_done"
set_propagated_clock [all_clocks]

with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $report -> count
set endpoints {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend endpoints $pin
  }
}
puts "FACT unconstrained [expr {max($count, [llength $endpoints])}]"
foreach pin [lrange $endpoints 0 $listed-1] {
  puts "FACT unconstrained_pin $pin"
}

# MACROS
# A macro must be placed inside the die on the manufacturing grid, unturned (R0, MX,
# MY or R180) as its LEF symmetry allows, and clear of the other macros.
set die [$block getDieArea]
set grid 1
if {[[ord::get_db_tech] hasManufacturingGrid]} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
}
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend bad_macros "$name unplaced"
    continue
  }
  set orient [$inst getOrient]
  set allowed [list R0]
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {$orient ni $allowed} {
    lappend bad_macros "$name orientation $orient"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "$name outside_die"
  }
  foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$coordinate % $grid} {
      lappend bad_macros "$name off_grid"
      break
    }
  }
}
foreach first $macros {
  foreach second [lrange $macros [lsearch $macros $first]+1 end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad_macros "[$first getName] overlaps [$second getName]"
    }
  }
}
puts "FACT macros [llength $macros]"
puts "FACT macros_illegal [llength $bad_macros]"
foreach entry [lrange $bad_macros 0 $listed-1] {
  puts "FACT macro_illegal $entry"
}

# SUPPLY PINS
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "FACT supply_unconnected [llength $open_supply]"
foreach pin [lrange $open_supply 0 $listed-1] {
  puts "FACT supply_pin $pin"
}

# ROUTING
# A net of two or more pins is unrouted without a wire, and partly routed when a pin
# has no wire point or via inside its box. The test does not trace the wire between pins.
set decoder [odb::dbWireDecoder]
set unrouted {}
set partly {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] < 4} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }

  set points {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
  }
  foreach {pin box} $boxes {
    lassign $box x_min y_min x_max y_max
    set reached 0
    foreach point $points {
      lassign $point x y
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend partly "[$net getName] $pin"
      break
    }
  }
}
puts "FACT unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 $listed-1] {
  puts "FACT unrouted_net $name"
}
puts "FACT partly_routed [llength $partly]"
foreach entry [lrange $partly 0 $listed-1] {
  puts "FACT partly_routed_net $entry"
}
puts "FACT end"
