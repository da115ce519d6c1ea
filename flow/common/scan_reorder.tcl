# Reorders each scan chain after the clock tree is built, so that flops on one leaf of the tree follow each other.
# A shift path between two leaves carries the clock skew and the on-chip variation of both branches, and at the
# fast corner most such paths missed hold. Each chain keeps its flops, its first and its last flop, and its
# synchronizer pairs. The leaves are visited in the order of the tree: leaves under one buffer follow each other,
# so that a shift path between two leaves shares most of their clock path and the timer takes back most of the
# variation, and branches are visited in the order in which the chain first reached them.

set block [ord::get_db_block]

proc reorder_is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Scan inputs that a net reaches directly or through buffers
proc reorder_scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[reorder_is_buffer $inst]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}

# The chain from a scan input port, as a list of flops
proc reorder_trace {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_reorder.tcl: no net on $port"
  }
  set members {}
  set seen {}
  set loads [reorder_scan_loads [$bterm getNet]]
  while {[llength $loads]} {
    if {[llength $loads] > 1} {
      error "scan_reorder.tcl: a scan net after [llength $members] flops of $port reaches [llength $loads] scan inputs"
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $seen $inst]} {
      error "scan_reorder.tcl: the chain from $port loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder.tcl: [$inst getName] has no output net"
    }
    set loads [reorder_scan_loads $net]
  }
  return $members
}

proc reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_reorder.tcl: [$inst getName] has no clock"
  }
  return [$net getName]
}

# Clock nets from the root down to a leaf net, through the tree's buffers and inverters
proc reorder_branch {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set branch [list $net_name]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { break }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
    set net [$input getNet]
    set branch [linsert $branch 0 [$net getName]]
  }
  return $branch
}

proc reorder_compare {left right} {
  foreach a $left b $right {
    if {$a eq ""} { return -1 }
    if {$b eq ""} { return 1 }
    if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
  }
  return 0
}

# Leaves in the order of the tree. Each net of a branch is ranked by the first leaf under it that the chain reached.
proc reorder_tree_order {leaves} {
  set first {}
  set branches {}
  set index 0
  foreach leaf $leaves {
    set branch [reorder_branch $leaf]
    dict set branches $leaf $branch
    foreach net $branch {
      if {![dict exists $first $net]} { dict set first $net $index }
    }
    incr index
  }
  set keyed {}
  foreach leaf $leaves {
    lappend keyed [list [lmap net [dict get $branches $leaf] {dict get $first $net}] $leaf]
  }
  return [lmap entry [lsort -command reorder_compare -index 0 $keyed] {lindex $entry 1}]
}

proc reorder_is_first_stage {inst} {
  if {![info exists ::env(SCAN_SYNC_FIRST)]} { return 0 }
  foreach pattern $::env(SCAN_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

set moved 0
set before_total 0
set after_total 0
foreach {clock first_chain chain_count} $::env(SCAN_CHAINS) {
  for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set members [reorder_trace $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    if {[llength $members] < 3} continue

    # Units: a flop, or a synchronizer's first stage with the flop behind it
    set units {}
    for {set index 0} {$index < [llength $members]} {incr index} {
      set inst [lindex $members $index]
      if {[reorder_is_first_stage $inst] && $index + 1 < [llength $members]} {
        lappend units [list [reorder_leaf $inst] [list $inst [lindex $members [expr {$index + 1}]]]]
        incr index
      } else {
        lappend units [list [reorder_leaf $inst] [list $inst]]
      }
    }

    # Leaves in the order of the tree; the first and the last unit stay where they are
    set groups [dict create]
    dict set groups [lindex $units 0 0] {}
    foreach unit [lrange $units 1 end-1] {
      dict lappend groups [lindex $unit 0] $unit
    }
    set order [list [lindex $units 0]]
    foreach leaf [reorder_tree_order [dict keys $groups]] {
      lappend order {*}[dict get $groups $leaf]
    }
    lappend order [lindex $units end]

    set changes_before 0
    set changes_after 0
    foreach old [lrange $units 0 end-1] new [lrange $units 1 end] {
      if {[lindex $old 0] ne [lindex $new 0]} { incr changes_before }
    }
    foreach old [lrange $order 0 end-1] new [lrange $order 1 end] {
      if {[lindex $old 0] ne [lindex $new 0]} { incr changes_after }
    }
    incr before_total $changes_before
    incr after_total $changes_after

    # Restitch behind the first flop; the last flop keeps its way to the port
    set new_members {}
    foreach unit $order {
      lappend new_members {*}[lindex $unit 1]
    }
    if {[llength $new_members] != [llength $members]} {
      error "scan_reorder.tcl: chain $chain lost flops"
    }
    set previous [lindex $new_members 0]
    foreach inst [lrange $new_members 1 end] {
      set pin [$inst findITerm SI]
      set net [[$previous findITerm QN] getNet]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr moved
      }
      set previous $inst
    }
  }
}

# Buffers left without loads by the restitch
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![reorder_is_buffer $inst]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
puts "Scan reorder: $moved scan inputs moved, leaf changes along the chains $before_total before and $after_total after, $removed buffers removed"
