# Picture of a DEF, for openroad with QT_QPA_PLATFORM=offscreen.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getBBox] getDY]]
save_image -resolution [expr {$height / 1000.0}] $::env(PICTURE_FILE)
exit
