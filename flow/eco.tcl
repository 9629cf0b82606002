# Timing ECO on the routed block, with extracted parasitics. Reads 5_3_fillcell.odb and writes
# 5_4_eco.odb.
#
# Flavour swaps come first (flow/vt_swap.tcl): the kit's flavours of a cell share one layout,
# so a swap needs no new route. Setup takes faster twins, hold slower ones. Only what swaps
# cannot mend (slew or capacitance over the limit, setup or hold still short) goes to the
# repair commands. Their new, resized and moved cells, and the cells added or taken out for
# port skew and slew (flow/eco_fixes.tcl), are legalized, and only the nets whose pins they
# changed are routed again; every other wire stays as the flow's detailed route left it. The
# block is then extracted again, and another round of edits and route follows while a slew,
# capacitance or port-skew edit is still wanted, up to ECO_ROUTE_ROUNDS. Flavour swaps then
# take back what the routes moved.
source $::env(SCRIPTS_DIR)/load.tcl
# port budgets are read again on the routed tree's extraction (flow/port_budgets.tcl)
source [file join [file dirname [info script]] port_budgets.tcl]
port_budgets_load 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] vt_swap.tcl]
source [file join [file dirname [info script]] eco_fixes.tcl]

# Parasitics extracted from a database on disk in a session of its own (flow/extract.tcl),
# and read here for each corner: extraction drops the router's patch wires from the database
# in memory, which this session writes at the end.
set ::eco_dir [file dirname [info script]]
proc eco_extract { name database } {
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit [file join $::eco_dir extract.tcl] \
    >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Slack read after edits: the timer's worst slack can keep arrivals from before them. In run
# r32, after the swaps, report_worst_slack read -612.12 ps while report_checks' worst path and
# repair_timing's first pass read +12.7 ps, and the ECO took the false reading as setup short.
# Every reading below starts from arrivals found again.
proc eco_fresh_arrivals { } {
  sta::arrivals_invalid
}

proc eco_report { name } {
  eco_fresh_arrivals
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "ECO: [vt_swap_electrical_violations] slew and capacitance violations"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $::env(REPORTS_DIR)/eco_worst_paths_$name.rpt
}

# registers: whether a launching flop may take a slower twin for hold (after the last route
# only; before it, hold buffers serve)
# margin: the setup slack that the swaps work to
proc eco_swaps { registers margin } {
  vt_swap_setup $::env(VT_SWAP_ROUNDS) $margin $::env(VT_SWAP_HOLD_GUARD)
  vt_swap_hold $::env(VT_SWAP_ROUNDS) $::env(VT_SWAP_HOLD_MARGIN) $::env(VT_SWAP_SETUP_GUARD) \
    $registers
}

eco_clock_cells_to_list $::env(ECO_PORT_SKEW_CLOCK)
eco_extract before $::env(RESULTS_DIR)/5_3_fillcell.odb
port_budgets_read
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
eco_report before

# cells as placed, without their flavour; a flavour swap keeps the layout
proc eco_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [vt_swap_stem [[$inst getMaster] getName]] \
      [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# the pins of each routed net, by name
proc eco_net_pins { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Whether the routed block still wants edits: a pin over its slew or capacitance limit, a
# register's clock pin over ECO_CLOCK_SLEW_PS, or a port register earlier than
# ECO_PORT_SKEW_PS or later than ECO_PORT_SKEW_LATE_PS about the mean at the slow corner. The
# edits themselves act from their own, tighter thresholds (flow/eco_fixes.tcl) once a round
# runs: in trial-eco-incr a net at 288 ps to 320 ps took a round of its own.
proc eco_round_wanted { } {
  eco_fresh_arrivals
  set electrical [vt_swap_electrical_violations]
  set clock_slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" } {
      set clock_slew [expr { max($clock_slew, $slew) }]
    }
  }
  lassign [eco_clock_latencies $::env(ECO_PORT_SKEW_CLOCK) [lindex $::env(CORNERS) 0]] latencies mean
  set early 0.0
  set late 0.0
  foreach name [dict keys [eco_port_register_names]] {
    if { [dict exists $latencies $name] } {
      set offset [expr { [dict get $latencies $name] - $mean }]
      set early [expr { min($early, $offset) }]
      set late [expr { max($late, $offset) }]
    }
  }
  set wanted [expr { $electrical > 0 || $clock_slew > $::env(ECO_CLOCK_SLEW_PS)
                     || $early < -$::env(ECO_PORT_SKEW_PS) || $late > $::env(ECO_PORT_SKEW_LATE_PS) }]
  puts [format "ECO: routed block, %d slew and capacitance violations, clock pins at %.1f ps at most, port registers from %+.1f to %+.1f ps: %s" \
    $electrical $clock_slew $early $late [expr { $wanted ? "another round" : "no further round" }]]
  return $wanted
}

# The notch's obstructions grown over the tracks beside its edges (flow/notch_tracks.tcl),
# carried ECO_CORNER_KEEPOUT_UM round its inner corner, for the ECO's detailed routes only;
# returns the new obstructions. A grown track ends at the corner, and a via on it just short
# of the corner puts the neighbour layer's enclosure round the corner: in trial-eco-incr (run
# r33's routed database) a VIA34 at (102.573, 112.812), on an M3 track that the grown M3
# obstruction blocks north of the corner, reached x = 102.601 on M4, 36 nm under the notch,
# and nineteen passes of each of two routes left that violation. The flow's own route, which
# ended clean, has no such obstruction, and the database none after the ECO.
proc eco_corner_keepouts { } {
  set block [ord::get_db_block]
  lassign [notch_origin $block] notch_x notch_y
  set reach [ord::microns_to_dbu $::env(ECO_CORNER_KEEPOUT_UM)]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
      continue
    }
    # grown west of the notch's west edge, from the corner north: carried south
    if { [$box xMax] == $notch_x && [$box xMin] < $notch_x && [$box yMin] == $notch_y } {
      lappend boxes [list $layer [$box xMin] [expr { $notch_y - $reach }] $notch_x $notch_y]
    }
    # grown south of the notch's south edge, from the corner east: carried west
    if { [$box yMax] == $notch_y && [$box yMin] < $notch_y && [$box xMin] == $notch_x } {
      lappend boxes [list $layer [expr { $notch_x - $reach }] [$box yMin] $notch_x $notch_y]
    }
  }
  set keepouts {}
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    lappend keepouts [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    puts [format "ECO: %s kept out of (%.3f, %.3f) to (%.3f, %.3f) um at the notch's inner corner" \
      [$layer getName] [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  return $keepouts
}

# {violations nets}: the count of violations in a detailed route's report and the nets that
# they name
proc eco_drc_nets { report } {
  if { ![file exists $report] } {
    error "eco_drc_nets: no report $report"
  }
  set f [open $report]
  set text [read $f]
  close $f
  set violations [regexp -all -line {^violation type:} $text]
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" } {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      error "eco_drc_nets: $report names net $name, which the block does not hold"
    }
    dict set nets [$net getName] $net
  }
  return [list $violations [dict values $nets]]
}

# Legalizes the new and resized cells around the others, then routes again every net whose
# pins changed or sit on a new, resized or moved cell. Detailed route keeps the wires of the
# other nets and routes those without wires from their guides.
proc eco_route { round cells pins } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
         && [lindex [dict get $cells $name] 0] eq [vt_swap_stem [[$inst getMaster] getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $cells $name]
         || [dict get $cells $name] ne [list [vt_swap_stem [[$inst getMaster] getName]] \
                                          [$inst getLocation] [$inst getOrient]] } {
      dict set moved $name 1
      incr changed
    }
  }
  set now [eco_net_pins]
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $pins $name] || [dict get $pins $name] ne [dict get $now $name] }]
    if { !$touched } {
      foreach iterm [$net getITerms] {
        if { [dict exists $moved [[$iterm getInst] getName]] } {
          set touched 1
          break
        }
      }
    }
    if { $touched } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "ECO round $round: [llength $locked] cells held, $changed cells new, resized or moved, $rerouted nets routed again"

  global_route -end_incremental -allow_congestion
  # the stock step's arguments; the routing layers are in the database since the floorplan
  set drt_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt -verbose 1]
  append_env_var drt_args dbProcessNode -db_process_node 1
  append_env_var drt_args OR_SEED -or_seed 1
  append_env_var drt_args OR_K -or_k 1
  append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set keepouts [eco_corner_keepouts]
  detailed_route {*}$drt_args
  # Violations left: the nets that the report names lose their wires and are routed again by
  # a detailed route of their own, at most twice. In trial-eco-incr (run r33's routed
  # database) the route of 110 nets left one M4 spacing violation between a neighbour's wire
  # and the notch's blockage at its inner corner, through nine passes.
  for { set retry 1 } { $retry <= 2 } { incr retry } {
    lassign [eco_drc_nets $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt] violations nets
    if { $violations == 0 } {
      break
    }
    foreach net $nets {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO round $round: $violations route violations left, [llength $nets] nets routed again ([join [lmap net $nets {$net getName}] {, }])"
    if { [llength $nets] == 0 } {
      break
    }
    detailed_route {*}$drt_args
  }

  # rerouted nets can break the antenna rule again: repair and route once more
  if { [repair_antennas] } {
    detailed_route {*}$drt_args
  }
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
  eco_extract routed $::env(RESULTS_DIR)/5_4_eco_routed.odb
  eco_report routed_$round
}

remove_fillers
set routed 0
for { set round 1 } { $round <= $::env(ECO_ROUTE_ROUNDS) } { incr round } {
  # the new cells' names carry the round (flow/eco_fixes.tcl)
  set ::eco_round $round
  # After a route, another round only for what sign-off's limits would fail on that route
  if { $round > 1 && ![eco_round_wanted] } {
    break
  }
  set cells [eco_cells]
  set pins [eco_net_pins]
  # New cells for port skew, clock-pin slew and data slew (flow/eco_fixes.tcl). The incremental
  # global route starts first, so that their nets get guides: in run r12 it started after them,
  # and the detailed route left four of their 23 nets open.
  global_route -start_incremental
  set added [eco_port_skew $::env(ECO_PORT_SKEW_CLOCK) [lindex $::env(CORNERS) 0]]
  incr added [eco_port_skew_late $::env(ECO_PORT_SKEW_CLOCK) [lindex $::env(CORNERS) 0]]
  incr added [eco_clock_slew]
  incr added [eco_data_slew]
  puts "ECO round $round: $added cells added or taken out for port skew, clock slew and data slew"
  # After such edits the timer's worst slack read -1,096.85 ps and its TNS -168 ns while its
  # worst path read +19.8 ps (on r10's routed block); all arrivals are found again.
  eco_fresh_arrivals

  if { $round == 1 } {
    eco_swaps 0 $::env(VT_SWAP_SETUP_MARGIN)
    eco_report swapped
  }
  eco_fresh_arrivals
  set setup_short [expr { [sta::worst_slack_cmd max] < 0 }]
  set hold_short [expr { [sta::worst_slack_cmd min] < 0 }]
  set electrical [vt_swap_electrical_violations]
  puts "ECO round $round: setup short $setup_short, hold short $hold_short, $electrical slew and capacitance violations"
  # after a route, flavour swaps mend setup and hold; another round only for the edits above
  # and for slew and capacitance
  if { $round > 1 } {
    set setup_short 0
    set hold_short 0
  }
  if { !($setup_short || $hold_short || $electrical > 0 || $added > 0) } {
    break
  }

  # Slew and capacitance, then setup with the delay cells barred, then hold with them freed,
  # each only where it is short. Setup repair works to ECO_SETUP_MARGIN; it resizes, swaps pins
  # and clones but does not buffer: its rebuffering reads the global routes, which a routed
  # block no longer holds in full (RSZ-0074 in run r9's second ECO, on a net whose route reached
  # one of six pins).
  set_dont_use $::env(DONT_USE_CELLS)
  if { $electrical > 0 } {
    repair_design_helper
  }
  if { $setup_short } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -max_passes $::env(ECO_MAX_PASSES) -skip_buffering -skip_buffer_removal -verbose
  }
  # Hold to a margin: the route moves hold slack by several ps (trial-ecofix: an age-matrix
  # shift path went to -6.0 ps at the fast corner). No hold buffer may take a path's setup
  # slack under the guard: in run r13 one HB4xp67 on req_valid left the request path 0.19 ps
  # at sign-off.
  # After a route, hold buffers go in only where hold is short: the flavour swaps that follow
  # the last route mend the rest.
  set hold_floor [expr { $round == 1 ? $::env(ECO_HOLD_MARGIN) : 0 }]
  eco_fresh_arrivals
  if { [sta::worst_slack_cmd min] < $hold_floor } {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing -hold -hold_margin $hold_floor -setup_margin $::env(ECO_HOLD_SETUP_GUARD) -verbose
    set_dont_use $::env(HOLD_DELAY_CELLS)
  }
  eco_route $round $cells $pins
  set routed $round
}

if { $routed > 0 } {
  # The routes move single endpoints: swaps again, on the last extraction, which no later
  # step changes, to the smaller margin. Every swap on a path that global route timed moves
  # that path away from its estimate (route correlation).
  eco_swaps 1 $::env(VT_SWAP_FINAL_SETUP_MARGIN)
  eco_report after
  puts "ECO: $routed rounds of edits and routes"
} else {
  puts "ECO: the swaps alone mended it; no cell moved and no net is routed again"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
