# Outline from the bank's size: two columns of four banks either side of the spine, with a strip at each end.
source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::otr::die_urx $::otr::die_ury]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::otr::core_llx $::otr::core_lly $::otr::core_urx $::otr::core_ury]

puts [format "otr_top outline %.3f x %.3f um, core %s, spine %.3f um, channels %.3f and %.3f um" \
    $::otr::die_urx $::otr::die_ury $::env(CORE_AREA) $::otr::spine $::otr::channel $::otr::centre_channel]
