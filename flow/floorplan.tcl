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

# nothing is placed in the notch
odb::dbBlockage_create $block {*}$notch_box

# nor routed, on any layer
foreach layer [$tech getLayers] {
  if { [regexp {^M[1-9]$} [$layer getName]] } {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

puts [format "Notch from %.3f %.3f to the northeast corner" [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y]]
