# Abstract views of a hardened level from one stage's database: the LEF, and the
# Liberty of the one corner that this session loads. With several corners in one
# session the fast view takes the slow clock-to-output, so each corner gets its own.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)

# The top drives these pins itself, so the views count no driver of their own (a
# driving cell on the clock port would add its delay to every arc). The stage's
# SDC also names the slow library in those lines, which the fast session lacks.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set views_sdc [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $views_sdc $line
  }
}
close $source
close $views_sdc
load_design $stage.odb ${stage}_views.sdc

# The final stage is read with the parasitics extracted from its routing.
if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[regexp {^[3-9]} $stage]} {
  estimate_parasitics -placement
}
if {[regexp {^[4-9]} $stage]} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_NAME).lib
if {$::env(VIEW_LEF)} {
  set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The level above places the block in R0 and MY, and a LEF macro without a
  # SYMMETRY statement allows R0 alone.
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  if {![regexp {\n\s*SYMMETRY } $text]} {
    if {![regsub {(\n\s*SIZE [^\n]*;)} $text "\\1\n  SYMMETRY X Y ;" text]} {
      error "write_views.tcl: no SIZE statement in $lef_file"
    }
    set lef [open $lef_file w]
    puts -nonewline $lef $text
    close $lef
  }
}
