# Picture of a top layout from its DEF: openroad -no_splash -exit picture.tcl, with OTR_TECH_LEF, OTR_LEFS,
# OTR_DEF and OTR_PICTURE set, and QT_QPA_PLATFORM=offscreen. Cells and macros are shown with the signal pins;
# OTR_SHOW_POWER=1 adds the supply grid.
read_lef $::env(OTR_TECH_LEF)
foreach lef $::env(OTR_LEFS) {
    read_lef $lef
}
read_def $::env(OTR_DEF)

set power [expr {[info exists ::env(OTR_SHOW_POWER)] && $::env(OTR_SHOW_POWER)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" [expr {$power && $layer in {M8 M9}}]]
}
lappend options -display_option [list "Nets/Power" $power] -display_option [list "Nets/Ground" $power]
lappend options -display_option [list "Instances/Physical/*" false]
save_image {*}$options -resolution 0.2 $::env(OTR_PICTURE)
