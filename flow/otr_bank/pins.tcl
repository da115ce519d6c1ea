# Every signal pin is on the east edge, which faces the spine at R0. The groups
# run from north to south in the order of the spine's taps. The clock sits at the
# middle of the edge, with reset and scan around it, so that each half of the
# edge holds the groups that lie on its side of it. Neighbouring pins alternate
# between M4 and M6.
set north_groups {
  requests  {ar_req_valid ar_req_id[*] ar_req_len ar_req_final aw_req_valid aw_req_id[*]}
  tags      {ar_tag_valid ar_tag[*] aw_tag_valid aw_tag[*]}
  credits   {ar_credit aw_credit r_rsp_credit b_rsp_credit}
  returns   {b_ret_valid b_ret_tag[*] b_ret_resp[*] r_ret_valid r_ret_tag[*] r_ret_resp[*] r_ret_data[*]}
  control   {scan_in[*] scan_en scan_mode rst_n}
}
set south_groups {
  control   {scan_out[*]}
  responses {r_rsp_data[*] r_rsp_valid r_rsp_id[*] r_rsp_resp[*] r_rsp_last b_rsp_valid b_rsp_id[*] b_rsp_resp[*]}
  status    {stray_r stray_b ready}
}
set clock_pin clk
set pin_layers {M4 M6}
set end_space 1.0

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {($die_bottom + $die_top) / 2.0}]

# Port names of one group, in the order of its patterns and then by bit.
proc group_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $glob $name] && $name ni $names} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend matched [list $bit $name]
      }
    }
    if {![llength $matched]} {
      error "pins.tcl: no port matches $pattern"
    }
    foreach pair [lsort -integer -index 0 $matched] {
      lappend names [lindex $pair 1]
    }
  }
  return $names
}

proc side_ports {block groups} {
  set names {}
  foreach {group patterns} $groups {
    lappend names {*}[group_ports $block $patterns]
  }
  return $names
}

set north [side_ports $block $north_groups]
set south [side_ports $block $south_groups]
set placed [concat $north [list $clock_pin] $south]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$name ni $placed} {
    error "pins.tcl: port $name has no place on the edge"
  }
}

# PLACEMENT
set index 0
place_pin -pin_name $clock_pin -layer [lindex $pin_layers 0] \
  -location [list $die_right $middle] -force_to_die_boundary

set north_step [expr {($die_top - $end_space - $middle) / [llength $north]}]
foreach name [lreverse $north] {
  incr index
  set y [expr {$middle + $index * $north_step}]
  place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % 2}]] \
    -location [list $die_right $y] -force_to_die_boundary
}

set index 0
set south_step [expr {($middle - $die_bottom - $end_space) / [llength $south]}]
foreach name $south {
  incr index
  set y [expr {$middle - $index * $south_step}]
  place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % 2}]] \
    -location [list $die_right $y] -force_to_die_boundary
}

puts "Pins: [llength $north] north of $clock_pin, [llength $south] south of it, on the east edge"
