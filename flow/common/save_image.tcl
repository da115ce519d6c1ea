# Picture of a DEF, for openroad with QT_QPA_PLATFORM=offscreen.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# PICTURE_PIXELS sets the picture's height, 1000 pixels unless given.
set pixels 1000.0
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / double($pixels)}] $::env(PICTURE_FILE)
exit
