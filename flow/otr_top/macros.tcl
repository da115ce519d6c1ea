# Banks in two columns facing the spine, the quota SRAM at the north end of the spine, and keep-outs.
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
# The channels between banks stay plain routing channels, so they are blocked whole. Only the CPU repeaters stand
# in the centre channel, fixed beforehand, so its blockages are soft. Each macro keeps a ring free of cells so that
# its pins can be reached.
foreach channel $::otr::channels {
    lassign $channel lly ury
    set blockages [list [::otr::blockage $::otr::west_x $lly $::otr::spine_llx $ury] \
        [::otr::blockage $::otr::east_x $lly $::otr::core_urx $ury]]
    if {$channel eq $::otr::centre_span} {
        foreach blockage $blockages {
            $blockage setSoft
        }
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

# NORTH END
# The upstream port's skid registers and the arbiter's B merge answer the north pins within the cycle (ready in,
# valid and ready out), so they are kept at the north end of the spine, as the floorplan plans them. Left free, the
# placer drew them to the middle of the spine after the banks' response buses. The region is inclusive: other cells
# may share it.
set north_region [odb::dbRegion_create $block north_end]
odb::dbBox_create $north_region [::otr::dbu [expr {$::otr::spine_llx + $keep_out}]] \
    [::otr::dbu [dict get $::otr::pair_y 0]] [::otr::dbu [expr {$::otr::spine_urx - $keep_out}]] \
    [::otr::dbu [lindex $::otr::north_strip 1]]
$north_region setRegionType INCLUSIVE
set north_group [odb::dbGroup_create $north_region north_end]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_upstream_port.* $name] || [string match u_response_path.u_arbiter.u_b_merge.* $name]} {
        $north_group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "otr_top macros: no cell of the upstream port or the B merge for the north end"
}
puts "otr_top north end: $members cells"
