# Clock arrival at every register, register file and bank clock pin of a routed top, at the one corner that this
# session loads, with the group of each: the port registers of each interface, the pair taps by latitude, the
# banks and the rest of the spine.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(OTR_PORT_REGISTERS)

set database $::env(ARRIVAL_DB)
set spef [expr {[info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : ""}]
set estimate [expr {[info exists ::env(ARRIVAL_ESTIMATE)] ? $::env(ARRIVAL_ESTIMATE) : "placement"}]
set sdc $::env(ARRIVAL_SDC)
set table_file $::env(ARRIVAL_TABLE)
set arrival_corner $::env(CORNERS)

foreach file [concat [list $database $sdc $::env(OTR_PORT_REGISTERS)] $spef] {
    if {![file exists $file]} {
        puts stderr "clock_arrival: $file does not exist"
        exit 2
    }
}
if {[llength $arrival_corner] != 1} {
    puts stderr "clock_arrival: load one corner a session, not '$arrival_corner'"
    exit 2
}

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -$estimate
}
set ::TIMING_MODE func
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GROUPS
# The first group that holds a register names it. Input registers come first, since a register on both an input
# and an output path is judged by the hold of its input.
set port_groups {
    upstream_inputs     INPUT  s_axi_*
    memory_inputs       INPUT  m_axi_*
    cpu_north_inputs    INPUT  cpu_sb_in*
    cpu_south_inputs    INPUT  cpu_nb_in*
    apb_inputs          INPUT  apb_*
    upstream_outputs    OUTPUT s_axi_*
    memory_outputs      OUTPUT m_axi_*
    cpu_north_outputs   OUTPUT cpu_nb_out*
    cpu_south_outputs   OUTPUT cpu_sb_out*
    apb_outputs         OUTPUT apb_*
}
set group_of {}
foreach {group direction pattern} $port_groups {
    if {$direction eq "INPUT"} {
        set members [otr_input_registers $block $pattern -1]
    } else {
        set members [otr_output_registers $block $pattern -1]
    }
    if {![llength $members]} {
        puts stderr "clock_arrival: no register on the ports $pattern ($direction)"
        exit 1
    }
    foreach name $members {
        if {![dict exists $group_of $name]} {
            dict set group_of $name $group
        }
    }
}

# Pair latitudes from the banks' centres, pairs numbered from the north
set bank_centres {}
foreach inst [$block getInsts] {
    if {[string match otr_bank* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend bank_centres [list [$inst getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $bank_centres] != 8} {
    puts stderr "clock_arrival: [llength $bank_centres] banks found, not 8"
    exit 1
}
set latitudes {}
set sorted [lsort -integer -decreasing -index 1 $bank_centres]
for {set pair 0} {$pair < 4} {incr pair} {
    set north [lindex $sorted [expr {2 * $pair}] 1]
    set south [lindex $sorted [expr {2 * $pair + 1}] 1]
    lappend latitudes [expr {($north + $south) / 2}]
}

proc nearest_pair {y latitudes} {
    set best 0
    for {set pair 1} {$pair < [llength $latitudes]} {incr pair} {
        if {abs($y - [lindex $latitudes $pair]) < abs($y - [lindex $latitudes $best])} {
            set best $pair
        }
    }
    return $best
}

# ARRIVALS
# Each pin's latency is midway between its early and late arrival, as the port budgets count it.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set rows {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match otr_bank* [$master getName]]} {
        set pins {clk}
        set group "bank_[regsub -all {\D} [regexp -inline {gen_bank\\?\[\d+} $name] {}]"
    } elseif {[string match fakeregfile* [$master getName]]} {
        set pins {rclk wclk}
        set group quota_table
    } elseif {[otr_is_register $master]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend pins [$mterm getName]
            }
        }
        if {[dict exists $group_of $name]} {
            set group [dict get $group_of $name]
        } elseif {[string match *_tap.* $name]} {
            lassign [$inst getLocation] x y
            set group "pair_[nearest_pair $y $latitudes]_taps"
        } else {
            set group other
        }
    } else {
        continue
    }
    lassign [$inst getLocation] x y
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            lappend unclocked "$name/$pin"
            continue
        }
        set root [otr_clock_root [$iterm getNet]]
        if {$group eq "other" && $root eq "pclk"} {
            set group apb_other
        }
        set sta_pin [get_pins -quiet "$name/$pin"]
        if {![llength $sta_pin]} {
            lappend unclocked "$name/$pin"
            continue
        }
        set early [get_property $sta_pin arrival_min_rise]
        set late [get_property $sta_pin arrival_max_rise]
        if {$root eq "" || $early eq "" || $late eq "" || ![string is double $early] || ![string is double $late]} {
            lappend unclocked "$name/$pin"
            continue
        }
        lappend rows [list $name [$master getName] $pin $group $root [format %.2f [expr {double($x) / $dbu}]] \
            [format %.2f [expr {double($y) / $dbu}]] [format %.2f $early] [format %.2f $late]]
    }
}

set table [open $table_file w]
puts $table "# corner $arrival_corner, database $database, [expr {$spef ne "" ? "parasitics $spef" : "parasitics estimated from $estimate"}]"
puts $table [join {instance master pin group clock x_um y_um early_ps late_ps} \t]
foreach row $rows {
    puts $table [join $row \t]
}
foreach pin $unclocked {
    puts $table [join [list [regsub {/[^/]+$} $pin {}] - [regsub {^.*/} $pin {}] unclocked - - - - -] \t]
}
close $table
puts "clock_arrival: [llength $rows] clock pins at $arrival_corner, [llength $unclocked] without a clock, in $table_file"
