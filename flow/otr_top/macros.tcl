# Banks in two columns facing the spine, the quota SRAM at the north end of the spine, keep-outs, and regions for
# the response path and the spine ends.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set keep_out [::otr::setting OTR_KEEP_OUT]

proc ::otr::blockage {llx lly urx ury} {
    odb::dbBlockage_create [ord::get_db_block] [::otr::dbu $llx] [::otr::dbu $lly] [::otr::dbu $urx] [::otr::dbu $ury]
}

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "otr_bank"} {
        lappend banks $inst
    }
}
if {[llength $banks] == 0} {
    error "otr_top macros: no instance of otr_bank"
}
foreach inst $banks {
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "otr_top macros: no bank number in [$inst getName]"
    }
    lassign [::otr::bank_place $index] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "bank %d %-32s at %8.3f %8.3f %s" $index [$inst getName] $x $y $orientation]
}

# QUOTA SRAM
# Centred in the spine below the north strip, beside the front end. The gap above it leaves room for the hold
# buffers that its pins need.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 1} {
    error "otr_top macros: expected one fakeregfile_64x64, found [llength $srams]"
}
set sram_gap [::otr::setting OTR_SRAM_GAP]
set sram_x [::otr::down [expr {($::otr::spine_llx + $::otr::spine_urx - $::otr::sram_width) / 2}] $::otr::grid]
set sram_y [::otr::down [expr {[lindex $::otr::north_strip 1] - $sram_gap - $::otr::sram_height}] $::otr::grid]
set sram [lindex $srams 0]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus LOCKED

# KEEP-OUTS
# The channels between banks stay plain routing channels over the bank columns. Only the CPU repeaters stand in
# them, fixed beforehand, so their blockages are soft. Each macro keeps a ring free of cells so that its pins can
# be reached.
foreach channel $::otr::channels {
    lassign $channel lly ury
    foreach blockage [list [::otr::blockage $::otr::west_x $lly $::otr::spine_llx $ury] \
            [::otr::blockage $::otr::east_x $lly $::otr::core_urx $ury]] {
        $blockage setSoft
    }
}
foreach inst [concat $banks $srams] {
    set box [$inst getBBox]
    set llx [expr {max([::otr::um [$box xMin]] - $keep_out, $::otr::core_llx)}]
    set lly [expr {max([::otr::um [$box yMin]] - $keep_out, $::otr::core_lly)}]
    set urx [expr {min([::otr::um [$box xMax]] + $keep_out, $::otr::core_urx)}]
    set ury [expr {min([::otr::um [$box yMax]] + $keep_out, $::otr::core_ury)}]
    ::otr::blockage $llx $lly $urx $ury
}

# RESPONSE PATH AND END REGIONS
# The upstream port's skid registers and the response arbiter answer the north pins within the cycle (ready in,
# valid and ready out), so they stay at the north end of the spine. Each pair's return, request, tag and response
# taps stay at their pair's latitude in the spine, beside the banks' spine-edge pins. The request merge and the
# m_axi return registers stay at the south end. Left free, the placer drew the taps north after the arbiter and
# stretched their select trees over 270 um. The regions steer global placement only, and post_resize.tcl removes
# them before legalization.
#
# Only registers and clock gates keep their module's name after flat synthesis. A gate joins a group when every
# register or clock gate it is fed by or feeds belongs to that group. Ports and bank pins count for no group.
proc ::otr::response_group {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(?:u_response_path\.g_pair|gen_pair)\[(\d+)\]\.} $name -> pair]} {
        return pair_$pair
    }
    if {[string match u_upstream_port.* $name] || [string match u_response_path.u_arbiter.* $name]} {
        return north_end
    }
    if {[string match u_merge.* $name] || [regexp {^u_response_path\.(u_[rb]_gate\.)?[^.]+$} $name]} {
        return south_end
    }
    return other
}

proc ::otr::is_anchor {inst} {
    expr {[$inst isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc ::otr::anchor_label {inst} {
    if {[[$inst getMaster] getName] eq "otr_bank"} {
        return {}
    }
    return [list [::otr::response_group [$inst getName]]]
}

# Union of two labels; two different groups give "mixed"
proc ::otr::join_labels {first second} {
    set both [lsort -unique [concat $first $second]]
    if {[llength $both] > 1} {
        return mixed
    }
    return $both
}

proc ::otr::signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        return ""
    }
    return $net
}

proc ::otr::net_driver {net} {
    if {![info exists ::otr::drivers($net)]} {
        set ::otr::drivers($net) ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set ::otr::drivers($net) [$iterm getInst]
                break
            }
        }
    }
    return $::otr::drivers($net)
}

# Groups of the registers that feed (direction in) or are fed by (direction out) a gate through other gates
proc ::otr::cone {inst direction} {
    set key $direction,$inst
    if {[info exists ::otr::cones($key)]} {
        return $::otr::cones($key)
    }
    set ::otr::cones($key) {}
    set label {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set net [::otr::signal_net $iterm]
        if {$net eq ""} {
            continue
        }
        if {$direction eq "in"} {
            set neighbours [::otr::net_driver $net]
        } else {
            set neighbours {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend neighbours [$load getInst]
                }
            }
        }
        foreach other $neighbours {
            if {[::otr::is_anchor $other]} {
                set label [::otr::join_labels $label [::otr::anchor_label $other]]
            } else {
                set label [::otr::join_labels $label [::otr::cone $other $direction]]
            }
            if {$label eq "mixed"} {
                break
            }
        }
        if {$label eq "mixed"} {
            break
        }
    }
    set ::otr::cones($key) $label
    return $label
}

set response_groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[::otr::is_anchor $inst]} {
        set label [::otr::anchor_label $inst]
    } else {
        set label [::otr::join_labels [::otr::cone $inst in] [::otr::cone $inst out]]
    }
    if {[llength $label] == 1 && $label ni {mixed other}} {
        dict lappend response_groups $label $inst
    }
}
array unset ::otr::cones
array unset ::otr::drivers

# Region heights from the members' area at a set utilization, across the spine between the keep-outs. The north
# end sits under the north strip, around the quota SRAM, and the south end above the south strip; pair 0 and
# pair 3 give way to them where they would overlap.
set region_utilization [::otr::setting OTR_REGION_UTILIZATION]
set region_llx [expr {$::otr::spine_llx + $keep_out}]
set region_urx [expr {$::otr::spine_urx - $keep_out}]
set region_width [expr {$region_urx - $region_llx}]
set region_area [dict create]
foreach name [dict keys $response_groups] {
    set area 0.0
    foreach inst [dict get $response_groups $name] {
        set master [$inst getMaster]
        set area [expr {$area + [::otr::um [$master getWidth]] * [::otr::um [$master getHeight]]}]
    }
    dict set region_area $name $area
}
foreach name {north_end south_end pair_0 pair_1 pair_2 pair_3} {
    if {![dict exists $response_groups $name]} {
        error "otr_top macros: no cell for the region $name"
    }
}
proc ::otr::region_height {area} {
    upvar region_utilization utilization region_width width
    ::otr::up [expr {$area / $utilization / $width}] $::otr::row_height
}
set sram_box [$sram getBBox]
set sram_area [expr {([::otr::um [$sram_box dx]] + 2 * $keep_out) * ([::otr::um [$sram_box dy]] + 2 * $keep_out)}]
set north_ury [lindex $::otr::north_strip 1]
set north_lly [expr {$north_ury - [::otr::region_height [expr {[dict get $region_area north_end] + $sram_area * $region_utilization}]]}]
set south_lly [lindex $::otr::south_strip 3]
set south_ury [expr {$south_lly + [::otr::region_height [dict get $region_area south_end]]}]
set boxes [dict create north_end [list $north_lly $north_ury] south_end [list $south_lly $south_ury]]
foreach pair {0 1 2 3} {
    set height [::otr::region_height [dict get $region_area pair_$pair]]
    set middle [expr {[dict get $::otr::pair_y $pair] + $::otr::bank_height / 2}]
    set lly [expr {$middle - $height / 2}]
    set lly [expr {min($lly, $north_lly - $height)}]
    set lly [expr {max($lly, $south_ury)}]
    dict set boxes pair_$pair [list $lly [expr {$lly + $height}]]
}

foreach name {north_end pair_0 pair_1 pair_2 pair_3 south_end} {
    lassign [dict get $boxes $name] lly ury
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [::otr::dbu $region_llx] [::otr::dbu $lly] [::otr::dbu $region_urx] [::otr::dbu $ury]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $response_groups $name] {
        $group addInst $inst
    }
    set members [dict get $response_groups $name]
    set registers [llength [lmap inst $members {expr {[::otr::is_anchor $inst] ? $inst : [continue]}}]]
    puts [format "otr_top region %-9s y %7.2f to %7.2f um, %5d cells (%4d registers), %7.1f um2" \
        $name $lly $ury [llength $members] $registers [dict get $region_area $name]]
}
