# Every top pin is placed here, by interface: upstream AXI north over the spine, memory side south over the spine,
# the CPU buses over the bank columns, and the slow ports on the west edge in the centre channel.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set ::otr::pin_depth 0.4

proc ::otr::ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Track centres of a layer inside [from, to], across the edge's direction
proc ::otr::tracks {layer_name from to} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set found {}
    foreach coordinate $coordinates {
        set position [::otr::um $coordinate]
        if {$position >= $from && $position <= $to} {
            lappend found $position
        }
    }
    return $found
}

# Spread pins evenly over the free tracks of a segment of one edge, in the order given
proc ::otr::place_edge {names edge from to layers {keep_out {}}} {
    set slots {}
    foreach layer $layers {
        foreach position [::otr::tracks $layer $from $to] {
            set blocked 0
            foreach {low high} $keep_out {
                if {$position > $low && $position < $high} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend slots [list $position $layer]
            }
        }
    }
    set slots [lsort -real -index 0 $slots]
    set count [llength $names]
    if {$count > [llength $slots]} {
        error "otr_top pins: $count pins on the $edge edge between $from and $to um, but only [llength $slots] tracks"
    }
    set placed {}
    for {set index 0} {$index < $count} {incr index} {
        set slot [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
        lassign $slot position layer
        set width [::otr::um [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
        set half [expr {$::otr::pin_depth / 2}]
        switch $edge {
            north { set location [list $position [expr {$::otr::die_ury - $half}]]; set size [list $width $::otr::pin_depth] }
            south { set location [list $position $half]; set size [list $width $::otr::pin_depth] }
            west  { set location [list $half $position]; set size [list $::otr::pin_depth $width] }
            east  { set location [list [expr {$::otr::die_urx - $half}] $position]; set size [list $::otr::pin_depth $width] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        lappend placed [list [lindex $names $index] $layer {*}$location]
    }
    return $placed
}

# CPU BUSES
# Bit k of a bus sits at the same x on the north and south edges, on M7, which crosses the bank column. The tracks
# under the M9 straps are left out, because the grid's via stacks down to the banks' M6 pins stand there.
set strap_keep_out {}
foreach centre [::otr::strap_centres] {
    lappend strap_keep_out [expr {$centre - $::otr::strap_width}] [expr {$centre + $::otr::strap_width}]
}
set edge_clearance 1.0
foreach {north_port south_port column} {
    cpu_sb_in cpu_sb_out west_column
    cpu_nb_out cpu_nb_in east_column
} {
    lassign [set ::otr::$column] llx lly urx ury
    set from [expr {$llx + $edge_clearance}]
    set to [expr {$urx - $edge_clearance}]
    set width [llength [::otr::ports ${north_port}*]]
    set north_names {}
    set south_names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north_names [format {%s[%d]} $north_port $bit]
        lappend south_names [format {%s[%d]} $south_port $bit]
    }
    set ::otr::cpu_pins($north_port) [::otr::place_edge $north_names north $from $to M7 $strap_keep_out]
    set ::otr::cpu_pins($south_port) [::otr::place_edge $south_names south $from $to M7 $strap_keep_out]
}

# AXI PORTS
# Both AXI ports sit over the spine, kept clear of the bank columns' pin edges.
set from [expr {$::otr::spine_llx + $edge_clearance}]
set to [expr {$::otr::spine_urx - $edge_clearance}]
::otr::place_edge [::otr::ports s_axi_*] north $from $to {M5 M7}
::otr::place_edge [::otr::ports m_axi_*] south $from $to {M5 M7}

# WEST PORTS
# Clocks and resets in the middle of the centre channel, APB above them and scan below.
lassign $::otr::centre_gap llx lly urx ury
set west_ports [concat [::otr::ports scan_*] {clk pclk rst_n presetn} [::otr::ports apb_*]]
::otr::place_edge $west_ports west [expr {$lly + 0.3}] [expr {$ury - 0.3}] {M4 M6}

# Nothing may be left for the IO placer.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "otr_top pins: [$bterm getName] has no place"
    }
}

# HAND-OFF
# The order of the CPU buses is a hand-off view for the cluster's own floorplan: each pin's centre in um.
if {[info exists ::env(OTR_CPU_PIN_ORDER)]} {
    file mkdir [file dirname $::env(OTR_CPU_PIN_ORDER)]
    set out [open $::env(OTR_CPU_PIN_ORDER) w]
    puts $out "port,edge,layer,x_um,y_um"
    foreach port {cpu_sb_in cpu_sb_out cpu_nb_out cpu_nb_in} edge {north south north south} {
        foreach pin $::otr::cpu_pins($port) {
            lassign $pin name layer x y
            puts $out [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
        }
    }
    close $out
}
