source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [notch_origin $block] notch_x notch_y
set notch_x [ord::dbu_to_microns $notch_x]
set notch_y [ord::dbu_to_microns $notch_y]
set die_height [ord::dbu_to_microns [$die dy]]

# M4 and M5 tracks both start at 0.012 um with a 0.048 um pitch
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pin_depth 0.24

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc on_track { position offset pitch } {
  return [expr { $offset + round(($position - $offset) / $pitch) * $pitch }]
}

# pins along a vertical edge at x_edge, on M4, inside the die west of the edge
# when facing is west, east of it when facing is east
proc pin_column { names x_edge facing y_start tracks } {
  set x [expr { $facing == "east" ? $x_edge + $::pin_depth / 2 : $x_edge - $::pin_depth / 2 }]
  set y [on_track $y_start $::pin_track_offset $::pin_track_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size [list $::pin_depth 0.024]
    set y [expr { $y + $tracks * $::pin_track_pitch }]
  }
  return $y
}

# pins along a horizontal edge at y_edge, on M5, south of the edge when facing
# is south, north of it when facing is north
proc pin_row { names y_edge facing x_start tracks } {
  set y [expr { $facing == "north" ? $y_edge + $::pin_depth / 2 : $y_edge - $::pin_depth / 2 }]
  set x [on_track $x_start $::pin_track_offset $::pin_track_pitch]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $::pin_depth]
    set x [expr { $x + $tracks * $::pin_track_pitch }]
  }
  return $x
}

# crossbar ports on the west edge, response below the clock and reset, request above
set response [port_names {rsp_valid rsp_ready rsp_data*}]
set clock_reset [port_names {clk_core rst_n}]
set request [port_names {req_valid req_ready req_data*}]
set west_tracks 10
set group_gap 2.0
set west_span [expr { ([llength $response] + [llength $request] + [llength $clock_reset]) \
  * $west_tracks * $::pin_track_pitch + 2 * $group_gap }]
set y [expr { ($die_height - $west_span) / 2 }]
set y [pin_column $response 0 east $y $west_tracks]
set y [pin_column $clock_reset 0 east [expr { $y + $group_gap }] $west_tracks]
pin_column $request 0 east [expr { $y + $group_gap }] $west_tracks

# Walker ports on the notch's west edge and fill ports on its south edge, starting 6 um
# from the inner corner, 10 tracks apart. Packed 4 tracks apart from 1 um (run r8), all 153
# pins and their registers sat in the corner, where detailed route did not converge.
pin_column [port_names {walk_valid walk_enable walk_credit walk_data*}] $notch_x west \
  [expr { $notch_y + 6.0 }] 10
pin_row [port_names {fill_valid fill_ready fill_data*}] $notch_y south \
  [expr { $notch_x + 6.0 }] 10

# scan ports on the south edge, in the west band
pin_row [port_names {scan_en scan_in* scan_out*}] 0 north 1.0 10
