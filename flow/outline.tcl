# notch at the northeast corner of the die, snapped to sites and rows
proc notch_origin { block } {
  set die [$block getDieArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width [$die dx]
  set height [$die dy]

  set notch_x [expr { [$die xMin] + round($width * (1.0 - $::env(NOTCH_WIDTH_FRACTION)) / $site_width) * $site_width }]
  set notch_y [expr { [$die yMin] + round($height * (1.0 - $::env(NOTCH_HEIGHT_FRACTION)) / $row_height) * $row_height }]
  return [list $notch_x $notch_y]
}
