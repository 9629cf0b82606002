# Edits for the routed block that need new cells, so a new route: port skew, clock-pin slew
# and data slew. Each proc works on the timing as extracted, edits the netlist and places the
# new cells where they are wanted; the caller legalizes and routes. Each returns the number
# of cells it added. Times are in the constraints' unit (ps).

# Registers on port paths, as sign-off counts them: registers whose data input an input port
# reaches, or whose output reaches an output port, through logic alone. The scan ports count
# (sign-off's 416 in run r10 are 400 functional ones and each chain's two ends), scan_en does
# not: it reaches every register. Clock gates and macros are not sinks of the tree. The walk follows the
# netlist, not the timing paths: a timing path to an output names only its worst startpoint.
proc eco_port_register_names { } {
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  # forward from the inputs to the first sequential input pin
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
         && [$bterm getName] ne "scan_en" } {
      lappend front $net
    }
  }
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      if { [dict exists $seen f[$net getName]] } {
        continue
      }
      dict set seen f[$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isSequential] || [$master isBlock] } {
          if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  # backward from the outputs to the first sequential driver
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] eq "OUTPUT" && $net ne "NULL" && [$bterm getName] ne "scan_en" } {
      lappend front $net
    }
  }
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      if { [dict exists $seen b[$net getName]] } {
        continue
      }
      dict set seen b[$net getName] 1
      set driver [eco_driver $net]
      if { $driver eq "" } {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
          dict set registers [$inst getName] 1
        }
        continue
      }
      foreach in [$inst getITerms] {
        if { [$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL" } {
          lappend next [$in getNet]
        }
      }
    }
    set front $next
  }
  return $registers
}

# {register name -> clock latency in ps} at one corner, and their mean over all registers, as
# the port budgets measure them (/opt/signoff/sdc.tcl, which the constraints source).
proc eco_clock_latencies { clock corner } {
  if { [info commands ::clock_arrival::measure] eq "" } {
    source /opt/signoff/sdc.tcl
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict exists $means $corner] } {
    error "eco_clock_latencies: no latency of $clock at corner $corner (corners: [dict keys $means])"
  }
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [[sta::sta_to_db_inst [$pin instance]] getName] \
      [expr { [dict get $corners $corner] * 1e12 }]
  }
  return [list $latencies [expr { [dict get $means $corner] * 1e12 }]]
}

proc eco_clock_pin { block inst_name } {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  error "eco_clock_pin: $inst_name has no clock pin"
}

source [file join [file dirname [info script]] outline.tcl]

# A new cell's place in microns, kept a few sites and a row gap clear of the notch (as the
# tree's moved buffers are): a centroid of loads on both arms of the L can fall inside it.
proc eco_location { x y } {
  lassign [notch_origin [ord::get_db_block]] notch_x notch_y
  set clear [ord::microns_to_dbu 1.62]
  if { $x > $notch_x - $clear && $y > $notch_y - $clear } {
    if { ($x - ($notch_x - $clear)) < ($y - ($notch_y - $clear)) } {
      set x [expr { $notch_x - $clear }]
    } else {
      set y [expr { $notch_y - $clear }]
    }
  }
  return [list [ord::dbu_to_microns [expr { round($x) }]] [ord::dbu_to_microns [expr { round($y) }]]]
}

proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc eco_sta_net { net } {
  set nets [get_nets [$net getName]]
  if { [llength $nets] != 1 } {
    error "eco_sta_net: [$net getName] matches [llength $nets] nets"
  }
  return $nets
}

# odb names keep the escapes that the timer's patterns read
proc eco_sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins $name]
  if { [llength $pins] != 1 } {
    error "eco_sta_pin: $name matches [llength $pins] pins"
  }
  return $pins
}

# Port skew. A port register whose clock comes more than ECO_PORT_SKEW_PS before the mean at
# the slow corner gets its leaf buffer's input delayed by ECO_PORT_SKEW_CELL, one cell at a
# time, up to three, while no port register on that leaf comes later than the limit. Run r10:
# the pending buffer's payload registers came 70.9 ps early at SS (limit 58.8 ps), behind a
# clock gate that hangs from a short branch of the tree.
proc eco_port_skew { clock corner } {
  set block [ord::get_db_block]
  set limit $::env(ECO_PORT_SKEW_PS)
  set cell $::env(ECO_PORT_SKEW_CELL)
  set ports [eco_port_register_names]
  puts "ECO port skew: [dict size $ports] port registers"
  set added 0
  set leaves_done [dict create]
  for { set round 1 } { $round <= 3 } { incr round } {
    lassign [eco_clock_latencies $clock $corner] latencies mean
    # leaf buffers that drive an early port register, with the earliest and latest port
    # register on each
    set leaves [dict create]
    set worst_early 0.0
    set worst_late 0.0
    foreach name [dict keys $ports] {
      if { ![dict exists $latencies $name] } {
        continue
      }
      set offset [expr { [dict get $latencies $name] - $mean }]
      set worst_early [expr { min($worst_early, $offset) }]
      set worst_late [expr { max($worst_late, $offset) }]
      set driver [eco_driver [[eco_clock_pin $block $name] getNet]]
      set leaf [$driver getInst]
      set key [$leaf getName]
      if { ![dict exists $leaves $key] } {
        dict set leaves $key [list $offset $offset]
      } else {
        lassign [dict get $leaves $key] early late
        dict set leaves $key [list [expr { min($early, $offset) }] [expr { max($late, $offset) }]]
      }
    }
    puts [format "ECO port skew, round %d: mean %.1f ps at %s, port registers from %+.1f to %+.1f ps" \
      $round $mean $corner $worst_early $worst_late]
    set edited 0
    dict for {key range} $leaves {
      lassign $range early late
      if { $early >= -$limit } {
        continue
      }
      # a cell adds 10 to 20 ps: leave room for it at the late end
      if { $late > $limit - 20.0 } {
        puts [format "ECO port skew: %s not delayed, its port registers span %+.1f to %+.1f ps" \
          $key $early $late]
        continue
      }
      set leaf [$block findInst $key]
      set input ""
      foreach iterm [$leaf getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set input $iterm
        }
      }
      lassign [$leaf getLocation] x y
      set n [dict size $leaves_done]
      dict incr leaves_done $key
      set name eco_skew_r${::eco_round}_${n}_$round
      insert_buffer -buffer_cell $cell -load_pins [eco_sta_pin $input] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name \
        -net_name ${name}_net
      # the new buffer drives the leaf's input; its net is a clock net like the rest of the tree
      [$input getNet] setSigType CLOCK
      puts [format "ECO port skew: %s delayed by %s (earliest port register %+.1f ps)" $key $cell $early]
      incr added
      incr edited
    }
    if { $edited == 0 } {
      break
    }
  }
  return $added
}

# Late port registers. A port register whose clock comes more than ECO_PORT_SKEW_LATE_PS after
# the mean at the slow corner has its clock path walked up from its leaf, through buffers and
# clock gates, to the first buffer that drives a single pin; that buffer is taken out, so that
# every register below it is clocked earlier by the buffer's delay. It is taken out only while
# no port register below it then comes earlier than ECO_PORT_SKEW_PS before the mean and every
# data input below it keeps ECO_PORT_SKEW_SETUP_PS of setup slack beyond that delay. Run r33:
# the registers of group-table entry 2 hang from a clock gate behind two delay buffers that the
# tree builder put in for balance, and page[10] came 67.2 ps after the mean before the ECO and
# 68.5 ps at sign-off (limit 58.8 ps).
proc eco_port_skew_late { clock corner } {
  set block [ord::get_db_block]
  set limit $::env(ECO_PORT_SKEW_LATE_PS)
  set early_limit $::env(ECO_PORT_SKEW_PS)
  set guard $::env(ECO_PORT_SKEW_SETUP_PS)
  set ports [eco_port_register_names]
  lassign [eco_clock_latencies $clock $corner] latencies mean
  set offsets [dict create]
  set late {}
  foreach name [dict keys $ports] {
    if { [dict exists $latencies $name] } {
      set offset [expr { [dict get $latencies $name] - $mean }]
      dict set offsets $name $offset
      if { $offset > $limit } {
        lappend late [list $offset $name]
      }
    }
  }
  set removed 0
  set done [dict create]
  foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry offset name
    if { [dict exists $done $name] } {
      continue
    }
    # up the clock path to the first buffer with a single load
    set net [[eco_clock_pin $block $name] getNet]
    set buffer ""
    while { $buffer eq "" } {
      set driver [eco_driver $net]
      if { $driver eq "" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|ICG)} $master] } {
        break
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { [string match BUF* $master] && $loads == 1 } {
        set buffer $inst
        break
      }
      set up ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
             && ([string match BUF* $master] || [[$iterm getMTerm] getName] eq "CLK") } {
          set up [$iterm getNet]
        }
      }
      if { $up eq "" } {
        break
      }
      set net $up
    }
    if { $buffer eq "" } {
      puts [format "ECO port skew: %s %+.1f ps, no single-load buffer above it" $name $offset]
      continue
    }
    set input ""
    set output ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      } elseif { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set gain [expr { [get_property [eco_sta_pin $output] arrival_max_rise]
                     - [get_property [eco_sta_pin $input] arrival_max_rise] }]
    # the registers below the buffer, their earliest port register and their least setup slack
    set cone {}
    set nets [list [$output getNet]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]] } {
          lappend cone $inst
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
    set earliest 1e9
    set least 1e9
    foreach inst $cone {
      set reg [$inst getName]
      dict set done $reg 1
      if { [dict exists $offsets $reg] } {
        set earliest [expr { min($earliest, [dict get $offsets $reg]) }]
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"
             && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          set slack [get_property [eco_sta_pin $iterm] slack_max]
          if { $slack ne "" && $slack < $least } {
            set least $slack
          }
        }
      }
    }
    set bname [$buffer getName]
    if { $earliest - $gain < -$early_limit || $least < $gain + $guard } {
      puts [format "ECO port skew: %s (%+.1f ps) not taken out of %s: %.1f ps earlier would leave its earliest port register at %+.1f ps and its setup slack at %.1f ps" \
        $bname $offset $name $gain [expr { $earliest - $gain }] [expr { $least - $gain }]]
      continue
    }
    set in_net [eco_sta_net [$input getNet]]
    set out_net [$output getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [eco_sta_pin $iterm]
      }
    }
    foreach pin $loads {
      disconnect_pin [eco_sta_net $out_net] $pin
      connect_pin $in_net $pin
    }
    set out_name [$out_net getName]
    delete_instance [get_cells $bname]
    delete_net [get_nets $out_name]
    puts [format "ECO port skew: %s taken out above %s (%+.1f ps), %d registers %.1f ps earlier" \
      $bname $name $offset [llength $cone] $gain]
    incr removed
  }
  return $removed
}

# The sinks {distance iterm x y} in two groups by place (two-means from the two sinks farthest
# apart, ten rounds); returns the group whose centroid is farther from the buffer. Run r12 took
# the half of the sinks farthest from the buffer instead, and on a leaf with sinks on both arms
# of the L its twin stood between two sinks 95 um apart (85.0 ps at the slow corner).
proc eco_far_cluster { sinks } {
  if { [llength $sinks] < 2 } {
    return {}
  }
  set best -1
  foreach a $sinks {
    foreach b $sinks {
      set d [expr { abs([lindex $a 2] - [lindex $b 2]) + abs([lindex $a 3] - [lindex $b 3]) }]
      if { $d > $best } {
        set best $d
        set centres [list [lrange $a 2 3] [lrange $b 2 3]]
      }
    }
  }
  for { set round 0 } { $round < 10 } { incr round } {
    set groups [list {} {}]
    foreach sink $sinks {
      lassign $sink d iterm x y
      set d0 [expr { abs($x - [lindex $centres 0 0]) + abs($y - [lindex $centres 0 1]) }]
      set d1 [expr { abs($x - [lindex $centres 1 0]) + abs($y - [lindex $centres 1 1]) }]
      set k [expr { $d1 < $d0 ? 1 : 0 }]
      lset groups $k [concat [lindex $groups $k] [list $sink]]
    }
    set next {}
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr { $sx + [lindex $sink 2] }]
        set sy [expr { $sy + [lindex $sink 3] }]
      }
      lappend next [list [expr { $sx / max(1, [llength $group]) }] [expr { $sy / max(1, [llength $group]) }]]
    }
    set centres $next
  }
  # the group farther from the buffer: the larger mean distance
  set means {}
  foreach group $groups {
    set total 0.0
    foreach sink $group {
      set total [expr { $total + [lindex $sink 0] }]
    }
    lappend means [expr { [llength $group] ? $total / [llength $group] : -1 }]
  }
  return [lindex $groups [expr { [lindex $means 1] > [lindex $means 0] ? 1 : 0 }]]
}

# Clock-pin slew. Sign-off holds clock pins to 60 ps at the typical corner; this flow has the
# slow and the fast ones. A leaf net with a pin over ECO_CLOCK_SLEW_PS (the worst of the two
# corners) gets a twin of its buffer, driven from the same parent net and placed at the
# centroid of the group of sinks farther from the buffer (eco_far_cluster), which it then
# drives. Run r10: one leaf of the miss queue's ring clock spanned 49 um and read 68.9 ps at TT
# on its far pins.
proc eco_clock_slew { } {
  set block [ord::get_db_block]
  set limit $::env(ECO_CLOCK_SLEW_PS)
  set nets [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $limit } {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      dict set nets [$net getName] $net
      puts [format "ECO clock slew: %s %.1f ps" [get_full_name $pin] $slew]
    }
  }
  set added 0
  dict for {net_name net} $nets {
    set driver [eco_driver $net]
    if { $driver eq "" } {
      continue
    }
    set buffer [$driver getInst]
    set parent ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set parent [$iterm getNet]
      }
    }
    if { $parent eq "" || [eco_driver $parent] eq "" } {
      puts "ECO clock slew: $net_name has no buffered parent, left"
      continue
    }
    lassign [$buffer getLocation] bx by
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr { abs($x - $bx) + abs($y - $by) }] $iterm $x $y]
    }
    # Split again while the buffer's own far group lies beyond the reach. In run r18 one twin
    # took the east sinks of group-table entry 25's leaf, and the three west ones, 58 um from
    # the buffer, still read 74.7 ps at TT.
    set reach [ord::microns_to_dbu $::env(ECO_CLOCK_TWIN_REACH_UM)]
    set twins 0
    while { 1 } {
      set far [eco_far_cluster $sinks]
      if { [llength $far] == 0 } {
        break
      }
      if { $twins > 0 } {
        set total 0.0
        foreach sink $far {
          set total [expr { $total + [lindex $sink 0] }]
        }
        if { $total / [llength $far] < $reach } {
          break
        }
      }
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach sink $far {
        lassign $sink d iterm x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
        lappend pins [eco_sta_pin $iterm]
      }
      lassign [eco_location [expr { $sx / [llength $far] }] [expr { $sy / [llength $far] }]] cx cy
      set name eco_clock_twin_r${::eco_round}_$added
      insert_buffer -buffer_cell [[$buffer getMaster] getName] -net [eco_sta_net $net] \
        -load_pins $pins -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
      # the new buffer drives the far sinks: it hangs from the parent net, beside the old
      # buffer, not below it
      # (through the timer's own edit commands)
      set twin [[eco_driver [[lindex $far 0 1] getNet]] getInst]
      foreach iterm [$twin getITerms] {
        if { [$iterm isInputSignal] } {
          set pin [eco_sta_pin $iterm]
          disconnect_pin [eco_sta_net $net] $pin
          connect_pin [eco_sta_net $parent] $pin
        }
      }
      [[lindex $far 0 1] getNet] setSigType CLOCK
      set name [$twin getName]
      puts [format "ECO clock slew: %s split, %d of %d sinks to %s at (%.1f, %.1f) um" $net_name \
        [llength $far] [llength $sinks] $name $cx $cy]
      incr added
      incr twins
      set kept {}
      foreach sink $sinks {
        if { [lsearch -exact -index 1 $far [lindex $sink 1]] < 0 } {
          lappend kept $sink
        }
      }
      set sinks $kept
    }
  }
  return $added
}

# Data slew. Design repair plans its buffers on estimated wires, which on a routed block can
# be shorter than the routes: in run r10 a BUFx24 drove 56 loads along a 55 um column and read
# 0.340 ns at the far end at FF (limit 0.32 ns) after two rounds of repair_design. Each net with
# a pin over ECO_SLEW_LIMIT_PS at either corner is cut along the long side of its loads' box
# into groups of at most ECO_SLEW_SPAN_UM; every group but the driver's own gets a buffer
# (ECO_SLEW_CELL) at its centroid, driven from the net. Returns the cells added or resized.
proc eco_data_slew { } {
  set block [ord::get_db_block]
  set limit $::env(ECO_SLEW_LIMIT_PS)
  set span [ord::microns_to_dbu $::env(ECO_SLEW_SPAN_UM)]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set slew [get_property [eco_sta_pin $iterm] slew_max]
      if { $slew ne "" && $slew > $limit } {
        dict set nets [$net getName] $net
      }
    }
  }
  # a port's own buffer whose output is over the limit (run trial-ecofix: scan_out_7_buffer, a
  # BUFx2 beside its pin, read 325 ps after the route) takes the stronger cell in place
  set resized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" } {
      continue
    }
    set driver [eco_driver $net]
    if { $driver eq "" } {
      continue
    }
    set slew [get_property [eco_sta_pin $driver] slew_max]
    set inst [$driver getInst]
    if { $slew ne "" && $slew > $limit && [string match BUF* [[$inst getMaster] getName]] } {
      puts [format "ECO data slew: %s (%s) %.1f ps at port %s, now %s" [$inst getName] \
        [[$inst getMaster] getName] $slew [$bterm getName] $::env(ECO_SLEW_CELL)]
      $inst swapMaster [[ord::get_db] findMaster $::env(ECO_SLEW_CELL)]
      incr resized
    }
  }
  set added 0
  dict for {net_name net} $nets {
    set driver [eco_driver $net]
    if { $driver eq "" } {
      puts "ECO data slew: $net_name has no cell driver, left"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    # A weak driver gets a strong buffer beside it, which takes every load: in run r33 an
    # INVx1 under the notch's south edge kept three loads and a far group's buffer, and read
    # 405.7 ps on a 160.8 um route.
    set added_here 0
    if { ![eco_strong_driver [[[$driver getInst] getMaster] getName]] } {
      set name eco_slew_r${::eco_round}_$added
      set load ""
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set load $iterm
        }
      }
      insert_buffer -buffer_cell $::env(ECO_SLEW_CELL) -net [eco_sta_net $net] \
        -location [eco_location $dx $dy] -buffer_name $name -net_name ${name}_net
      incr added
      incr added_here
      # the loads now hang from the new buffer's net
      set net [$load getNet]
      set driver [eco_driver $net]
      set strong [$driver getInst]
      if { [[$strong getMaster] getName] ne $::env(ECO_SLEW_CELL) } {
        error "eco_data_slew: [[$load getInst] getName] is driven by [$strong getName] after the buffer went in"
      }
      lassign [$strong getLocation] dx dy
    }
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis [expr { $width >= $height ? 1 : 2 }]
    set length [expr { max($width, $height) }]
    set groups [expr { max(2, int(ceil(double($length) / $span))) }]
    set loads [lsort -integer -index $axis $loads]
    set size [expr { int(ceil(double([llength $loads]) / $groups)) }]
    # the group nearest the driver stays on it
    set chunks {}
    for { set i 0 } { $i < [llength $loads] } { incr i $size } {
      set chunk [lrange $loads $i [expr { $i + $size - 1 }]]
      set sx 0.0
      set sy 0.0
      foreach load $chunk {
        set sx [expr { $sx + [lindex $load 1] }]
        set sy [expr { $sy + [lindex $load 2] }]
      }
      set cx [expr { $sx / [llength $chunk] }]
      set cy [expr { $sy / [llength $chunk] }]
      lappend chunks [list [expr { abs($cx - $dx) + abs($cy - $dy) }] $cx $cy $chunk]
    }
    set chunks [lsort -real -index 0 $chunks]
    set buffered $added_here

    # A nearest group farther than the span from a strong driver gets a buffer beside the
    # driver, so that the long wire has a strong driver. In run r18 a hold cell on scan_in[5]
    # drove one load 46 um away, which has no second group, and read 320.7 ps after the route.
    # A weak driver has its buffer already.
    set first 1
    if { $added_here == 0 && [lindex $chunks 0 0] > $span } {
      set first 0
      lset chunks 0 1 $dx
      lset chunks 0 2 $dy
    }
    foreach chunk [lrange $chunks $first end] {
      lassign $chunk d cx cy members
      set pins {}
      foreach load $members {
        lappend pins [eco_sta_pin [lindex $load 0]]
      }
      set name eco_slew_r${::eco_round}_$added
      insert_buffer -buffer_cell $::env(ECO_SLEW_CELL) -net [eco_sta_net $net] -load_pins $pins \
        -location [eco_location $cx $cy] \
        -buffer_name $name -net_name ${name}_net
      incr added
      incr buffered
    }
    puts [format "ECO data slew: %s, %d loads over %.1f um, %d buffers" $net_name [llength $loads] \
      [ord::dbu_to_microns $length] $buffered]
  }
  return [expr { $added + $resized }]
}

# A driver of drive strength 4 or more (BUFx4, BUFx6f, INVx8 and the like) drives a long net
# itself; x1, x2, x3 and the fractional strengths (xp33, xp67) are weak.
proc eco_strong_driver { master } {
  return [expr { [regexp {x([0-9]+)} $master -> strength] && $strength >= 4 }]
}

# Clock cells back to the list. Repair at global route swaps flavours on the critical paths,
# and in run r28 it gave five buffers of the clk_core tree (the root, and one branch down to
# delaybuf_29_clk_core) their SLVT twin, which the clock-cell list does not hold. A flavour
# swap keeps the layout, so each such cell takes its twin from the list before the ECO's timing.
proc eco_clock_cells_to_list { clock_port } {
  set block [ord::get_db_block]
  set listed [concat $::env(CTS_BUF_LIST) $::env(CLOCK_INVERTERS)]
  set port [$block findBTerm $clock_port]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "eco_clock_cells_to_list: no net on the port $clock_port"
  }
  set nets [list [$port getNet]]
  set seen [dict create]
  set swapped 0
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [dict exists $seen [$inst getName]] || [$master isBlock] || [$master isSequential] } {
        continue
      }
      dict set seen [$inst getName] 1
      set name [$master getName]
      if { [regexp {^(BUF|INV|CKINV|HB)} $name] && $name ni $listed } {
        set twin ""
        foreach cell $listed {
          if { [vt_swap_stem $cell] eq [vt_swap_stem $name] } {
            set twin $cell
          }
        }
        if { $twin eq "" } {
          error "eco_clock_cells_to_list: [$inst getName] is a $name, with no twin on the clock-cell list"
        }
        puts "ECO clock cells: [$inst getName] $name to $twin"
        replace_cell [get_cells [$inst getName]] $twin
        incr swapped
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "ECO clock cells: $swapped cells to their twin on the clock-cell list"
  return $swapped
}
