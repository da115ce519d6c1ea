# CPU stage placement: the flop that takes a CPU input bit, and the flop that drives a CPU output bit, sit in the
# strip at that pin's edge, right under the pin, so that bit k runs straight down its M7 track between the strips.
# The flops are found from the ports by connectivity. They stand in the rows nearest the edge, staggered over as
# many rows as their width needs, clear of the taps, and are fixed before global placement.
#
# No cell can stand over a bank, so the wire between the strips is cut by repeaters in the channels between the
# banks, as few as keep every hop within the longest that the slew limit allows. The inverter that drives the wire
# is fixed beside the first flop and sized up, each repeater is fixed under the bit's track, and every hop is kept
# from repair, which would only pile buffers into the strips. Both are placed at drive 8 and taken to drive 4 once
# the clock tree is built (post_cts.tcl).
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

proc ::otr::is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] ne "NULL"}
}

# The flop that a port's net reaches, forward through buffers and inverters for an input and back for an output
proc ::otr::port_flop {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                if {[::otr::is_flop $inst] && $pin eq "D"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm Y] getNet]
                }
            } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[::otr::is_flop $inst]} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        set net $next
    }
    error "otr_top CPU stages: no flop behind [$bterm getName]"
}

# Buffers and inverters between a flop's output and the wire that leaves it; the wire is last
proc ::otr::launch_chain {flop} {
    set cells {}
    set net [[$flop findITerm QN] getNet]
    while {[llength $cells] < 2} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            break
        }
        lappend cells $inst
        set net [[$inst findITerm Y] getNet]
    }
    return [list $cells $net]
}

# The drive 8 version of a buffer or inverter
proc ::otr::size_up {inst} {
    set name [regsub {x[0-9p]+f?_ASAP7} [[$inst getMaster] getName] {x8_ASAP7}]
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
        $inst swapMaster $master
    }
}

# A BUFx8 of the wire driver's threshold on a wire; the wire's loads move to its output
proc ::otr::add_repeater {wire name like} {
    set block [ord::get_db_block]
    set master_name [regsub {^[A-Z]+x[0-9p]+f?_} [[$like getMaster] getName] {BUFx8_}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "otr_top CPU stages: no cell $master_name"
    }
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    foreach iterm [$wire getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$repeater findITerm A] connect $wire
    [$repeater findITerm Y] connect $output
    return $repeater
}

# Channels that carry a bus's repeaters, in order from the launching strip, as {lly ury} spans. From each stop
# the hop goes to the farthest channel within the longest hop, and the last one ends at the far strip.
proc ::otr::repeater_channels {edge max_hop} {
    set channels [lsort -real -index 0 $::otr::channels]
    if {$edge eq "north"} {
        set channels [lreverse $channels]
        set from [lindex $::otr::north_strip 3]
        set to [lindex $::otr::south_strip 1]
    } else {
        set from [lindex $::otr::south_strip 1]
        set to [lindex $::otr::north_strip 3]
    }
    set stops {}
    set index 0
    while {abs($to - $from) > $max_hop} {
        set next ""
        for {set candidate $index} {$candidate < [llength $channels]} {incr candidate} {
            lassign [lindex $channels $candidate] lly ury
            if {abs(($lly + $ury) / 2 - $from) <= $max_hop} {
                set next $candidate
            }
        }
        if {$next eq ""} {
            error "otr_top CPU stages: no channel within $max_hop um of y = $from um"
        }
        set span [lindex $channels $next]
        lappend stops $span
        set from [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        set index [expr {$next + 1}]
    }
    return $stops
}

# Rows of a strip, nearest the die edge first
proc ::otr::strip_rows {strip edge} {
    lassign $strip llx lly urx ury
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [::otr::dbu $lly] && [$box yMax] <= [::otr::dbu $ury]} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    if {$edge eq "north"} {
        set rows [lreverse $rows]
    }
    return [lmap item $rows {lindex $item 1}]
}

# Cells already in a row (taps and end caps), as sorted {xMin xMax} pairs
proc ::otr::row_cells {row} {
    set box [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell yMin] == [$box yMin] && [$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]} {
            lappend taken [list [$cell xMin] [$cell xMax]]
        }
    }
    return [lsort -integer -index 0 $taken]
}

# The free site nearest to x in a row for a cell of this width, between the cells already there
proc ::otr::free_x {row taken x width} {
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    set best ""
    set low [$box xMin]
    foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
        set high [lindex $span 0]
        # The gap from low to high, on the site grid
        set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
        set last [expr {$origin + (($high - $width - $origin) / $site) * $site}]
        if {$first <= $last} {
            set wanted [expr {$origin + (($x - $origin + $site / 2) / $site) * $site}]
            set candidate [expr {min(max($wanted, $first), $last)}]
            if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
                set best $candidate
            }
        }
        set low [expr {max($low, [lindex $span 1])}]
    }
    if {$best eq ""} {
        error "otr_top CPU stages: no room in [$row getName]"
    }
    # A cell far from its pin would stretch its bit's wire across the strip.
    if {abs($best - $x) > [::otr::dbu 10.0]} {
        error "otr_top CPU stages: the free site nearest [::otr::um $x] um in [$row getName] is [::otr::um [expr {abs($best - $x)}]] um away"
    }
    return $best
}

# Columns under the M9 straps, where the grid's via stacks take most M7 tracks. No stage cell or repeater stands
# in them, so that every bit's wire can keep to its own pin's track.
set ::otr::strap_columns {}
foreach centre [::otr::strap_centres] {
    lappend ::otr::strap_columns [list [::otr::dbu [expr {$centre - $::otr::strap_width}]] \
        [::otr::dbu [expr {$centre + $::otr::strap_width}]]]
}
proc ::otr::row_cells_and_straps {row} {
    lsort -integer -index 0 [concat [::otr::row_cells $row] $::otr::strap_columns]
}

# Rows that cells of this width need so that each bit's cells fit beside its pin: the pins bunch between the
# strap columns, so the densest run of 32 pins counts, not their mean pitch. Two rows more leave each row's cells
# room to step aside at a strap column without pushing their row neighbours along (at the east edge one run was
# pushed 94 um from its pins).
proc ::otr::rows_needed {width xs} {
    set xs [lsort -integer $xs]
    set window [expr {min(32, [llength $xs] - 1)}]
    set densest 0.0
    for {set index 0} {$index + $window < [llength $xs]} {incr index} {
        set span [expr {[lindex $xs [expr {$index + $window}]] - [lindex $xs $index]}]
        set density [expr {double($window) / max($span, 1)}]
        if {$density > $densest} {
            set densest $density
        }
    }
    expr {int(ceil($width * $densest)) + 3}
}

# Rows of a channel that span a bus's pins, nearest the channel's middle first
proc ::otr::channel_rows {span from to} {
    lassign $span lly ury
    set middle [::otr::dbu [expr {($lly + $ury) / 2}]]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [::otr::dbu $lly] && [$box yMax] <= [::otr::dbu $ury] && [$box xMin] <= $from
                && [$box xMax] >= $to} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
        }
    }
    return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

# Repeaters, as {pin_x inst} pairs west to east, fixed in the middle rows of a channel under their pins
proc ::otr::place_repeaters {items span} {
    set width [[[lindex $items 0 1] getMaster] getWidth]
    set xs [lmap item $items {lindex $item 0}]
    set row_count [::otr::rows_needed $width $xs]
    set rows [lrange [::otr::channel_rows $span [lindex $xs 0] [lindex $xs end]] 0 [expr {$row_count - 1}]]
    if {[llength $rows] < $row_count} {
        error "otr_top CPU stages: the repeaters need $row_count rows over the bank column in the channel from\
            [lindex $span 0] to [lindex $span 1] um, which has [llength $rows]"
    }
    set taken [lmap row $rows {::otr::row_cells_and_straps $row}]
    set index 0
    foreach item $items {
        lassign $item pin_x repeater
        set slot [expr {$index % $row_count}]
        set row [lindex $rows $slot]
        set x [::otr::free_x $row [lindex $taken $slot] [expr {$pin_x - $width / 2}] $width]
        lset taken $slot [lsort -integer -index 0 [concat [lindex $taken $slot] [list [list $x [expr {$x + $width}]]]]]
        $repeater setOrient [$row getOrient]
        $repeater setLocation $x [lindex [$row getOrigin] 1]
        $repeater setPlacementStatus FIRM
        incr index
    }
    return $index
}

# STAGES
# Longest M7 hop between two cells of a bit, in um. A BUFx4 reaches 212 ps of slew there at SS with the worst
# extracted capacitance and the 5% derate, against the 320 ps limit.
set ::otr::cpu_max_hop 130.0
set placed 0
foreach {port edge strip} {
    cpu_sb_in north north_strip
    cpu_nb_out north north_strip
    cpu_sb_out south south_strip
    cpu_nb_in south south_strip
} {
    # Flops with their pins' x, west to east
    set flops {}
    foreach bterm [$block getBTerms] {
        if {[string match "${port}\\\[*" [$bterm getName]]} {
            set pin [[lindex [$bterm getBPins] 0] getBBox]
            lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [::otr::port_flop $bterm] [$bterm getName]]
        }
    }
    set flops [lsort -integer -index 0 $flops]

    # The first flop of a bit leads its wire between the strips.
    set launches [string match {*_in} $port]
    set stops {}
    if {$launches} {
        set stops [::otr::repeater_channels $edge $::otr::cpu_max_hop]
    }
    set groups {}
    set repeaters [dict create]
    foreach item $flops {
        lassign $item pin_x flop port_bit
        set cells [list $flop]
        if {$launches} {
            lassign [::otr::launch_chain $flop] chain wire
            foreach inst $chain {
                ::otr::size_up $inst
            }
            lappend cells {*}$chain
            regexp {\[(\d+)\]} $port_bit -> bit
            set hops [list $wire]
            for {set stop 0} {$stop < [llength $stops]} {incr stop} {
                set repeater [::otr::add_repeater $wire "${port}_repeater_${bit}_[expr {$stop + 1}]" [lindex $cells end]]
                $repeater setDoNotTouch 1
                dict lappend repeaters $stop [list $pin_x $repeater]
                set wire [[$repeater findITerm Y] getNet]
                lappend hops $wire
            }
            foreach net $hops {
                $net setDoNotTouch 1
            }
        }
        lappend groups [list $pin_x $cells]
    }

    # Rows needed so that neighbouring bits never share a row position
    set group_width 0
    foreach inst [lindex $groups 0 1] {
        incr group_width [[$inst getMaster] getWidth]
    }
    set row_count [::otr::rows_needed $group_width [lmap item $groups {lindex $item 0}]]
    set rows [lrange [::otr::strip_rows [set ::otr::$strip] $edge] 0 [expr {$row_count - 1}]]
    if {[llength $rows] < $row_count} {
        error "otr_top CPU stages: $port needs $row_count rows in the $strip"
    }
    set taken [lmap row $rows {::otr::row_cells_and_straps $row}]

    set index 0
    foreach item $groups {
        lassign $item pin_x cells
        set slot [expr {$index % $row_count}]
        set row [lindex $rows $slot]
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set x [::otr::free_x $row [lindex $taken $slot] [expr {$pin_x - $width / 2}] $width]
        lset taken $slot [lsort -integer -index 0 [concat [lindex $taken $slot] [list [list $x [expr {$x + $width}]]]]]
        foreach inst $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [lindex [$row getOrigin] 1]
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            incr placed
        }
        incr index
    }
    puts "otr_top CPU stages: $port flops in $row_count rows of the $strip"

    # Repeaters in the middle rows of their channels, staggered like the flops
    dict for {stop items} $repeaters {
        incr placed [::otr::place_repeaters $items [lindex $stops $stop]]
        puts [format "otr_top CPU stages: %s repeaters in the channel from y = %.3f um" $port [lindex $stops $stop 0]]
    }
}
puts "otr_top CPU stages: $placed cells fixed under their pins"

# RESET SYNCHRONIZERS
# Each synchronizer stands where its reset is used, not beside the rst_n and presetn pins: the core one at the
# north end of the spine, the south one at the south end and the APB one at the centre. The raw reset has a whole
# core period to get there.
proc ::otr::fix_near {inst x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x + [[$inst getMaster] getWidth]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    set row [lindex $best 1]
    set width [[$inst getMaster] getWidth]
    set x [::otr::free_x $row [::otr::row_cells $row] $x $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

set spine_middle [expr {($::otr::spine_llx + $::otr::spine_urx) / 2 + 10.0}]
foreach {pattern y} [list \
    u_reset_sync_core.* [expr {[lindex $::otr::north_strip 1] - 2.0}] \
    u_reset_sync_south.* [expr {[lindex $::otr::south_strip 3] + 2.0}] \
    u_reset_sync_apb.* [expr {([dict get $::otr::pair_y 1] + [dict get $::otr::pair_y 2] + $::otr::bank_height) / 2}]] {
    set x [::otr::dbu $spine_middle]
    set found 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set x [::otr::fix_near $inst $x [::otr::dbu $y]]
            incr found
        }
    }
    if {$found == 0} {
        error "otr_top reset synchronizers: no cell matches $pattern"
    }
}

# PAIR RESET REGISTERS
# The register that drives a pair's banks' rst_n stands in the spine beside their rst_n pins, because the banks
# take the reset late in the cycle. It is found back from the bank pin, through buffers and inverters.
proc ::otr::driving_flop {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[::otr::is_flop $inst]} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set pair_registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "otr_bank"} {
        continue
    }
    set pin [$inst findITerm rst_n]
    set flop [::otr::driving_flop [$pin getNet]]
    if {$flop eq ""} {
        error "otr_top pair resets: no register drives rst_n of [$inst getName]"
    }
    set pin_box [$pin getBBox]
    dict lappend pair_registers $flop [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
}
dict for {flop ys} $pair_registers {
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    ::otr::fix_near $flop [::otr::dbu [expr {($::otr::spine_llx + $::otr::spine_urx) / 2}]] $y
}
puts "otr_top pair resets: [dict size $pair_registers] registers beside their banks' rst_n pins"
