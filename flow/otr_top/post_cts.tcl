set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# QUOTA TABLE CLOCK
# The table gets a buffer of its own beside its clock pins, fed from the input net of the nearest leaf buffer of
# the register tree, so that its clock arrives with the registers' that drive and read it. Only leaves that reach
# the clock port through tree buffers alone serve, since the table's clock is never gated.
proc otr_reaches_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

proc otr_leaf_buffers {block} {
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^BUF} [$master getName]] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        set output [$inst findITerm Y]
        set input [$inst findITerm A]
        if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
            continue
        }
        if {[[$output getNet] getSigType] ne "CLOCK" || ![otr_reaches_port [$input getNet]]} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}

set leaves [otr_leaf_buffers $block]
if {![llength $leaves]} {
    error "post_cts.tcl: no leaf buffer of the register tree found"
}

set index 0
foreach macro_name [lsort -unique [lmap entry $::otr_macro_clock_pins {lindex $entry 0}]] {
    set macro [$block findInst $macro_name]
    set box [[$macro findITerm rclk] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
    set clock_net [odb::dbNet_create $block "macro_clock_$index"]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    foreach entry $::otr_macro_clock_pins {
        lassign $entry name pin
        if {$name eq $macro_name} {
            [$macro findITerm $pin] connect $clock_net
        }
    }

    # The buffer goes beside the pins, outside the macro, and detailed placement moves it onto a legal site.
    set core [$block getCoreArea]
    set macro_box [$macro getBBox]
    if {$pin_x <= [$macro_box xMin] + $dbu} {
        set x [expr {[$macro_box xMin] - 2 * $dbu - [$master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "otr_top: $macro_name clocked by [$buffer getName] beside [$nearest getName]"
    incr index
}

# CLOCK BUFFERS AT THE CORE'S EDGES
# The rows along the core's north and south edges lie farthest from the grid's feeds, and their static drop in
# the strips reads about 0.7 points over that of rows 3 um inside. A clock buffer there draws several times a
# register's current, so the tree's buffers in the outer 3 um are moved 3 um inward; detailed placement
# legalizes them.
set core [$block getCoreArea]
set edge [expr {round(3.0 * $dbu)}]
set moved_buffers 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$y + $height > [$core yMax] - $edge} {
        $inst setLocation $x [expr {$y - $edge}]
        incr moved_buffers
    } elseif {$y < [$core yMin] + $edge} {
        $inst setLocation $x [expr {$y + $edge}]
        incr moved_buffers
    }
}
puts "otr_top: $moved_buffers clock buffers moved in from the core's north and south edges"
detailed_placement

# SCAN ORDER
source [file join $::env(FLOW_COMMON_DIR) scan_reorder.tcl]

# CPU BUS DRIVE
# The CPU bus's wire drivers and repeaters are placed at drive 8, which sets the strips' rows, and are taken to
# drive 4 in place once the tree is built. The wire's own resistance sets most of each hop's slew, and drive 4
# takes half the internal power of drive 8 on a bus that toggles with the CPU's traffic. The tree builder weighs
# the data paths, so sizing them before it would give another tree.
set bus_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^cpu_(sb|nb)_in_repeater_\d+_(\d+)$} [$inst getName] -> bus stop]} {
        continue
    }
    lappend bus_cells $inst
    if {$stop == 1} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "post_cts.tcl: [$inst getName] has no driver"
        }
        lappend bus_cells [$driver getInst]
    }
}
if {![llength $bus_cells]} {
    error "post_cts.tcl: no CPU bus repeater found"
}
foreach inst $bus_cells {
    set name [regsub {x8_ASAP7} [[$inst getMaster] getName] {x4_ASAP7}]
    set master [[ord::get_db] findMaster $name]
    if {$name eq [[$inst getMaster] getName] || $master eq "NULL"} {
        error "post_cts.tcl: no drive 4 cell for [$inst getName]"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}
puts "otr_top: [llength $bus_cells] CPU bus drivers and repeaters taken to drive 4"

# BANK STATUS OUTPUTS
# A bank's ready and stray outputs feed registers of its pair tap a few microns away, which the tree clocks
# later than the bank's own registers, and flat timing found that side asking up to 24 ps of hold of them against
# the 20 ps that the bank's budget allows (specification, section Bank port budgets). The top's constraints carry
# no bank budget, so hold repair never sees it. Each of these outputs gets a delay cell on the top's side, which
# costs setup that these paths have by hundreds of ps. They are kept from later repair, which otherwise took the
# delay cells of the ready outputs back out for setup.
set status_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "otr_bank"} {
        continue
    }
    foreach pin {ready stray_r stray_b} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "post_cts.tcl: [$inst getName]/$pin drives no net"
        }
        insert_buffer -net [$net getName] -buffer_cell HB2xp67_ASAP7_75t_R -buffer_name bank_status_delay \
            -net_name bank_status
        incr status_cells
    }
}
if {$status_cells != 24} {
    error "post_cts.tcl: $status_cells bank status outputs found, not 24"
}
foreach inst [$block getInsts] {
    if {[string match bank_status_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "otr_top: $status_cells bank status outputs delayed on the top's side"

# TIMING REPAIR
# The port budgets count from the built tree's mean arrival, and the scan swap replaced flops that the first
# reading of the constraints named, so the constraints are read again now that the tree is there.
set ::clock_tree_built 1
source $::env(OTR_TOP_SDC)

estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
