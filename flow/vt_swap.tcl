# Setup repair by flavour alone, on a routed block.
#
# The kit's three flavours of a cell share one layout apart from the threshold implant, so a
# swap to the SLVT twin keeps every pin and wire where it is and needs no new route. After the
# ECO's full route the slack of single endpoints moves by up to 64 ps (trial-eco45: +45 ps
# before the route, -19.0 ps on 4 endpoints after it), and this pass takes back what the route
# lost without routing again.
#
# Each round reads the failing endpoints (at most 500, each by its worst path) and, on each
# such path, swaps the one combinational cell with the largest delay that is not yet SLVT,
# whose twin is not barred, and whose output has at least VT_SWAP_HOLD_GUARD ps of hold slack.
# A path thus gets only the swaps it needs: swapping every cell of a failing path, as the
# flow did through run r35, took paths that global route had timed up to 100 ps (10%) under
# their estimate, and route correlation counts that as error. Clock tree cells and registers
# keep their flavour. Parasitics stay as extracted, since the pins do not move.
# Margins in the constraints' time unit (ps).
proc vt_swap_setup { max_rounds setup_margin hold_guard } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused_hold 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if { [llength $paths] == 0 } {
      break
    }
    # Names and delays first: a hold query or a swap updates the timing, which frees the paths.
    set path_cells {}
    foreach path $paths {
      set cells {}
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if { [get_property $pin direction] eq "output" && $previous ne "" } {
          lappend cells [list [expr { $arrival - $previous }] [get_full_name $pin] \
                           [get_full_name [$pin instance]]]
        }
        set previous $arrival
      }
      lappend path_cells [lsort -real -decreasing -index 0 $cells]
    }
    set chosen [dict create]
    foreach cells $path_cells {
      foreach cell $cells {
        lassign $cell delay pin_name inst_name
        if { [dict exists $chosen $inst_name] } {
          break
        }
        set inst [$block findInst $inst_name]
        if { $inst eq "NULL" } {
          continue
        }
        set master [$inst getMaster]
        if { [$master isSequential] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> stem] } {
          continue
        }
        set net [[$inst getFirstOutput] getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
          continue
        }
        set twin ${stem}_ASAP7_75t_SL
        if { [$db findMaster $twin] eq "NULL" || [vt_swap_barred $twin] } {
          continue
        }
        set hold [get_property [get_pins $pin_name] slack_min]
        if { $hold eq "" || $hold < $hold_guard } {
          incr refused_hold
          continue
        }
        dict set chosen $inst_name $twin
        break
      }
    }
    dict for {inst_name twin} $chosen {
      replace_cell [get_cells $inst_name] $twin
    }
    set this_round [dict size $chosen]
    puts [format "vt_swap: round %d, %d failing endpoints, %d cells to SLVT" $round [llength $paths] $this_round]
    incr swapped $this_round
    if { $this_round == 0 } {
      break
    }
  }
  puts "vt_swap: $swapped cells to SLVT, $refused_hold refused for hold slack under $hold_guard ps"
  return $swapped
}

proc vt_swap_barred { name } {
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Hold repair by flavour alone: on each path that misses hold by less than hold_margin, the
# combinational cell with the most setup slack takes its next slower twin (SLVT to LVT, LVT to
# RVT), where that slack is at least setup_guard ps. One cell a path in each round. With
# registers set, a path with no such cell (none, or all of them RVT already) has its launching
# flop take the slower twin instead, on the same setup guard: after the ECO's last route no
# hold buffer can go in without another route (run r12's routed block read -0.17 ps on a scan
# path through an RVT hold buffer; its launching flop to RVT gave +5.67 ps).
proc vt_swap_hold { max_rounds hold_margin setup_guard { registers 0 } } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $hold_margin]
    if { [llength $paths] == 0 } {
      break
    }
    set path_outputs {}
    foreach path $paths {
      set outputs {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" } {
          lappend outputs [list [get_full_name $pin] [get_full_name [$pin instance]] \
                             [sta::sta_to_db_inst [$pin instance]]]
        }
      }
      lappend path_outputs $outputs
    }
    set chosen [dict create]
    foreach outputs $path_outputs {
      set best ""
      set best_slack $setup_guard
      set fallback ""
      foreach entry $outputs {
        lassign $entry pin_name inst_name inst
        if { [dict exists $chosen $inst_name] } {
          continue
        }
        set master [$inst getMaster]
        if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> stem flavour] } {
          continue
        }
        if { [$master isSequential] } {
          if { $registers && $fallback eq "" } {
            set twin ${stem}_ASAP7_75t_[expr { $flavour eq "SL" ? "L" : "R" }]
            set setup [get_property [get_pins $pin_name] slack_max]
            if { [$db findMaster $twin] ne "NULL" && ![vt_swap_barred $twin]
                 && $setup ne "" && $setup >= $setup_guard } {
              set fallback [list $inst_name $twin]
            }
          }
          continue
        }
        set net [[$inst getFirstOutput] getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
          continue
        }
        set twin ${stem}_ASAP7_75t_[expr { $flavour eq "SL" ? "L" : "R" }]
        if { [$db findMaster $twin] eq "NULL" || [vt_swap_barred $twin] } {
          continue
        }
        set setup [get_property [get_pins $pin_name] slack_max]
        if { $setup ne "" && $setup >= $best_slack } {
          set best [list $inst_name $twin]
          set best_slack $setup
        }
      }
      if { $best ne "" } {
        dict set chosen {*}$best
      } elseif { $fallback ne "" } {
        dict set chosen {*}$fallback
      }
    }
    dict for {inst_name twin} $chosen {
      replace_cell [get_cells $inst_name] $twin
    }
    set this_round [dict size $chosen]
    puts [format "vt_swap: hold round %d, %d endpoints within %s ps, %d cells to a slower flavour" \
      $round [llength $paths] $hold_margin $this_round]
    incr swapped $this_round
    if { $this_round == 0 } {
      break
    }
  }
  puts "vt_swap: $swapped cells to a slower flavour for hold"
  return $swapped
}

# Master names without their flavour, for telling a swap from a resize.
proc vt_swap_stem { name } {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} stem
  return $stem
}

# Slew and capacitance violations as the timer reports them, with no margin.
proc vt_swap_electrical_violations { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all {VIOLATED} $text]
}
