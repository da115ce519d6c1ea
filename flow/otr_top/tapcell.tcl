# Well taps in every row, with the rows cut back from each macro by the macro row halo. The outer channels between
# the banks are blocked for cells, so their rows are cut first over both bank columns and kept only in the spine.
# The centre channel keeps its rows for the CPU repeaters.
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set keep_out [::otr::setting OTR_KEEP_OUT]

# ROWS IN THE CHANNELS
set spine_from [::otr::dbu [expr {$::otr::spine_llx + $keep_out}]]
set spine_to [::otr::dbu [expr {$::otr::spine_urx - $keep_out}]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set inside 0
    foreach channel $::otr::channels {
        if {$channel eq $::otr::centre_span} {
            continue
        }
        lassign $channel lly ury
        if {[$box yMin] >= [::otr::dbu $lly] && [$box yMax] <= [::otr::dbu $ury]} {
            set inside 1
        }
    }
    if {!$inside} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    set first [expr {($spine_from - $x + $site_width - 1) / $site_width}]
    set last [expr {($spine_to - $x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$x + $first * $site_width}] $y $orient $direction \
        [expr {$last - $first}] $site_width
    incr cut
}
puts "otr_top rows: $cut rows in the outer channels kept to the spine"

# TAPS
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# CPU STAGES
source [file join [file dirname [info script]] cpu_stages.tcl]
