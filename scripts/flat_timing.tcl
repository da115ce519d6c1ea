set mode $::env(FLAT_TIMING_MODE)
set corner $::env(FLAT_TIMING_CORNER)
set out $::env(FLAT_TIMING_OUT)
set top_spef $::env(FLAT_TIMING_TOP_SPEF)
set bank_spef $::env(FLAT_TIMING_BANK_SPEF)
set bank_count 8

suppress_msg 1212

proc progress {step} {
    puts "flat_timing: [clock format [clock seconds] -format %T] $step"
    flush stdout
}

# LIBRARIES
# The file dates follow the kit's own lists for the slow (SS) and fast (FF) corners. The register files have a
# typical view only, which the derates below widen.
progress "libraries"
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
foreach vt $::env(FLAT_TIMING_VT) {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $kit/asap7sc7p5t_$name
    }
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeregfile_64x64.lib

# NETLISTS
progress "netlists"
read_verilog $::env(FLAT_TIMING_BANK_NETLIST)
read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
link_design otr_top

set banks {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
    set name "gen_bank\[$bank\].gen_present.u_bank"
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "otr_bank"} {
        error "no instance $name of otr_bank in the top netlist"
    }
    lappend banks $name $cell
}

# PARASITICS
progress "parasitics"
if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach {name cell} $banks {
    read_spef -path $name $bank_spef
}

# CONSTRAINTS
# The top's SDC derates only its own register file, since it was written for the bank's abstract. The banks'
# fakeregfile_128x64 macros get the bank SDC's 10% here, because they have a typical view only.
progress "constraints"
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which in shift mode left 24,000 of the
# 55,000 registers unclocked. The scan controls get their values for the mode here, as the SDC gives them, and the
# gate pins that they hold at 1 are made unknown ahead of the SDC, so that its mean clock arrival counts those
# registers too. The pins themselves are then unconstrained endpoints and are left out of that count.
set scan_controls [get_ports {scan_en scan_mode}]
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $scan_controls
set held {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[$pin port_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
}
unset_case_analysis $scan_controls
if {[llength $held]} {
    suppress_msg 1521
    set_logic_dc $held
}
set held_names [lmap pin $held { get_full_name $pin }]

set ::TIMING_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/otr_top.sdc

# at_mean_arrival has propagated the clocks already. Setting them again would throw away the timing.
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        set_propagated_clock $clock
    }
}
set_cmd_units -time ns

set report [open $out/report.txt w]
proc section {title} {
    puts $::report "SECTION $title"
}

proc capture {args} {
    sta::with_output_to_variable text $args
    string trim $text
}

section run
puts $report "mode $mode"
puts $report "corner $corner"
foreach {key path} [list top_netlist $::env(FLAT_TIMING_TOP_NETLIST) top_spef $top_spef \
                         bank_netlist $::env(FLAT_TIMING_BANK_NETLIST) bank_spef $bank_spef] {
    if {$path eq {}} {
        puts $report "$key none"
    } else {
        puts $report "$key $path [file size $path] [file mtime $path]"
    }
}
puts $report "clk_period_ns [format %.4f [get_property [get_clocks clk] period]]"

# Outputs that drive nothing (spare read data of the register files, unused carries) have no parasitics and
# no effect, so only drivers with loads count.
section annotation
set text [capture report_parasitic_annotation -report_unannotated]
set file [open $out/unannotated.txt w]
set found {}
set kind {}
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set kind [expr {$partial eq {} ? {unannotated} : {partially_annotated}}]
        dict set found $kind 0
        dict set found ${kind}_loaded 0
        continue
    }
    set name [string trim $line]
    if {$name eq {} || $kind eq {}} continue
    dict incr found $kind
    set pin [sta::find_pin $name]
    set loaded 1
    if {$pin ne "NULL" && $pin ne {}} {
        set loaded 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {([$other is_leaf] || [$other is_top_level_port]) && [$other is_load]} {
                set loaded 1
            }
        }
        $connected finish
    }
    dict incr found ${kind}_loaded $loaded
    puts $file "$kind [expr {$loaded ? {loaded} : {no_load}}] $name"
}
close $file
foreach key {unannotated unannotated_loaded partially_annotated partially_annotated_loaded} {
    puts $report "$key [dict get $found $key]"
}

# SUMMARY
progress "slack"
section slack
puts $report [capture report_worst_slack -max -digits 4]
puts $report [capture report_worst_slack -min -digits 4]
puts $report [capture report_tns -max -digits 4]
puts $report [capture report_tns -min -digits 4]

# OpenSTA says nothing when every endpoint is constrained.
section unconstrained
set text [capture check_setup -unconstrained_endpoints -verbose]
set file [open $out/unconstrained.txt w]
puts $file $text
close $file
set count 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count
set gates 0
foreach line [split $text \n] {
    if {[string trim $line] in $held_names} {
        incr gates
    }
}
puts $report "unconstrained_endpoints [expr {$count - $gates}]"
puts $report "clock_gate_pins_made_unknown [llength $held]"

progress "worst paths"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pin} \
    -digits 4 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pin} \
    -digits 4 > $out/hold_paths.txt

# CLOCK ARRIVAL
# The mean of clk's latency at the rising-edge registers, as at_mean_arrival takes it, for the whole design, for
# the top's own registers and for each bank.
progress "clock arrival"
proc add_arrival {group seconds} {
    dict incr ::registers $group
    dict incr ::femtoseconds $group [expr {round($seconds * 1e15)}]
}

set registers {}
set femtoseconds {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set seconds [lindex [dict values $corners] 0]
    set name [get_full_name $pin]
    set group top
    foreach {bank cell} $banks {
        if {[string first "$bank/" $name] == 0} {
            set group $bank
            break
        }
    }
    add_arrival all $seconds
    add_arrival $group $seconds
}

section clock_arrival
foreach group [concat all top [dict keys $banks]] {
    if {![dict exists $registers $group]} {
        error "no clk register found in $group"
    }
    set mean($group) [expr {[dict get $femtoseconds $group] * 1e-6 / [dict get $registers $group]}]
    puts $report [format "%s registers %d mean_ns %.4f" $group [dict get $registers $group] $mean($group)]
}

# BANK PINS
# Each bank pin lies on a flat net. A hierarchical pin has no timing of its own, so each figure is taken at the
# leaf pin nearest the boundary on the side that makes it pessimistic, and counts from the bank's mean arrival:
#   input latest arrival     latest arrival at the bank's loads
#   input earliest arrival   earliest arrival at the top's driver
#   output setup required    earliest setup required time at the bank's driver
#   output hold required     latest hold required time at the top's loads
# Slacks are those of the loads beyond the boundary, since every path through such a load crosses the pin.
proc value {pin property} {
    set text [get_property $pin $property]
    if {![string is double -strict $text] || [string match -nocase *inf* $text]} {
        return {}
    }
    return $text
}

proc extreme {function values} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} {
        return {}
    }
    tcl::mathfunc::$function {*}$values
}

proc relative {time reference} {
    if {$time eq {}} {
        return -
    }
    format %.4f [expr {$time - $reference}]
}

proc slack {time} {
    if {$time eq {}} {
        return -
    }
    format %.4f $time
}

progress "bank pins"
section bank_pins
puts $report "bank pin direction late_ns early_ns setup_slack_ns hold_slack_ns leaves"
foreach {bank cell} $banks {
    set reference $mean($bank)
    foreach pin [get_pins -of_objects $cell] {
        set port [$pin port_name]
        set direction [get_property $pin direction]
        if {$port eq "clk"} continue
        set inside {}
        set outside {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {![$other is_leaf] && ![$other is_top_level_port]} continue
            if {[string first "$bank/" [get_full_name $other]] == 0} {
                lappend inside $other
            } else {
                lappend outside $other
            }
        }
        $connected finish

        if {$direction eq "input"} {
            set late_pins [lmap other $inside { if {[$other is_load]} { set other } else continue }]
            set early_pins [lmap other $outside { if {[$other is_driver]} { set other } else continue }]
            set slack_pins $late_pins
            set late {}
            foreach other $late_pins {
                lappend late [value $other arrival_max_rise] [value $other arrival_max_fall]
            }
            set late [extreme max $late]
            set early {}
            foreach other $early_pins {
                lappend early [value $other arrival_min_rise] [value $other arrival_min_fall]
            }
            set early [extreme min $early]
        } else {
            set late_pins [lmap other $inside { if {[$other is_driver]} { set other } else continue }]
            set early_pins [lmap other $outside { if {[$other is_load]} { set other } else continue }]
            set slack_pins $early_pins
            set late {}
            foreach other $late_pins {
                foreach edge {rise fall} {
                    set arrival [value $other arrival_max_$edge]
                    set margin [value $other slack_max_$edge]
                    if {$arrival ne {} && $margin ne {}} {
                        lappend late [expr {$arrival + $margin}]
                    }
                }
            }
            set late [extreme min $late]
            set early {}
            foreach other $early_pins {
                foreach edge {rise fall} {
                    set arrival [value $other arrival_min_$edge]
                    set margin [value $other slack_min_$edge]
                    if {$arrival ne {} && $margin ne {}} {
                        lappend early [expr {$arrival - $margin}]
                    }
                }
            }
            set early [extreme max $early]
        }
        set setup [extreme min [lmap other $slack_pins { value $other slack_max }]]
        set hold [extreme min [lmap other $slack_pins { value $other slack_min }]]
        puts $report [format "%s %s %s %s %s %s %s %d" $bank $port [string range $direction 0 2] \
                          [relative $late $reference] [relative $early $reference] [slack $setup] [slack $hold] \
                          [llength [concat $inside $outside]]]
    }
}

section end
close $report
progress done
