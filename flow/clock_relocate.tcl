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

# Leaves whose sinks lie in groups far apart get a twin buffer for each far group. The tree
# builder's leaves of a gated clock with few sinks take sinks from both ends of that clock's
# region: in run r24 one leaf of group-table entry 12's allocation clock drove page flops at
# x = 51 um and a list-head flop at x = 160 um, 72 ps of slew at SS at global route. The
# sinks are split in two by place (eco_far_cluster) while the sinks of a leaf lie more than
# CLOCK_SPLIT_REACH_UM from their centroid. A twin hangs from the leaf's own driver, and
# clock_relocate then moves each leaf to its sinks. Dummy loads stay on the first leaf.
proc clock_split_leaves { } {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(CLOCK_SPLIT_REACH_UM)]
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![regexp {^clkbuf_} [$inst getName]] } {
      continue
    }
    set out [tree_cell_output $inst]
    if { $out eq "" || [$out getSigType] ne "CLOCK" } {
      continue
    }
    set leaf 1
    foreach iterm [$out getITerms] {
      if { ![$iterm isOutputSignal] && [regexp {^(clkbuf|delaybuf)_} [[$iterm getInst] getName]] } {
        set leaf 0
      }
    }
    if { $leaf } {
      lappend leaves $inst
    }
  }

  set added 0
  set split_leaves 0
  while { [llength $leaves] > 0 } {
    set buffer [lindex $leaves 0]
    set leaves [lrange $leaves 1 end]
    set net [tree_cell_output $buffer]
    set parent ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set parent [$iterm getNet]
      }
    }
    if { $parent eq "" } {
      continue
    }
    lassign [cell_center $buffer] bx by
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      lassign [cell_center [$iterm getInst]] x y
      lappend sinks [list [expr { abs($x - $bx) + abs($y - $by) }] $iterm $x $y]
    }
    set twins 0
    while { [llength $sinks] > 1 && [clock_sink_spread $sinks] > $reach } {
      set far [eco_far_cluster $sinks]
      if { [llength $far] == 0 || [llength $far] == [llength $sinks] } {
        break
      }
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach sink $far {
        lassign $sink distance iterm x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        lappend pins [eco_sta_pin $iterm]
      }
      lassign [eco_location [expr { $sx / [llength $far] }] [expr { $sy / [llength $far] }]] cx cy
      set name clkbuf_split_$added
      insert_buffer -buffer_cell [[$buffer getMaster] getName] -net [eco_sta_net $net] \
        -load_pins $pins -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
      set twin [[eco_driver [[lindex $far 0 1] getNet]] getInst]
      foreach iterm [$twin getITerms] {
        if { [$iterm isInputSignal] } {
          set pin [eco_sta_pin $iterm]
          disconnect_pin [eco_sta_net $net] $pin
          connect_pin [eco_sta_net $parent] $pin
        }
      }
      [[lindex $far 0 1] getNet] setSigType CLOCK
      incr added
      incr twins
      set kept {}
      foreach sink $sinks {
        if { [lsearch -exact -index 1 $far [lindex $sink 1]] < 0 } {
          lappend kept $sink
        }
      }
      set sinks $kept
      # the far group may still be wide: it is judged again as a leaf of its own
      lappend leaves $twin
    }
    if { $twins > 0 } {
      incr split_leaves
    }
  }
  puts "clock_split_leaves: $added twin buffers on $split_leaves leaves"
  return $added
}

# largest distance of a sink from the centroid of the sinks, in dbu
proc clock_sink_spread { sinks } {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr { $sx + [lindex $sink 2] }]
    set sy [expr { $sy + [lindex $sink 3] }]
  }
  set cx [expr { $sx / [llength $sinks] }]
  set cy [expr { $sy / [llength $sinks] }]
  set spread 0.0
  foreach sink $sinks {
    set spread [expr { max($spread, abs([lindex $sink 2] - $cx) + abs([lindex $sink 3] - $cy)) }]
  }
  return $spread
}
