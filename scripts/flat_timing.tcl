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
progress "constraints"
proc is_buffer {pin} {
    set cell [[$pin instance] liberty_cell]
    expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc leaves {pin test} {
    set found {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {([$other is_leaf] || [$other is_top_level_port]) && [$other $test]} {
            lappend found $other
        }
    }
    $connected finish
    return $found
}

# Loads of a port's net and of the buffers and inverters that it drives
proc network_loads {port} {
    set loads {}
    set queue [list $port]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach load [leaves $driver is_load] {
            if {[$load is_leaf] && [is_buffer $load]} {
                lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
            } else {
                lappend loads $load
            }
        }
    }
    return $loads
}

# Scan control values as the SDC sets them
set scan_controls [get_ports {scan_en scan_mode}]
set scan_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_value $scan_controls

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so in shift mode the registers behind
# every gate on scan_en would have no clock. The gate pins that the scan controls hold at 1 are found here.
set held_gates {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[$pin port_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held_gates $pin
        }
    }
}
set held_names [lmap pin $held_gates { get_full_name $pin }]

# Every other load of the scan control networks keeps the value that the SDC gives it
set control_loads {0 {} 1 {}}
foreach port $scan_controls {
    foreach load [network_loads [sta::find_pin [get_full_name $port]]] {
        set value [sta::pin_sim_logic_value $load]
        if {$value in {0 1} && [get_full_name $load] ni $held_names} {
            dict lappend control_loads $value $load
        }
    }
}
# Bank pins that the mode holds constant have no budget
set banks_held {}
foreach {name cell} $banks {
    foreach pin [get_pins -of_objects $cell] {
        foreach other [concat [leaves $pin is_driver] [leaves $pin is_load]] {
            if {[sta::pin_sim_logic_value $other] in {0 1}} {
                dict set banks_held "$name/[$pin port_name]" 1
                break
            }
        }
    }
}
unset_case_analysis $scan_controls

# The held gate pins are unknown while the SDC is read, so that its mean clock arrival counts the registers behind
# them. Once it is read, the case analysis moves from the ports to the other loads of their networks, so the gate
# pins are timed against the scan controls' own input delays while every other load keeps its value.
if {[llength $held_gates]} {
    suppress_msg 1521
    set_logic_dc $held_gates
}

set ::TIMING_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/otr_top.sdc

foreach port $scan_controls {
    set value [sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]]
    if {$value ne $scan_value} {
        error "the SDC holds [get_full_name $port] at $value in $mode, not at $scan_value"
    }
}
if {[llength $held_gates]} {
    unset_case_analysis $scan_controls
    dict for {value pins} $control_loads {
        if {[llength $pins]} {
            set_case_analysis $value $pins
        }
    }
}
set still_held {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICGx*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[$pin port_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
            lappend still_held [get_full_name $pin]
        }
    }
}
if {[llength $still_held]} {
    error "clock gate pins still held at 1 in $mode: [lrange $still_held 0 9]"
}

# The bank's SDC gives both its register files 10% on cell delay, since they have a typical view only. The top's
# SDC sets it on fakeregfile_64x64 for its own table, which reaches the banks' 64x64 files when timed flat but not
# their 128x64 files. Every register file of the banks gets the bank's figures here, after the SDC.
set bank_macros {}
foreach {name cell} $banks {
    set macros [get_cells -quiet "[string map {[ \\[ ] \\]} $name]/*" -filter "ref_name =~ fakeregfile_*"]
    if {![llength $macros]} {
        error "no register file found in $name"
    }
    lappend bank_macros {*}$macros
}
set_timing_derate -early -cell_delay 0.90 $bank_macros
set_timing_derate -late -cell_delay 1.10 $bank_macros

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

# FIGURES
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
puts $report "unconstrained_endpoints $count"

# The opened gate pins are timed against the scan controls' input delays
set gate_setup [extreme min [lmap pin $held_gates { value $pin slack_max }]]
set gate_hold [extreme min [lmap pin $held_gates { value $pin slack_min }]]
puts $report "clock_gate_pins_opened [llength $held_gates] setup_ns [slack $gate_setup] hold_ns [slack $gate_hold]"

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
set latencies [::clock_arrival::latencies]
set clocked {}
dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
        dict set clocked $pin 1
    }
}
set untimed {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked $pin] && [::clock_arrival::active_edge [lindex [$pin vertices] 0]] ne ""} {
        lappend untimed [get_full_name $pin]
    }
}
set file [open $out/untimed_registers.txt w]
puts $file [join $untimed \n]
close $file

dict for {pin corners} [dict get $latencies clk] {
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
puts $report "untimed_registers [llength $untimed]"
foreach group [concat all top [dict keys $banks]] {
    if {![dict exists $registers $group]} {
        error "no clk register found in $group"
    }
    set mean($group) [expr {[dict get $femtoseconds $group] * 1e-6 / [dict get $registers $group]}]
    puts $report [format "%s registers %d mean_ns %.4f" $group [dict get $registers $group] $mean($group)]
}

# BANK SLACK
# The worst slack of the endpoints inside each bank: its registers and its register files.
progress "bank slack"
proc bank_of {name} {
    foreach {bank cell} $::banks {
        if {[string first "$bank/" $name] == 0} {
            return $bank
        }
    }
    return {}
}

set endpoints [all_registers -data_pins]
foreach cell $bank_macros {
    lappend endpoints {*}[get_pins -of_objects $cell -filter "direction == input"]
}
set bank_setup {}
set bank_hold {}
foreach pin $endpoints {
    set bank [bank_of [get_full_name $pin]]
    if {$bank eq {}} continue
    dict lappend bank_setup $bank [value $pin slack_max]
    dict lappend bank_hold $bank [value $pin slack_min]
}
section bank_slack
foreach {bank cell} $banks {
    set setup [slack [extreme min [dict get $bank_setup $bank]]]
    set hold [slack [extreme min [dict get $bank_hold $bank]]]
    puts $report "$bank setup_ns $setup hold_ns $hold endpoints [llength [dict get $bank_setup $bank]]"
}

# BANK PINS
# Each bank pin lies on a flat net. A hierarchical pin has no timing of its own, so each figure is taken at the
# leaf pin nearest the boundary on the side that makes it pessimistic, and counts from the bank's mean arrival:
#   input latest arrival     latest arrival at the bank's loads
#   input earliest arrival   earliest arrival at the top's driver
#   output setup required    earliest setup required time at the bank's driver
#   output hold required     latest hold required time at the top's loads
# Slacks are those of the loads beyond the boundary, since every path through such a load crosses the pin.
#
# A bank pin fed through buffers alone from a top input port, or driving a top output port so, has the port's
# budget on its outside already. Such pins are given the port and the port's own input or output delay, as the
# worst path through the pin names it, so that only the part inside the top is judged against the bank's window.
proc source_port {driver} {
    while {![$driver is_top_level_port]} {
        if {![is_buffer $driver]} {
            return {}
        }
        set input [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
        set driver [lindex [leaves $input is_driver] 0]
        if {$driver eq {}} {
            return {}
        }
    }
    return $driver
}

proc sink_ports {loads} {
    set ports {}
    while {[llength $loads]} {
        set loads [lassign $loads load]
        if {[$load is_top_level_port]} {
            lappend ports $load
        } elseif {[is_buffer $load]} {
            foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
                lappend loads {*}[leaves $output is_load]
            }
        } else {
            return {}
        }
    }
    return $ports
}

proc external_delay {args} {
    set text [capture report_checks {*}$args -format full -digits 6]
    set pattern {(-?[0-9.]+)[ \t]+-?[0-9.]+[ \t]+(?:[\^v][ \t]+)?(input|output) external delay}
    if {[regexp $pattern $text -> delay kind]} {
        return [format %.4f [expr {$kind eq "input" ? $delay : -$delay}]]
    }
    return -
}

progress "bank pins"
section bank_pins
puts $report "bank pin direction late_ns early_ns setup_slack_ns hold_slack_ns leaves held port port_late_ns\
    port_early_ns"
foreach {bank cell} $banks {
    set reference $mean($bank)
    foreach pin [get_pins -of_objects $cell] {
        set port [$pin port_name]
        set direction [get_property $pin direction]
        if {$port eq "clk"} continue
        set inside {}
        set outside {}
        foreach other [concat [leaves $pin is_driver] [leaves $pin is_load]] {
            if {[string first "$bank/" [get_full_name $other]] == 0} {
                lappend inside $other
            } else {
                lappend outside $other
            }
        }
        set held [dict exists $banks_held "$bank/$port"]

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
            set ports [expr {$held || [llength $early_pins] != 1 ? {} : [source_port [lindex $early_pins 0]]}]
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
            set ports [expr {$held ? {} : [sink_ports $early_pins]}]
        }
        set setup [extreme min [lmap other $slack_pins { value $other slack_max }]]
        set hold [extreme min [lmap other $slack_pins { value $other slack_min }]]
        set port_name -
        set port_late -
        set port_early -
        if {[llength $ports] == 1} {
            set port_name [get_full_name [lindex $ports 0]]
            if {$direction eq "input"} {
                set paths [list -from [get_ports $port_name] -through $pin]
            } else {
                set paths [list -through $pin -to [get_ports $port_name]]
            }
            set port_late [external_delay {*}$paths -path_delay max]
            set port_early [external_delay {*}$paths -path_delay min]
        }
        puts $report [format "%s %s %s %s %s %s %s %d %d %s %s %s" $bank $port [string range $direction 0 2] \
                          [relative $late $reference] [relative $early $reference] [slack $setup] [slack $hold] \
                          [llength [concat $inside $outside]] $held $port_name $port_late $port_early]
    }
}

section end
close $report
progress done
