# Sizes of the top floorplan, all derived from the bank's abstract and the settings in config.mk. Every floorplan
# script of the top sources this file, so the outline, the bank places, the pins and the grid agree.
namespace eval ::otr {}

proc ::otr::setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "otr_top floorplan: $name is not set"
    }
    return $::env($name)
}

# Round up or down to a grid, in um
proc ::otr::up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc ::otr::down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc ::otr::dbu {microns} {
    expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

proc ::otr::um {dbu} {
    expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}

proc ::otr::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "otr_top floorplan: no LEF loaded for $name"
    }
    return $master
}

# SETTINGS
set ::otr::margin [::otr::setting OTR_CORE_MARGIN]
set ::otr::channel [::otr::setting OTR_CHANNEL]
set ::otr::centre_channel [::otr::setting OTR_CENTRE_CHANNEL]
set ::otr::spine [::otr::setting OTR_SPINE]
set ::otr::strip [::otr::setting OTR_STRIP]
set ::otr::strap_pitch [::otr::setting OTR_STRAP_PITCH]
set ::otr::strap_width [::otr::setting OTR_STRAP_WIDTH]
set ::otr::strap_offset [::otr::setting OTR_STRAP_OFFSET]

# Bank corners sit on 0.192 um, the common pitch of M4, M5, M6 and M7, so the tracks of the bank's M4 and M6 pins
# line up with the top's in both orientations.
set ::otr::grid 0.192

# BANK AND MACRO SIZES
set bank_master [::otr::master otr_bank]
set ::otr::bank_width [::otr::um [$bank_master getWidth]]
set ::otr::bank_height [::otr::um [$bank_master getHeight]]
set sram_master [::otr::master fakeregfile_64x64]
set ::otr::sram_width [::otr::um [$sram_master getWidth]]
set ::otr::sram_height [::otr::um [$sram_master getHeight]]

# SITE
set ::otr::site_width 0
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite [::otr::setting PLACE_SITE]]
    if {$site ne "NULL"} {
        set ::otr::site_width [::otr::um [$site getWidth]]
        set ::otr::row_height [::otr::um [$site getHeight]]
        break
    }
}
if {$::otr::site_width == 0} {
    error "otr_top floorplan: no site $::env(PLACE_SITE)"
}

# VERTICAL STACK
# From the south: strip, pair 3, channel, pair 2, centre channel, pair 1, channel, pair 0, strip. The core's
# corners sit on the rows and sites, the banks on the track grid.
set ::otr::core_llx [::otr::up $::otr::margin $::otr::site_width]
set ::otr::core_lly [::otr::up $::otr::margin $::otr::row_height]
set ::otr::pair_y [dict create]
set y [::otr::up [expr {$::otr::core_lly + $::otr::strip}] $::otr::grid]
foreach pair {3 2 1 0} {
    dict set ::otr::pair_y $pair $y
    if {$pair == 2} {
        set y [::otr::down [expr {$y + $::otr::bank_height + $::otr::centre_channel}] $::otr::grid]
    } else {
        set y [::otr::up [expr {$y + $::otr::bank_height + $::otr::channel}] $::otr::grid]
    }
}
set ::otr::channel [expr {[dict get $::otr::pair_y 0] - [dict get $::otr::pair_y 1] - $::otr::bank_height}]
set ::otr::centre_channel [expr {[dict get $::otr::pair_y 1] - [dict get $::otr::pair_y 2] - $::otr::bank_height}]
set ::otr::core_ury [expr {$::otr::core_lly + [::otr::up [expr {[dict get $::otr::pair_y 0] + $::otr::bank_height + $::otr::strip - $::otr::core_lly}] $::otr::row_height]}]

# HORIZONTAL STACK
# West column, spine, east column. The spine is rounded so that the east column starts on the grid.
set ::otr::west_x [::otr::up $::otr::core_llx $::otr::grid]
set ::otr::spine_llx [expr {$::otr::west_x + $::otr::bank_width}]
set ::otr::east_x [::otr::up [expr {$::otr::spine_llx + $::otr::spine}] $::otr::grid]
set ::otr::spine_urx $::otr::east_x
set ::otr::spine [expr {$::otr::spine_urx - $::otr::spine_llx}]
set ::otr::core_urx [expr {$::otr::core_llx + [::otr::up [expr {$::otr::east_x + $::otr::bank_width - $::otr::core_llx}] $::otr::site_width]}]

set ::otr::die_urx [expr {$::otr::core_urx + $::otr::core_llx}]
set ::otr::die_ury [expr {$::otr::core_ury + $::otr::core_lly}]

# Regions by name, {llx lly urx ury} in um
set ::otr::north_strip [list $::otr::core_llx [expr {[dict get $::otr::pair_y 0] + $::otr::bank_height}] $::otr::core_urx $::otr::core_ury]
set ::otr::south_strip [list $::otr::core_llx $::otr::core_lly $::otr::core_urx [dict get $::otr::pair_y 3]]
set ::otr::west_column [list $::otr::west_x $::otr::core_lly $::otr::spine_llx $::otr::core_ury]
set ::otr::east_column [list $::otr::east_x $::otr::core_lly $::otr::core_urx $::otr::core_ury]
set centre_lly [expr {[dict get $::otr::pair_y 2] + $::otr::bank_height}]
set ::otr::centre_gap [list $::otr::core_llx $centre_lly $::otr::spine_llx [dict get $::otr::pair_y 1]]

# Channels between the banks of one column, {lly ury}, from the north
set ::otr::channels {}
foreach {upper lower} {0 1 1 2 2 3} {
    lappend ::otr::channels [list [expr {[dict get $::otr::pair_y $lower] + $::otr::bank_height}] [dict get $::otr::pair_y $upper]]
}
set ::otr::centre_span [lindex $::otr::channels 1]

# Bank b: pair b/2 from the north, west for even b
proc ::otr::bank_place {index} {
    set pair [expr {$index / 2}]
    if {$index % 2 == 0} {
        return [list $::otr::west_x [dict get $::otr::pair_y $pair] R0]
    }
    return [list $::otr::east_x [dict get $::otr::pair_y $pair] MY]
}

# M9 straps, VDD and VSS side by side, across the whole die; centre lines in um
proc ::otr::strap_centres {} {
    set centres {}
    for {set x $::otr::strap_offset} {$x < $::otr::die_urx} {set x [expr {$x + $::otr::strap_pitch}]} {
        lappend centres $x [expr {$x + 2 * $::otr::strap_width}]
    }
    return $centres
}
