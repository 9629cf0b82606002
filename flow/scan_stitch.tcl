# Each chain is a strip of equal count, walked away from its scan pins up one half and back
# down the other, so that both of its ends lie at the edge where the pins are.
#
# SDFH has QN only, so every flop inverts: the bit at a flop's QN is the complement of the
# bit at scan_in when the flop's position (from 0 at scan_in) is even. The chain list gives
# that flag for each flop, for the scan shift simulation.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

if { ![info exists ::env(SCAN_FLOPS)] || $::env(SCAN_FLOPS) eq "" } {
  error "scan_stitch: SCAN_FLOPS is not set (flow/setup.mk)"
}
set scan_masters $::env(SCAN_FLOPS)
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
}

proc scan_port_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_is_tie { inst } {
  return [regexp {^TIE(HI|LO)x} [[$inst getMaster] getName]]
}

proc scan_is_buffer { inst } {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# a port buffer placed at the given point, from one net to another
proc scan_port_buffer { block master name from_net to_net x y } {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $to_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops and their places
set flops {}
set negative_edge {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name ni $scan_masters } {
    continue
  }
  if { [$inst getPlacementStatus] eq "NONE" } {
    error "scan_stitch: [$inst getName] is not placed; stitch after global placement"
  }
  if { [[$inst findITerm QN] getNet] eq "NULL" } {
    error "scan_stitch: [$inst getName] has no QN net; run scan_swap.tcl first"
  }
  set box [$inst getBBox]
  set entry [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  if { [string match SDFL* $master_name] } {
    lappend negative_edge $entry
  } else {
    lappend flops $entry
  }
}
set all_flops [concat $flops $negative_edge]
if { [llength $all_flops] < $chain_count } {
  error "scan_stitch: only [llength $all_flops] scan flops"
}

# port buffers in the flavour of the flops
regexp {_ASAP7_75t_(\w+)$} [[[lindex $all_flops 0 0] getMaster] getName] -> flavour
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$flavour]

# scan ports; placed pins order the strips from west to east
set pins_placed 1
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach kind {scan_in scan_out} {
    set bterm [$block findBTerm "${kind}\[$chain\]"]
    if { $bterm eq "NULL" } {
      error "scan_stitch: no port ${kind}\[$chain\]"
    }
    set port($kind,$chain) $bterm
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      set pins_placed 0
    }
  }
}
set chain_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend chain_order $chain
}
if { $pins_placed } {
  set keyed {}
  foreach chain $chain_order {
    lassign [scan_port_center $port(scan_in,$chain)] x_in
    lassign [scan_port_center $port(scan_out,$chain)] x_out
    lappend keyed [list $chain [expr { $x_in + $x_out }]]
  }
  set chain_order {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend chain_order [lindex $item 0]
  }
}

# strips of equal count, west to east
set die_middle [expr { ([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 }]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr { 2 * $site_height }]
set sorted [lsort -integer -index 1 $flops]
set total [llength $sorted]
set start 0
foreach chain $chain_order {
  set index [lsearch $chain_order $chain]
  set size [expr { $total / $chain_count + ($index < $total % $chain_count ? 1 : 0) }]
  set strip [lrange $sorted $start [expr { $start + $size - 1 }]]
  incr start $size

  # away from the pins up the western half, back down the eastern one
  set half [expr { ($size + 1) / 2 }]
  set west [lrange $strip 0 [expr { $half - 1 }]]
  set east [lrange $strip $half end]
  set away {increasing decreasing}
  if { $pins_placed } {
    lassign [scan_port_center $port(scan_in,$chain)] x_in y_in
    lassign [scan_port_center $port(scan_out,$chain)] x_out
    if { $x_in > $x_out } {
      lassign [list $east $west] west east
    }
    if { $y_in > $die_middle } {
      set away {decreasing increasing}
    }
  }
  set order {}
  foreach side [list $west $east] direction $away {
    set keyed {}
    foreach entry $side {
      lassign $entry inst x y
      set row_band [expr { $y / $band }]
      set along [expr { $row_band % 2 ? -$x : $x }]
      lappend keyed [list $inst $row_band $along]
    }
    foreach item [lsort -$direction -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
  }
  set chain_flops($chain) $order
}

# negative-edge flops close their chains, so that each chain changes edge at most once
set index 0
foreach entry [lsort -integer -index 1 $negative_edge] {
  lappend chain_flops([lindex $chain_order [expr { $index % $chain_count }]]) [lindex $entry 0]
  incr index
}

# stitch
set stream [open $chain_file w]
puts $stream "chain\tposition\tinstance\tinverted"
set scan_wire 0
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order $chain_flops($chain)
  set first [lindex $order 0]
  set last [lindex $order end]

  # head: the scan_in net, through its port buffer if it has one
  set bterm $port(scan_in,$chain)
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif { [llength $loads] == 0 } {
    set head_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    set box [$first getBBox]
    scan_port_buffer $block $buffer_master "scan_in_${chain}_buffer" $net $head_net [$box xMin] [$box yMin]
    set net $head_net
  } else {
    error "scan_stitch: scan_in\[$chain\] already drives logic"
  }

  set position 0
  lassign {} previous_x previous_y
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    puts $stream "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[expr { $position % 2 == 0 ? 1 : 0 }]"
    set box [$inst getBBox]
    if { $previous_x ne "" } {
      incr scan_wire [expr { abs([$box xMin] - $previous_x) + abs([$box yMin] - $previous_y) }]
    }
    set previous_x [$box xMin]
    set previous_y [$box yMin]
    incr position
  }
  lappend lengths $position

  # tail: scan_out leaves its tie cell for the last QN, through a port buffer
  set bterm $port(scan_out,$chain)
  set old_net [$bterm getNet]
  set driver "NULL"
  if { $old_net ne "NULL" } {
    foreach iterm [$old_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
  }
  set source $driver
  if { $driver ne "NULL" && [scan_is_buffer $driver] } {
    set source [[[$driver findITerm A] getNet] getFirstOutput]
    set source [expr { $source eq "NULL" ? "NULL" : [$source getInst] }]
  }
  if { $source ne "NULL" && ![scan_is_tie $source] } {
    error "scan_stitch: scan_out\[$chain\] is driven by [$source getName], not a tie cell"
  }
  if { $driver ne "NULL" && [scan_is_buffer $driver] } {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old_net
    if { $old_net ne "NULL" } {
      $bterm disconnect
    }
    set tail_net [odb::dbNet_create $block "scan_out_${chain}_buffered"]
    $bterm connect $tail_net
    set box [$last getBBox]
    scan_port_buffer $block $buffer_master "scan_out_${chain}_buffer" $net $tail_net [$box xMin] [$box yMin]
  }

  # the tie cell goes once it drives nothing
  if { $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set others {}
    set tie ""
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] && [scan_is_tie [$iterm getInst]] } {
        set tie [$iterm getInst]
      } else {
        lappend others $iterm
      }
    }
    if { $tie ne "" && [llength $others] == 0 } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
close $stream

puts [format "scan_stitch: %d chains of %s flops, %.0f um of flop-to-flop scan wire, list in %s" \
        $chain_count [join [lsort -integer -unique $lengths] " or "] [ord::dbu_to_microns $scan_wire] $chain_file]
