# Tracks beside the notch that can carry a wire but no via.
#
# The notch's obstruction is drawn on every layer from its inner corner to the die's
# northeast corner (flow/floorplan.tcl). On a layer whose tracks run parallel to one of its
# two inner edges, the last track outside the edge can hold a wire at exactly the layer's
# spacing, while a via on that track puts the neighbouring layer's enclosure, which runs
# towards the edge, closer to that layer's obstruction than its spacing. Detailed route
# then has a track it may enter and not leave: in run r14 an M3 wire on x = 102.573 um
# took a VIA23 whose M2 end stood 13 nm from the notch (102.600), and twenty passes of the
# router and the ECO's route left that one violation.
#
# For each routing layer, the last track outside the inner edge that runs parallel to it is
# checked against the enclosures of the kit's vias to the layers below and above it (within
# the routing layers), with each layer's spacing to a shape as wide as the notch (72 nm on
# M4 to M7, 18 nm on M2 and M3). Where a via there breaks a neighbour's spacing to its own
# obstruction, the layer's obstruction is grown over that track, and the next track in is
# checked in turn. Sourced before global route, so that the global and detailed routers
# see the same obstructions.

proc notch_track_blocks { block } {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  lassign [notch_origin $block] notch_x notch_y
  set wide [expr { min([$die xMax] - $notch_x, [$die yMax] - $notch_y) }]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

  # per routing layer: the axis across its parallel edge, that edge, its tracks and spacing
  set layers {}
  for { set level $lowest } { $level <= $highest } { incr level } {
    set layer [$tech findRoutingLayer $level]
    set grid [$block findTrackGrid $layer]
    if { [$layer getDirection] eq "VERTICAL" } {
      dict set layers $level [list x $notch_x [lsort -integer [$grid getGridX]]]
    } else {
      dict set layers $level [list y $notch_y [lsort -integer [$grid getGridY]]]
    }
  }

  # reach of each via's enclosure on a layer, towards +x and +y, by the pair of layers it joins
  set reach {}
  foreach via [$tech getVias] {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { [$layer getType] eq "ROUTING" } {
        lappend boxes [$layer getRoutingLevel] [$box xMax] [$box yMax]
      }
    }
    foreach {level x y} $boxes {
      foreach {other - -} $boxes {
        if { $other != $level } {
          foreach axis {x y} value [list $x $y] {
            set key [list $other $level $axis]
            if { ![dict exists $reach $key] || [dict get $reach $key] < $value } {
              dict set reach $key $value
            }
          }
        }
      }
    }
  }

  # each layer's obstruction edge, grown until the last track with a legal wire has a legal
  # via to each neighbour
  set edges {}
  dict for {level facts} $layers {
    dict set edges $level x $notch_x
    dict set edges $level y $notch_y
  }
  set changed 1
  while { $changed } {
    set changed 0
    dict for {level facts} $layers {
      lassign $facts axis - tracks
      set layer [$tech findRoutingLayer $level]
      set edge [dict get $edges $level $axis]
      set half [expr { [$layer getWidth] / 2 }]
      set space [$layer getSpacing $wide $wide]
      set last {}
      foreach track $tracks {
        if { $track + $half + $space <= $edge } {
          set last $track
        }
      }
      if { $last eq "" } {
        continue
      }
      foreach other [list [expr { $level - 1 }] [expr { $level + 1 }]] {
        if { ![dict exists $layers $other] || ![dict exists $reach [list $level $other $axis]] } {
          continue
        }
        set neighbour [$tech findRoutingLayer $other]
        if { $last + [dict get $reach [list $level $other $axis]] + [$neighbour getSpacing $wide $wide]
             > [dict get $edges $other $axis] } {
          dict set edges $level $axis $last
          set changed 1
          puts [format "Notch: %s track at %s = %.3f um blocked (a via to %s there breaks its spacing to the notch)" \
                  [$layer getName] $axis [ord::dbu_to_microns $last] [$neighbour getName]]
          break
        }
      }
    }
  }

  set blocked 0
  dict for {level facts} $layers {
    lassign $facts axis edge
    set grown [dict get $edges $level $axis]
    if { $grown == $edge } {
      continue
    }
    set layer [$tech findRoutingLayer $level]
    if { $axis eq "x" } {
      odb::dbObstruction_create $block $layer $grown $notch_y $notch_x [$die yMax]
    } else {
      odb::dbObstruction_create $block $layer $notch_x $grown [$die xMax] $notch_y
    }
    incr blocked
  }
  return $blocked
}
