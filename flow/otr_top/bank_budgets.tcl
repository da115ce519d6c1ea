# BANK OUTPUT BUDGETS
# Flat timing holds the top's share of every path out of a bank to that output's budget (specification, section
# Bank port budgets), but no constraint of the top carries the budgets, so repair never sees them. On the routed
# top each bank output is measured as flat timing measures it, from the earliest required time at the pin to the
# bank's mean clock, which is taken as the clock pin's arrival plus the middle of the view's shortest and longest
# clock tree path (a few ps later than flat timing finds it, so the measure errs on the safe side). Where an
# output's share exceeds its budget, the top's RVT cells on its worst paths are swapped to LVT, whose footprints
# and pins are the same, so no wire moves.
set budget_file [file join [file dirname [info script]] .. .. signoff otr_bank.toml]
set ::otr_period 909.0
set ::otr_setup_uncertainty 27.0

# Output budgets in func, in ps: the widest window of the entries that name a pin, "*" where none does
set ::otr_budgets {}
set text [read [set channel [open $budget_file]]]
close $channel
foreach entry [lrange [split [string map {"\[\[timing.port\]\]" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {output_ns = \[[^,]+, *([0-9.]+)\]} $entry -> share]} {
        continue
    }
    if {[regexp {modes = \[([^\]]*)\]} $entry -> modes] && [string first {"func"} $modes] < 0} {
        continue
    }
    regexp {name = "([^"]+)"} $entry -> name
    lappend ::otr_budgets $name [expr {$share * 1000.0}]
}
if {![llength $::otr_budgets]} {
    error "bank_budgets.tcl: no output budget in $budget_file"
}
proc otr_output_budget {port} {
    set widest ""
    foreach {name share} $::otr_budgets {
        if {[string match $name $port] && ($widest eq "" || $share > $widest)} {
            set widest $share
        }
    }
    return $widest
}

# The bank's clock tree, from its slow view: the middle of the shortest and longest path at a sharp clock edge
set view [read [set channel [open $::env(OTR_BANK_LIB_SLOW)]]]
close $channel
set tree_paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([^"]+)"} $kind]
    if {![regexp $pattern $view -> values]} {
        error "bank_budgets.tcl: no $kind in $::env(OTR_BANK_LIB_SLOW)"
    }
    lappend tree_paths [lindex [split $values ,] 3]
}
set ::otr_bank_tree [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]

proc otr_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        return ""
    }
    return $value
}

# Each bank output whose share of the cycle exceeds its budget, as {excess pin budget share}
proc otr_bank_outputs_over {} {
    set over {}
    foreach bank [get_cells -filter "ref_name == otr_bank"] {
        set mean [expr {[otr_value [get_pins [get_full_name $bank]/clk] arrival_max_rise] + $::otr_bank_tree}]
        foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
            set budget [otr_output_budget [$pin port_name]]
            set required {}
            foreach edge {rise fall} {
                set arrival [otr_value $pin arrival_max_$edge]
                set slack [otr_value $pin slack_max_$edge]
                if {$arrival ne "" && $slack ne ""} {
                    lappend required [expr {$arrival + $slack}]
                }
            }
            if {$budget eq "" || ![llength $required]} {
                continue
            }
            set share [expr {$::otr_period - $::otr_setup_uncertainty - ([tcl::mathfunc::min {*}$required] - $mean)}]
            if {$share > $budget} {
                lappend over [list [expr {$share - $budget}] [get_full_name $pin] $budget $share]
            }
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

# Both corners take the extracted parasitics, so that the worst slack over the corners is the slow one's.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set budget_spef [file join $::env(RESULTS_DIR) bank_budgets.spef]
write_spef $budget_spef
foreach corner {slow fast} {
    read_spef -corner $corner $budget_spef
}

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
    set over [otr_bank_outputs_over]
    if {![llength $over]} {
        break
    }
    foreach item $over {
        lassign $item excess pin budget share
        puts [format "otr_top bank budgets: round %d, %s takes %.1f ps outside, budget %.0f" $round $pin $share $budget]
        foreach path [find_timing_paths -through [get_pins $pin] -path_delay max -group_path_count 20 \
                          -endpoint_path_count 2 -unique_paths_to_endpoint] {
            # The start is the bank and the end a register or clock gate, whose clock timing stays as built.
            foreach point [lrange [get_property $path points] 1 end-1] {
                set inst [[get_property $point pin] instance]
                if {$inst eq "NULL" || $inst eq "" || [get_property $inst ref_name] eq "otr_bank"} {
                    continue
                }
                set master [get_property $inst ref_name]
                if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
                    continue
                }
                set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
                if {[$odb_inst isDoNotTouch] || [[ord::get_db] findMaster $faster] eq "NULL"} {
                    continue
                }
                replace_cell [get_full_name $inst] $faster
                incr swapped
            }
        }
    }
}
set over [otr_bank_outputs_over]
puts "otr_top bank budgets: $swapped cells swapped to LVT, [llength $over] bank outputs over budget"
foreach item $over {
    lassign $item excess pin budget share
    puts [format "otr_top bank budgets: %s still takes %.1f ps outside, budget %.0f" $pin $share $budget]
}
