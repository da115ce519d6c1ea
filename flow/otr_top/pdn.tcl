# Supply grid of the top: M1 and M2 rails with M5 straps under the spine and strips, M8 and M9 straps across the
# die, and via stacks from M9 down to the banks' M6 supply pins and to the quota SRAM's M4 pins.
source [file join [file dirname [info script]] geometry.tcl]

# NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [::otr::setting OTR_M5_PITCH] -offset 1.5
# One M8 pair runs along the middle of each channel, where the CPU repeaters stand over the bank columns. The
# centre channel's pair sets the offset of the pitch, and an outer channel gets a pair of its own unless the pitch
# already puts one within 3.2 um of its middle (a pair and its spacing).
lassign $::otr::centre_span centre_lly centre_ury
set m8_offset [expr {fmod(($centre_lly + $centre_ury) / 2 - $::otr::strap_width - $::otr::core_lly, $::otr::strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $::otr::strap_width -spacing $::otr::strap_width \
    -pitch $::otr::strap_pitch -offset $m8_offset
foreach channel $::otr::channels {
    lassign $channel lly ury
    set offset [expr {($lly + $ury) / 2 - $::otr::strap_width - $::otr::core_lly}]
    set phase [expr {fmod(fmod($offset - $m8_offset, $::otr::strap_pitch) + $::otr::strap_pitch, $::otr::strap_pitch)}]
    if {min($phase, $::otr::strap_pitch - $phase) < 4 * $::otr::strap_width} {
        continue
    }
    add_pdn_stripe -grid top -layer M8 -width $::otr::strap_width -spacing $::otr::strap_width \
        -pitch $::otr::strap_pitch -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid top -layer M9 -width $::otr::strap_width -spacing $::otr::strap_width \
    -pitch $::otr::strap_pitch -offset [expr {$::otr::strap_offset - $::otr::core_llx}]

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

# QUOTA SRAM
define_pdn_grid -macro -cells fakeregfile_64x64 -name sram -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.12 0.12} -max_rows 4 -max_columns 4
