# notch at the northeast corner of the die
# Its edges are snapped to 5.13 um, a multiple of the site (0.054), the row (0.27) and the
# global router's gcell (0.57, from the die origin). An edge inside a gcell leaves the
# gcells that hold the walker and fill pins without capacity across it (run r7).
proc notch_origin { block } {
  set die [$block getDieArea]
  set grid [ord::microns_to_dbu 5.13]
  set width [$die dx]
  set height [$die dy]

  set notch_x [expr { [$die xMin] + round($width * (1.0 - $::env(NOTCH_WIDTH_FRACTION)) / $grid) * $grid }]
  set notch_y [expr { [$die yMin] + round($height * (1.0 - $::env(NOTCH_HEIGHT_FRACTION)) / $grid) * $grid }]
  return [list $notch_x $notch_y]
}
