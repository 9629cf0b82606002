source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
lassign [notch_origin $block] notch_x notch_y
set notch_box [list $notch_x $notch_y [$die xMax] [$die yMax]]

# rows end at the notch; under it they stop 1.08 um short, since the 1.6 um M9 straps
# keep 1 um from the notch's obstruction and rows above them would get no via stacks
set row_floor [expr { $notch_y - [ord::microns_to_dbu 1.08] }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $row_floor || [$box xMax] <= $notch_x } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  odb::dbRow_destroy $row
  set sites [expr { ($notch_x - $row_x) / $spacing }]
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

# No rows within NOTCH_CORNER_KEEPOUT_UM of the notch's inner corner, in the three quadrants of
# the L around it, so that no cell, tap or tree buffer stands there. Wires between the L's two
# arms turn at that corner, with the notch's obstruction on every layer to its northeast; in
# run r26 placement packed four BUFx8 clock buffers and group-table compare gates against it,
# and both routes left ten violations, all within 1 um of it. Rows are cut here, before the
# taps, since a placement blockage over the taps and edge cells of those rows fails the
# detailed placer's check (DPL-0033).
set reach [ord::microns_to_dbu $::env(NOTCH_CORNER_KEEPOUT_UM)]
set hole_x1 [expr { $notch_x - $reach }]
set hole_x2 [expr { $notch_x + $reach }]
set hole_y1 [expr { $notch_y - $reach }]
set hole_y2 [expr { $notch_y + $reach }]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $hole_y1 || [$box yMin] >= $hole_y2 || [$box xMax] <= $hole_x1
       || [$box xMin] >= $hole_x2 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  incr cut
  set west_sites [expr { ($hole_x1 - $row_x) / $spacing }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
  }
  set east_x [expr { $row_x + (($hole_x2 - $row_x + $spacing - 1) / $spacing) * $spacing }]
  set east_sites [expr { ($row_end - $east_x) / $spacing }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
  }
}
if { $cut == 0 } {
  error "floorplan: no row reaches the notch's inner corner"
}
puts [format "Corner keep-out: %d rows cut %.3f um each way from %.3f %.3f" $cut \
  $::env(NOTCH_CORNER_KEEPOUT_UM) [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]

# nothing is placed in the notch
odb::dbBlockage_create $block {*}$notch_box

# nor routed, on any layer
foreach layer [$tech getLayers] {
  if { [regexp {^M[1-9]$} [$layer getName]] } {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

puts [format "Notch from %.3f %.3f to the northeast corner" [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]
