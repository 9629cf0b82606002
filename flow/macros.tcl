set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
# the srams' M4 pins fall on the M4 tracks (offset 0.012, pitch 0.048) when the
# macro's origin is a multiple of 0.048 um: the south row starts 18 nm above the core edge
set core_south [expr { ceil([ord::dbu_to_microns [$core yMin]] / 0.048 - 1e-6) * 0.048 }]
set core_east [ord::dbu_to_microns [$core xMax]]

# rows stop 2 um short of a macro, so an 18 um channel keeps 14 um rows
set tlb_channel 18.63
set pending_channel 18.9

proc sram_cells { master } {
  set names {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend names [[sta::sta_to_db_inst $cell] getName]
  }
  return [lsort -dictionary $names]
}

proc master_size { master } {
  set lib_master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$lib_master getWidth]] [ord::dbu_to_microns [$lib_master getHeight]]]
}

proc on_sites { x west } {
  return [expr { $west + floor(($x - $west) / 0.054 + 1e-6) * 0.054 }]
}

# pending buffer: columns from the east edge under the notch, each facing its
# neighbour across a channel (R0 pins west, MY pins east), back to back otherwise
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
set pending_columns {
  {R0 2}
  {MY 2}
  {R0 1}
}
set regfiles [sram_cells fakeregfile_128x64]
set x [expr { $core_east - $regfile_width }]
set previous_orient ""
foreach column $pending_columns {
  lassign $column orient stack
  if { $previous_orient == "R0" && $orient == "MY" } {
    set x [on_sites [expr { $x - $pending_channel - $regfile_width }] $core_west]
  } elseif { $previous_orient != "" } {
    set x [expr { $x - $regfile_width }]
  }
  for { set level 0 } { $level < $stack && [llength $regfiles] > 0 } { incr level } {
    set regfiles [lassign $regfiles name]
    place_macro -macro_name $name -location [list $x [expr { $core_south + $level * $regfile_height }]] \
      -orientation $orient -exact
  }
  set previous_orient $orient
  set pending_west $x
}

# tlb: two facing pairs (MY, channel, R0) on the south edge, west of the pending band
lassign [master_size fakeram_256x128] ram_width ram_height
set ways [sram_cells fakeram_256x128]
set tlb_width [expr { 4 * $ram_width + 2 * $tlb_channel }]
set x [on_sites [expr { $pending_west - $pending_channel - $tlb_width }] $core_west]
foreach {west_way east_way} $ways {
  place_macro -macro_name $west_way -location [list $x $core_south] -orientation MY -exact
  set x [expr { $x + $ram_width + $tlb_channel }]
  place_macro -macro_name $east_way -location [list $x $core_south] -orientation R0 -exact
  set x [expr { $x + $ram_width }]
}
