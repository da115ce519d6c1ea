# Tail and data pairs stand in a row along the north edge, west to east, with the
# data pairs nearest the pin edge. The tag pair stands in the south-west corner,
# below the tag-chain logic. Each entry is master:instance pattern and takes the
# next macro that fits, by name. In each pair the west macro is mirrored, so both
# pin edges (west at R0) face the shared channel, which opens into the logic.
set north_entries {
  fakeregfile_128x64:*u_read_chain.u_tail_table.*
  fakeregfile_128x64:*u_write_chain.u_tail_table.*
  fakeregfile_128x64:*u_read_buffer.*u_data.*
  fakeregfile_128x64:*u_read_buffer.*u_data.*
  fakeregfile_128x64:*u_read_buffer.*u_data.*
  fakeregfile_128x64:*u_read_buffer.*u_data.*
}
set south_entries {
  fakeregfile_64x64:*u_read_chain.u_tag_table.*
  fakeregfile_64x64:*u_write_chain.u_tag_table.*
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != [llength $north_entries] + [llength $south_entries]} {
  error "macros.tcl: [llength $macros] macros for [expr {[llength $north_entries] + [llength $south_entries]}] places"
}

# M5 TRACKS
# The 128x64 files' supply bars on M4 end 48 nm inside the pin edge. Where an M5
# track crosses a pin, the router drops the pin's via onto it, and the via's M4
# cover then comes too near a bar end. Each macro moves east until the M5 track
# nearest its pin edge lies 12 nm outside the macro, between the pin and the
# next track inward.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set track_gap 12

proc off_track_shift {edge origin step} {
  expr {($step - ($edge - $origin) % $step) % $step}
}

# PLACEMENT
# The north row's top edge and the south row's bottom edge go onto the 48 nm grid
# of the M4 tracks, so that the pins of both orientations sit on tracks.
set placed {}
proc place_row {edge entries channels} {
  foreach name {macros placed block dbu core_left core_top core_bottom core_right m5_origin m5_step track_gap} {
    upvar $name $name
  }
  set x [expr {$core_left + $::env(BANK_WEST_MARGIN)}]
  set slot 0
  foreach entry $entries {
    lassign [split $entry :] master_name pattern
    set chosen ""
    foreach inst $macros {
      if {$inst ni $placed && [[$inst getMaster] getName] eq $master_name
          && [string match $pattern [$inst getName]]} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      error "macros.tcl: no macro left for $entry"
    }
    lappend placed $chosen

    set master [$chosen getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$edge eq "north"} {
      set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
    } else {
      set y [expr {ceil($core_bottom / 0.048) * 0.048}]
    }
    set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    set left [expr {round($x * $dbu)}]
    if {$orientation eq "MY"} {
      set pin_edge [expr {$left + [$master getWidth] + $track_gap}]
    } else {
      set pin_edge [expr {$left - $track_gap}]
    }
    set x [expr {double($left + [off_track_shift $pin_edge $m5_origin $m5_step]) / $dbu}]
    place_macro -macro_name [$chosen getName] -location [list $x $y] -orientation $orientation -exact
    $chosen setPlacementStatus FIRM
    puts [format "Macro %-45s %-18s %s at (%.3f, %.3f)" [$chosen getName] $master_name $orientation $x $y]

    if {$slot % 2 == 0} {
      set channel_left [expr {$x + $width}]
      set x [expr {$x + $width + [lindex $channels [expr {$slot / 2}]]}]
    } else {
      # Standard cells stay out of the pin channel during global placement, but
      # hold and repair buffers may be legalized into it.
      if {$edge eq "north"} {
        set channel_box [list $y $core_top]
      } else {
        set channel_box [list $core_bottom [expr {$y + $height}]]
      }
      set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_left * $dbu)}] [expr {round([lindex $channel_box 0] * $dbu)}] \
        [expr {round($x * $dbu)}] [expr {round([lindex $channel_box 1] * $dbu)}]]
      $blockage setSoft
      set x [expr {$x + $width + $::env(BANK_PAIR_GAP)}]
    }
    incr slot
  }
  if {$x - $::env(BANK_PAIR_GAP) > $core_right - $::env(BANK_EAST_MARGIN) + 0.001} {
    error "macros.tcl: the $edge macro row does not fit the core"
  }
}

place_row north $north_entries $::env(BANK_NORTH_CHANNELS)
place_row south $south_entries $::env(BANK_SOUTH_CHANNELS)
