# The level's constraints in one mode, as the timer reads them on the final
# database with its built tree, written out flat for the level above.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(VIEW_MODE)
set wrapper $::env(RESULTS_DIR)/6_final_$mode.sdc
set file [open $wrapper w]
puts $file "set ::TIMING_MODE $mode"
puts $file "set ::clock_tree_built 1"
puts $file "source $::env(VIEW_SDC)"
close $file
load_design 6_final.odb 6_final_$mode.sdc

file mkdir $::env(VIEW_DIR)
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$mode.sdc
