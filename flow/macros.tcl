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

source [file join [file dirname [info script]] outline.tcl]
lassign [notch_origin $block] notch_x notch_y
set notch_x [ord::dbu_to_microns $notch_x]
set notch_y [ord::dbu_to_microns $notch_y]

# tlb: two facing pairs (MY, channel, R0) on the south edge. The notch's inner corner
# stands over the middle of the second pair's channel, so that the logic under the notch
# reaches the rest through that channel as well as over the SRAMs.
lassign [master_size fakeram_256x128] ram_width ram_height
set ways [sram_cells fakeram_256x128]
set x [on_sites [expr { $notch_x - $tlb_channel / 2 - 3 * $ram_width - $tlb_channel }] $core_west]
foreach {west_way east_way} $ways {
  place_macro -macro_name $west_way -location [list $x $core_south] -orientation MY -exact
  set x [expr { $x + $ram_width + $tlb_channel }]
  place_macro -macro_name $east_way -location [list $x $core_south] -orientation R0 -exact
  set x [expr { $x + $ram_width }]
}

# pending buffer under the notch: two regfiles back to back with the last way (MY, pins
# east), and across the pending channel a column on the east edge (R0, pins west) of two
# on the south edge and one flush under the notch
lassign [master_size fakeregfile_128x64] regfile_width regfile_height
set regfiles [sram_cells fakeregfile_128x64]
set east_x [expr { $core_east - $regfile_width }]
set hanging_y [expr { floor(($notch_y - $regfile_height) / 0.048 + 1e-6) * 0.048 }]
set slots [list \
  [list $x $core_south MY] \
  [list $x [expr { $core_south + $regfile_height }] MY] \
  [list $east_x $core_south R0] \
  [list $east_x [expr { $core_south + $regfile_height }] R0] \
  [list $east_x $hanging_y R0]]
foreach name $regfiles slot $slots {
  lassign $slot slot_x slot_y orient
  place_macro -macro_name $name -location [list $slot_x $slot_y] -orientation $orient -exact
}
if { $east_x - $x - $regfile_width < $pending_channel } {
  error "pending channel is [expr { $east_x - $x - $regfile_width }] um, under $pending_channel"
}
