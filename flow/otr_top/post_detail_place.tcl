# Legalizing the regions moved cells up to 66 um and cost about 20 ps against the repair's own estimate, so the
# setup repair runs once more on the legal placement, and the result is legalized and mirrored again.
source [file join [file dirname [info script]] post_resize.tcl]
detailed_placement
optimize_mirroring
