# Clock buffers to the middle of their loads, leaves first, then their drivers.
#
# The tree builder lays an H-tree over the bounding box of each clock's sinks. Around the
# notch that box covers the notch, and the taps that fall there are legalized to its edges:
# in run r9, 196 of 1,606 tree buffers stood more than 20 um from the centroid of their
# loads, up to 81 um (the group table's entry clocks and the fill unit's clock, whose sinks
# line both arms of the L), and 123 clock pins read 61 to 95 ps of slew at TT at sign-off.
# Each buffer that stands more than CLOCK_RELOCATE_MIN_UM from the centroid of its loads is
# moved there, out of the notch, and the next level up is then judged on the moved loads.
# The caller legalizes.
proc clock_relocate { } {
  set block [ord::get_db_block]
  set min_dbu [ord::microns_to_dbu $::env(CLOCK_RELOCATE_MIN_UM)]
  set leaves_only $::env(CLOCK_RELOCATE_LEAVES_ONLY)
  lassign [notch_origin $block] notch_x notch_y
  set die [$block getDieArea]
  # keep the moved buffer a few sites and a row gap away from the notch
  set clear [ord::microns_to_dbu 1.62]

  # tree cells: buffers on clock nets made by the tree builder
  set tree {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(clkbuf|delaybuf)_} [$inst getName]] } {
      continue
    }
    set out [tree_cell_output $inst]
    if { $out ne "" && [$out getSigType] eq "CLOCK" } {
      lappend tree $inst
    }
  }

  # level of each tree cell: 0 when no load is a tree cell
  set pending $tree
  set done [dict create]
  set moved 0
  set before_total 0.0
  set after_total 0.0
  set worst 0.0
  while { [llength $pending] > 0 } {
    set next {}
    set ready {}
    foreach inst $pending {
      set out [tree_cell_output $inst]
      set wait 0
      foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if { [$iterm isOutputSignal] || $load eq $inst } {
          continue
        }
        if { [regexp {^(clkbuf|delaybuf)_} [$load getName]] && ![dict exists $done [$load getName]] } {
          set wait 1
          break
        }
      }
      if { $wait } {
        lappend next $inst
      } else {
        lappend ready $inst
      }
    }
    if { [llength $ready] == 0 } {
      error "clock_relocate: no tree level can be ordered ([llength $pending] cells left)"
    }
    foreach inst $ready {
      dict set done [$inst getName] 1
      set out [tree_cell_output $inst]
      set sx 0.0
      set sy 0.0
      set n 0
      set dummies {}
      set inner 0
      foreach iterm [$out getITerms] {
        set load [$iterm getInst]
        if { [$iterm isOutputSignal] || $load eq $inst } {
          continue
        }
        if { [string match clkload* [$load getName]] } {
          lappend dummies $load
          continue
        }
        if { [regexp {^(clkbuf|delaybuf)_} [$load getName]] } {
          set inner 1
        }
        lassign [cell_center $load] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        incr n
      }
      if { $n == 0 || ($leaves_only && $inner) } {
        continue
      }
      lassign [cell_center $inst] bx by
      set cx [expr { round($sx / $n) }]
      set cy [expr { round($sy / $n) }]
      # out of the notch, to its nearer edge
      if { $cx > $notch_x - $clear && $cy > $notch_y - $clear } {
        if { ($cx - ($notch_x - $clear)) < ($cy - ($notch_y - $clear)) } {
          set cx [expr { $notch_x - $clear }]
        } else {
          set cy [expr { $notch_y - $clear }]
        }
      }
      set distance [expr { abs($cx - $bx) + abs($cy - $by) }]
      if { $distance <= $min_dbu } {
        continue
      }
      set master [$inst getMaster]
      set x [expr { $cx - [$master getWidth] / 2 }]
      set y [expr { $cy - [$master getHeight] / 2 }]
      set x [expr { max([$die xMin], min($x, [$die xMax] - [$master getWidth])) }]
      set y [expr { max([$die yMin], min($y, [$die yMax] - [$master getHeight])) }]
      $inst setLocation $x $y
      foreach dummy $dummies {
        $dummy setLocation $x $y
      }
      incr moved
      set um [ord::dbu_to_microns $distance]
      set before_total [expr { $before_total + $um }]
      if { $um > $worst } {
        set worst $um
      }
    }
    set pending $next
  }
  puts [format "clock_relocate: %d of %d tree cells moved, %.0f um in all, the farthest %.1f um from its loads" \
    $moved [llength $tree] $before_total $worst]
}

proc tree_cell_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net ne "NULL" } {
        return $net
      }
    }
  }
  return ""
}

proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
