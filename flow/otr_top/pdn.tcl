# Supply grid of the top: M1 and M2 rails with M5 straps, M8 and M9 straps across the die with wide ones over the
# spine, the strips and the channels, M8 ties over the banks, and via stacks from M9 down to the banks' M6 supply
# pins and to the quota SRAM's M4 pins.
source [file join [file dirname [info script]] geometry.tcl]

# NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
set m5_pitch [::otr::setting OTR_M5_PITCH]
set m5_pair 0.312
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.5

# The pitch runs out 9 um short of the core's east edge, where the last cells of each row then drew their current
# along the M2 rails (about 4 mV more drop there than 10 um to the west). One more pair stands as far in from the
# east edge as the first does from the west.
set m5_east [expr {$::otr::core_urx - $::otr::core_llx - 1.5 - 0.192}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_east -number_of_straps 1

# The pitch also falls on the banks beside the spine and on the quota table, where the straps are cut, so the
# spine's cells next to them stood up to 10 um from a strap. The clock buffers and gates there then read the worst
# drop (17.8 mV east of the table, 16.1 mV at the spine's west edge). Each gap wider than half the pitch beside
# the spine's edges and the table's sides gets one more pair in its middle.
proc ::otr::m5_gap_middle {edge side pitch pair} {
    # Left edges of the pattern's pairs stand at first + k * pitch.
    set first [expr {$::otr::core_llx + 1.5 - 0.06}]
    if {$side eq "east"} {
        set other [expr {$first + (floor(($edge - $first) / $pitch) + 1) * $pitch}]
    } else {
        set other [expr {$first + (ceil(($edge - $pair - $first) / $pitch) - 1) * $pitch + $pair}]
    }
    if {abs($other - $edge) < $pitch / 2} {
        return {}
    }
    return [expr {($edge + $other) / 2}]
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set sram_box [$inst getBBox]
    }
}
set halo 1.0
set flanks [list [list $::otr::spine_llx east] [list $::otr::spine_urx west] \
    [list [expr {[::otr::um [$sram_box xMin]] - $halo}] west] [list [expr {[::otr::um [$sram_box xMax]] + $halo}] east]]
foreach flank $flanks {
    set middle [::otr::m5_gap_middle {*}$flank $m5_pitch $m5_pair]
    if {$middle eq ""} {
        continue
    }
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
        -offset [expr {$middle - $m5_pair / 2 + 0.06 - $::otr::core_llx}] -number_of_straps 1
    puts [format "otr_top grid: M5 pair at %.3f um beside the macro edge at %.3f um" $middle [lindex $flank 0]]
}

# One M8 pair runs along the middle of the centre channel, where the CPU repeaters stand over the bank columns.
# The M8 straps stop at the banks, whose own grid ends on M6, so over the columns they remain only in the
# channels and strips.
lassign $::otr::centre_span centre_lly centre_ury
set m8_offset [expr {fmod(($centre_lly + $centre_ury) / 2 - $::otr::strap_width - $::otr::core_lly, $::otr::strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $::otr::strap_width -spacing $::otr::strap_width \
    -pitch $::otr::strap_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $::otr::strap_width -spacing $::otr::strap_width \
    -pitch $::otr::strap_pitch -offset [expr {$::otr::strap_offset - $::otr::core_llx}]

# WIDE STRAPS
# Pairs of 2 um straps, the most that M8 and M9 allow, 1 um apart. pdngen silently drops a 2 um strap that runs
# 1.16 um from a narrow one of the other net, so they keep 1.6 um off the narrow straps.
set wide 2.0
set wide_space 1.0
set clearance 1.6

# M9 over the spine, one wide pair in the middle of each gap between the narrow pairs. They cross no bank, so they
# add no via stack down to the banks and take no M7 track over the bank columns.
set narrow_pair [expr {3 * $::otr::strap_width}]
set gap_centre [expr {$::otr::strap_offset - $::otr::strap_width / 2 + $narrow_pair + ($::otr::strap_pitch - $narrow_pair) / 2}]
set first [expr {$gap_centre + ceil(($::otr::spine_llx + $wide + $wide_space / 2 - $gap_centre) / $::otr::strap_pitch) * $::otr::strap_pitch}]
set count [expr {int(floor(($::otr::spine_urx - $wide - $wide_space / 2 - $first) / $::otr::strap_pitch)) + 1}]
add_pdn_stripe -grid top -layer M9 -width $wide -spacing $wide_space -pitch $::otr::strap_pitch \
    -offset [expr {$first - ($wide + $wide_space) / 2 - $::otr::core_llx}] -number_of_straps $count

# M8 across each strip and channel, in the widest space that the narrow straps leave there. The strips get two
# pairs, because their CPU stages fill the rows at both edges and M5 would carry their current 6 um or more.
proc ::otr::narrow_m8 {offset} {
    set straps {}
    set half [expr {$::otr::strap_width / 2}]
    for {set y [expr {$::otr::core_lly + $offset}]} {$y < $::otr::core_ury} {set y [expr {$y + $::otr::strap_pitch}]} {
        lappend straps [list [expr {$y - $half}] [expr {$y + $half}]] \
            [list [expr {$y + 2 * $::otr::strap_width - $half}] [expr {$y + 2 * $::otr::strap_width + $half}]]
    }
    return [lsort -real -index 0 $straps]
}
set narrow [::otr::narrow_m8 $m8_offset]
set bands [list [list [lindex $::otr::south_strip 1] [lindex $::otr::south_strip 3] 2] \
    [list [lindex $::otr::north_strip 1] [lindex $::otr::north_strip 3] 2]]
foreach channel $::otr::channels {
    lappend bands [list {*}$channel 1]
}
foreach band $bands {
    # pdngen cuts a wide strap back to the spine where it comes within 1 um of a bank.
    lassign $band low high pairs
    set low [expr {$low + 1.2}]
    set high [expr {$high - 1.2}]
    set spans {}
    set from $low
    foreach strap $narrow {
        lassign $strap bottom top
        if {$top + $clearance <= $low || $bottom - $clearance >= $high} {
            continue
        }
        lappend spans [list $from [expr {$bottom - $clearance}]]
        set from [expr {max($from, $top + $clearance)}]
    }
    lappend spans [list $from $high]
    set best {0 0}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $span
        }
    }
    lassign $best bottom top
    set width [expr {($top - $bottom - (2 * $pairs - 1) * $wide_space) / (2 * $pairs)}]
    set width [expr {min($wide, floor($width / 0.004) * 0.004)}]
    if {$width < $::otr::strap_width} {
        puts "otr_top grid: no room for wide M8 straps between $low and $high"
        continue
    }
    add_pdn_stripe -grid top -layer M8 -width $width -spacing $wide_space -pitch [expr {2 * ($width + $wide_space)}] \
        -offset [expr {$bottom + $width / 2 - $::otr::core_lly}] -number_of_straps $pairs
}

# Cut pitches keep the stacked vias apart as the deck asks (V6 0.078 um, V8 0.114 um). The stacks' M6 and M7
# pads take the size of the cut array, and the deck allows those layers 0.64 um at most across (M6.W.2, M7.W.2),
# which the 0.8 um straps' arrays broke at 331 places, so the arrays are four cuts at most each way.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 4 -max_columns 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.12 0.12}

# BANKS
# Each crossing of an M9 strap with a bank's M6 pin gets a via stack. Its M7 pad takes the tracks under the strap,
# about a tenth of a bank column at this pitch, and the CPU buses keep off them.
define_pdn_grid -macro -cells otr_bank -name bank -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M9} -cut_pitch {0.12 0.12} -max_rows 4 -max_columns 4

# M8 straps over each bank tie its M9 straps together between the bank's M6 pins, one strap in each space between
# two pin pairs, VDD and VSS in turn. They cross no via stack, so they need no M7 track.
set rails {}
foreach term [[::otr::master otr_bank] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend rails [list [::otr::um [$box yMin]] [::otr::um [$box yMax]]]
            }
        }
    }
}
set rails [lsort -real -index 0 $rails]
set spaces {}
foreach lower [lrange $rails 0 end-1] upper [lrange $rails 1 end] {
    if {[lindex $upper 0] - [lindex $lower 1] > $wide + 2 * $wide_space} {
        lappend spaces [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
    }
}
if {[llength $spaces] < 2} {
    error "otr_top grid: the bank's M6 pins leave no room for M8 straps"
}
set rail_pitch [expr {[lindex $spaces 1] - [lindex $spaces 0]}]
add_pdn_stripe -grid bank -layer M8 -width $wide -spacing [expr {$rail_pitch - $wide}] \
    -pitch [expr {2 * $rail_pitch}] -offset [lindex $spaces 0]
add_pdn_connect -grid bank -layers {M8 M9} -cut_pitch {0.12 0.12}

# QUOTA SRAM
# M5 straps every 1.08 um across the M4 bars, with stacks up to each M8 strap that crosses the table. M6 straps
# over the table would block those stacks, and stacks from M6 to M9 would clear the M8 straps from above it.
define_pdn_grid -macro -cells fakeregfile_64x64 -name sram -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 4 -max_columns 4
