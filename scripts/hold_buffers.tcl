# Hold buffers of a routed level, by the endpoints that they serve and the stage that inserted them.
source $::env(SCRIPTS_DIR)/util.tcl

# INPUTS
set database $::env(HOLD_DB)
set sdc $::env(HOLD_SDC)
set stage $::env(HOLD_STAGE)
set report_file $::env(HOLD_REPORT)
set table_file $::env(HOLD_TABLE)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set reference [expr {[info exists ::env(HOLD_REFERENCE)] ? $::env(HOLD_REFERENCE) : ""}]
set logs [expr {[info exists ::env(HOLD_LOGS)] ? $::env(HOLD_LOGS) : ""}]
set sample_size [expr {[info exists ::env(HOLD_SAMPLE)] ? $::env(HOLD_SAMPLE) : 8}]
set estimate [expr {[info exists ::env(HOLD_ESTIMATE)] ? $::env(HOLD_ESTIMATE) : "placement"}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]

foreach file [concat [list $database $sdc] $spef $reference $logs] {
  if {![file exists $file]} {
    puts stderr "hold_buffers: $file does not exist"
    exit 1
  }
}

# The repair's own count, summed over the stages up to this one.
set logged 0
foreach log $logs {
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $channel
}

# Names of the hold buffers that the clock tree stage left, for the later stages.
set after_cts {}
if {$reference ne ""} {
  set channel [open $reference]
  foreach line [lrange [split [read $channel] \n] 1 end] {
    set fields [split $line \t]
    if {[llength $fields] > 2 && [lindex $fields 2] eq "cts"} {
      dict set after_cts [lindex $fields 0] 1
    }
  }
  close $channel
}

# DESIGN
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -$estimate
}
set block [ord::get_db_block]

# CELL KINDS
# Inverters count as buffers on the way to an endpoint, and so do the delay cells.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {[string match otr_bank* $name]} { return bank }
    if {[string match fakeregfile* $name]} { return regfile }
    return macro
  }
  if {[regexp {^(BUF|HB|INV)} $name]} { return buffer }
  if {[regexp {^ICG} $name]} { return clock_gate }
  if {[$master isSequential]} {
    if {[string match u_cpu_* [$inst getName]]} { return cpu_flop }
    return flop
  }
  return logic
}

# Pins that a net reaches forward through buffers: {kind name pin} for each.
proc endpoints_of {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] && [llength $seen] < 200} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] {}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "buffer"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [list $kind [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Kind of the startpoint of a timed path, and the clock arrival at the cell that launches it.
proc start_of {path_end} {
  set pin [$path_end startpoint]
  set points [$path_end points]
  if {[get_property $pin is_port]} {
    set name [get_full_name $pin]
    if {[regexp {^(scan_in|scan_en|scan_mode)} $name]} {
      return [list scan_port $name [expr {[[lindex $points 0] arrival] * 1e12}]]
    }
    return [list port $name [expr {[[lindex $points 0] arrival] * 1e12}]]
  }
  set cell [get_cells -of_objects $pin]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set kind [cell_kind $inst]
  set launch ""
  set clock_pins {}
  foreach candidate [get_pins -of_objects $cell] {
    if {[get_property $candidate is_clock] && [get_property $candidate direction] eq "input"} {
      lappend clock_pins $candidate
    }
  }
  if {[llength $clock_pins] > 1 && $kind eq "regfile"} {
    set clock_pins [get_pins -of_objects $cell -filter "name == rclk"]
  }
  if {[llength $clock_pins]} {
    set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
  }
  return [list $kind [get_full_name $pin] $launch]
}

proc format_ps {value} {
  if {$value eq ""} { return "-" }
  return [format %.1f $value]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# HOLD BUFFERS
# The repair names its buffers hold<N> in this flow. Delay cells under other names are counted apart.
set holds {}
set other_delay_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} $name] && [regexp {^(BUF|HB)} $master]} {
    lappend holds $inst
  } elseif {[regexp {^HB} $master]} {
    incr other_delay_cells
  }
}
puts "hold_buffers: [llength $holds] hold buffers in $database, $logged inserted by the repair as logged"
if {![llength $holds] && ($logged > 0 || $logs eq "")} {
  puts stderr "hold_buffers: no hold buffer found in $database, although the flow log gives $logged"
  exit 1
}

# Fewer than half of the logged buffers means a database older than its logs, or names that the table misses.
if {2 * [llength $holds] < $logged} {
  puts stderr "hold_buffers: [llength $holds] hold buffers in $database against $logged in the flow log"
  exit 1
}

# CLASSES
set classes {scan_input port_register cpu_stage bank_boundary register_file register_to_register}
set class_names {
  scan_input "scan inputs (SI)"
  port_register "port registers"
  cpu_stage "CPU stages (u_cpu_*)"
  bank_boundary "bank boundary"
  register_file "register file (quota SRAM)"
  register_to_register "register to register"
}

set table [open $table_file w]
puts $table [join {name master stage class start_kind startpoint end_kind endpoint endpoints slack_ps launch_ps \
  capture_ps crpr_ps requirement_ps data_ps added_ps corner buffers_on_path} \t]
set rows {}
foreach inst $holds {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$stage eq "4_1_cts"} {
    set inserted cts
  } elseif {$reference eq ""} {
    set inserted unknown
  } elseif {[dict exists $after_cts $name]} {
    set inserted cts
  } else {
    set inserted grt
  }

  set ends {}
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net ne "NULL"} {
    set ends [endpoints_of $output_net]
  }

  # Worst hold path through the buffer
  set start_kind none
  set startpoint -
  set launch ""
  set capture ""
  set crpr ""
  set requirement ""
  set slack ""
  set data ""
  set added ""
  set corner -
  set buffers_on_path 0
  set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
  if {$path_end ne "" && ![$path_end is_unconstrained]} {
    lassign [start_of $path_end] start_kind startpoint launch
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set crpr [expr {[$path_end check_crpr] * 1e12}]
    set slack [expr {[$path_end slack] * 1e12}]
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set required [expr {[$path_end data_required_time] * 1e12}]
    set requirement [expr {$required - $capture - $crpr}]
    set corner [lindex [[$path_end path] tag] 1]
    set added 0.0
    set previous ""
    foreach point [$path_end points] {
      set pin_name [get_full_name [$point pin]]
      set time [expr {[$point arrival] * 1e12}]
      if {[regexp {^hold[0-9]+/Y$} $pin_name] && $previous ne ""} {
        set added [expr {$added + $time - $previous}]
        incr buffers_on_path
      }
      set previous $time
    }
    if {$launch ne ""} {
      set data [expr {$arrival - $launch - $added}]
    }
    set sta_end [get_full_name [$path_end pin]]
    set sta_inst [$block findInst [regsub {/[^/]+$} $sta_end {}]]
    if {$sta_inst ne "NULL"} {
      lappend ends [list [cell_kind $sta_inst] [$sta_inst getName] [regsub {^.*/} $sta_end {}]]
    } elseif {[$block findBTerm $sta_end] ne "NULL"} {
      lappend ends [list port $sta_end {}]
    }
  }
  set ends [lsort -unique $ends]

  # The first class in the list that fits wins.
  set end_kinds [lmap end $ends {lindex $end 0}]
  set class register_to_register
  if {[lsearch -index 2 -exact $ends SI] >= 0} {
    set class scan_input
  } elseif {$start_kind eq "port" || "port" in $end_kinds} {
    set class port_register
  } elseif {"cpu_flop" in $end_kinds} {
    set class cpu_stage
  } elseif {$start_kind eq "bank" || "bank" in $end_kinds} {
    set class bank_boundary
  } elseif {$start_kind eq "regfile" || "regfile" in $end_kinds} {
    set class register_file
  }

  set first_end [lindex $ends 0]
  set end_kind [expr {[llength $ends] ? [lindex $first_end 0] : "none"}]
  set end_name [expr {[llength $ends] ? "[lindex $first_end 1]/[lindex $first_end 2]" : "-"}]
  if {[llength $ends] > 1} {
    set end_kind [join [lsort -unique $end_kinds] +]
  }
  set row [list $name $master $inserted $class $start_kind $startpoint $end_kind $end_name [llength $ends] \
    [format_ps $slack] [format_ps $launch] [format_ps $capture] [format_ps $crpr] [format_ps $requirement] \
    [format_ps $data] [format_ps $added] $corner $buffers_on_path]
  puts $table [join $row \t]
  lappend rows $row
}
close $table

# SUMMARY
# Skew is the capture clock's arrival less the launch clock's, with the common path's pessimism (CRPR, negative)
# added. Spare buffers are those that each endpoint could lose and still keep the repair's margin, from its slack
# now and the mean delay of its hold buffers.
set out [open $report_file w]
puts $out "Hold buffers of [file tail $database] ($stage), by the endpoints that they serve"
puts $out "Database $database"
puts $out "Constraints $sdc"
puts $out [expr {$spef ne "" ? "Parasitics $spef" : "Parasitics estimated from $estimate"}]
puts $out "Hold buffers found [llength $holds], inserted by the repair as logged $logged, delay cells under other\
  names $other_delay_cells"
puts $out ""

proc spare_buffers {rows margin} {
  set by_end {}
  foreach row $rows {
    dict set by_end [lindex $row 7] $row
  }
  set spare 0
  foreach row [dict values $by_end] {
    lassign [list [lindex $row 9] [lindex $row 15] [lindex $row 17]] slack added count
    if {$slack eq "-" || $added eq "-" || !$count || $added <= 0} continue
    set each [expr {$added / $count}]
    incr spare [expr {min($count, max(0, int(floor(($slack - $margin) / $each))))}]
  }
  return $spare
}

set header [format "%-27s %6s %6s %6s %6s %6s %7s %7s %7s %7s %7s %6s  %s" class buffers share cts grt ends skew \
  requir data added slack spare "typical cause"]
puts $out $header
puts $out [string repeat - [string length $header]]
set total [llength $rows]
set total_spare 0
foreach class $classes {
  set members [lsearch -all -inline -index 3 -exact $rows $class]
  set count [llength $members]
  set cts_count [llength [lsearch -all -index 2 -exact $members cts]]
  set grt_count [llength [lsearch -all -index 2 -exact $members grt]]
  set endpoints [llength [lsort -unique [lmap row $members {lindex $row 7}]]]
  set skews {}
  set requirements {}
  set datas {}
  set addeds {}
  set slacks {}
  foreach row $members {
    lassign [lrange $row 9 15] slack launch capture crpr requirement data added
    if {$launch ne "-" && $capture ne "-"} {
      lappend skews [expr {$capture - $launch + $crpr}]
    }
    foreach {list value} [list requirements $requirement datas $data addeds $added slacks $slack] {
      if {$value ne "-"} { lappend $list $value }
    }
  }
  set skew [median $skews]
  set requirement [median $requirements]
  set spare [spare_buffers $members $hold_margin]
  incr total_spare $spare
  set starts [lmap row $members {lindex $row 4}]
  set port_starts [llength [lsearch -all -exact $starts port]]
  set bank_starts [llength [lsearch -all -exact $starts bank]]

  # The term that outweighs the others in the median path
  set cause "-"
  if {$count && $skew ne "" && $requirement ne ""} {
    if {$class eq "port_register" && $port_starts * 2 > $count} {
      set cause [format "min input delay 0 at the mean clock arrival, capture %.0f ps later" $skew]
    } elseif {$bank_starts * 2 > $count} {
      set cause "short bank clock-to-output against the top's later capture clock"
    } elseif {$skew > $requirement} {
      set cause [format "clock skew, capture %.0f ps after launch" $skew]
    } else {
      set cause [format "hold requirement of the endpoint, %.0f ps with uncertainty" $requirement]
    }
  }
  puts $out [format "%-27s %6d %5.1f%% %6d %6d %6d %7s %7s %7s %7s %7s %6d  %s" \
    [dict get $class_names $class] $count [expr {$total ? 100.0 * $count / $total : 0}] $cts_count $grt_count \
    $endpoints [format_ps $skew] [format_ps $requirement] [format_ps [median $datas]] [format_ps [median $addeds]] \
    [format_ps [median $slacks]] $spare $cause]
}
puts $out [string repeat - [string length $header]]
puts $out [format "%-27s %6d %6s %6d %6d %6s %7s %7s %7s %7s %7s %6d" total $total "" \
  [llength [lsearch -all -index 2 -exact $rows cts]] [llength [lsearch -all -index 2 -exact $rows grt]] "" "" "" "" \
  "" "" $total_spare]
puts $out ""
puts $out "Medians over the buffers of a class, in ps, from the worst hold path through each buffer at\
  the corner that gives it: skew is the capture less the launch clock arrival plus CRPR, requir the endpoint's hold\
  requirement with the clock uncertainty, data the path from the launch clock pin without the hold buffers, added\
  the hold buffers' delay on it, slack its hold slack now. For a bank start the launch is the bank's clock pin,\
  and the bank's own clock tree is part of data. Spare is the number of buffers that could go with $hold_margin ps\
  of slack kept. The stage is cts for buffers that the clock tree stage's database holds, grt for the others."
puts $out ""

# Port registers by the port that starts or ends the path
set groups {}
foreach row [lsearch -all -inline -index 3 -exact $rows port_register] {
  set port [expr {[lindex $row 4] eq "port" ? [lindex $row 5] : [lindex $row 7]}]
  regexp {^([a-z]+_?[a-z]*)} [regsub {\\?\[.*$} $port {}] -> group
  set key "$group [lindex $row 2]"
  dict incr groups $key
}
puts $out "Port registers by port group and stage"
foreach key [lsort [dict keys $groups]] {
  puts $out [format "  %-20s %-4s %6d" {*}$key [dict get $groups $key]]
}
puts $out ""

# Start and end of each buffer's path
set start_kinds [lsort -unique [lmap row $rows {lindex $row 4}]]
set end_kinds [lsort -unique [lmap row $rows {lindex $row 6}]]
puts $out "Buffers by start (rows) and end (columns)"
puts $out [format "%-14s %s" "" [join [lmap kind $end_kinds {format %12s [string range $kind 0 11]}] ""]]
foreach start_kind $start_kinds {
  set line [format "%-14s" $start_kind]
  foreach end_kind $end_kinds {
    set count 0
    foreach row $rows {
      if {[lindex $row 4] eq $start_kind && [lindex $row 6] eq $end_kind} { incr count }
    }
    append line [format %12d $count]
  }
  puts $out $line
}
puts $out ""

# WORST PATHS
# A sample of each class: the endpoints with the most hold buffer delay, one line per endpoint.
puts $out "Largest hold buffer delay per endpoint, $sample_size per class (ps)"
foreach class $classes {
  set members [lsearch -all -inline -index 3 -exact $rows $class]
  if {![llength $members]} continue
  set by_end {}
  foreach row $members {
    if {[lindex $row 15] eq "-"} { lset row 15 0 }
    set end [lindex $row 7]
    if {![dict exists $by_end $end] || [lindex $row 15] > [lindex [dict get $by_end $end] 15]} {
      dict set by_end $end $row
    }
  }
  set sorted [lsort -real -decreasing -index 15 [dict values $by_end]]
  puts $out ""
  puts $out "[dict get $class_names $class]"
  puts $out [format "  %7s %7s %7s %6s %6s %6s %6s %6s %4s  %s" launch capture differ crpr requir data added slack \
    bufs "startpoint -> endpoint (corner)"]
  foreach row [lrange $sorted 0 $sample_size-1] {
    lassign [lrange $row 9 17] slack launch capture crpr requirement data added corner count
    set difference -
    if {$launch ne "-" && $capture ne "-"} {
      set difference [format %.1f [expr {$capture - $launch}]]
    }
    puts $out [format "  %7s %7s %7s %6s %6s %6s %6s %6s %4s  %s -> %s (%s)" $launch $capture $difference $crpr \
      $requirement $data $added $slack $count [lindex $row 5] [lindex $row 7] $corner]
  }
}
close $out
puts "hold_buffers: wrote $report_file and $table_file"
