# Synthesis of one level with gatesyn. tools/flow.mk sets the environment:
# SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_SDC_HELPER, SYNTH_LIBS, SYNTH_MACRO_LIBS,
# SYNTH_BLACKBOXES (may be empty), SYNTH_LEFS, SYNTH_DONT_USE, SYNTH_RC,
# SYNTH_THREADS, SYNTH_NETLIST and SYNTH_REPORTS.

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting SYNTH_THREADS]

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF). The
# register file macros' views are in ns and pF.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]
read_lef [setting SYNTH_LEFS]
flow_source [setting SYNTH_RC]

# DESIGN
# Registers keep their RTL names and polarity so that the scan swap, the
# equivalence check and the RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
  }
}
read_rtl -top $top -ignore_assertions {*}$boxes [setting SYNTH_FILES]

# CONSTRAINTS
# The SDC sources the port-budget helper beside it.
set ::TIMING_MODE func
read_sdc -read_dir [file dirname [setting SYNTH_SDC_HELPER]] [setting SYNTH_SDC]

# MAPPING
# The stages guide the equivalence check of later netlists.
synthesize -effort high -stages $reports/stages

# REPORTS
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/checks.txt
report_memories > $reports/memories.txt
report_self_check > $reports/self_check.txt
write_register_record $reports/registers.tsv

write_netlist -flat [setting SYNTH_NETLIST]
