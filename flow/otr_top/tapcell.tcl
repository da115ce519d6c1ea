# Well taps in every row, with the rows cut back from each macro by the macro row halo. The channels between the
# banks keep their rows over the bank columns for the CPU repeaters.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set keep_out [::otr::setting OTR_KEEP_OUT]

# TAPS
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CPU STAGES
source [file join [file dirname [info script]] cpu_stages.tcl]

# BANK SCAN JUNCTIONS
# A bank's scan pins face the spine, and the chain's top pins sit on the west edge in the centre channel, so the
# wire can only run through the centre channel and then along the spine. Left to the Steiner estimate it cuts
# across the banks, where no repeater can stand, and repair strings small buffers along it. A fixed buffer on
# each of these nets at the spine end of the centre channel makes the estimate follow the real route, and each
# half can be repaired in rows. The buffer is a strong low-threshold one, because it alone drives the 97 um to
# the west pin and the pin's 10 fF (a BUFx4 there took 110 ps on a north-east bank's chain).
set junction_master [::otr::master BUFx6f_ASAP7_75t_L]
set junction_x [::otr::dbu [expr {$::otr::spine_llx + $keep_out + 1.0}]]
lassign $::otr::centre_span centre_lly centre_ury
set junction_y [::otr::dbu [expr {($centre_lly + $centre_ury) / 2}]]
set junctions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "otr_bank"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match scan_in* $pin] && ![string match scan_out* $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            continue
        }
        set name [string map {\\ {} [ _ ] _ . _} "[$inst getName]_${pin}_junction"]
        set buffer [odb::dbInst_create $block $junction_master $name]
        set far [odb::dbNet_create $block "${name}_net"]
        if {[string match scan_in* $pin]} {
            $iterm disconnect
            $iterm connect $far
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $far
        } else {
            $iterm disconnect
            $iterm connect $far
            [$buffer findITerm A] connect $far
            [$buffer findITerm Y] connect $net
        }
        ::otr::fix_near $buffer $junction_x [expr {$junction_y + (($junctions % 24) - 12) * [::otr::dbu $::otr::row_height]}]
        $buffer setDoNotTouch 1
        incr junctions
    }
}
puts "otr_top bank scan junctions: $junctions buffers"
