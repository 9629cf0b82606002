# Within each chain, the flops of one clock leaf follow each other, leaves in the order of
# their first flop in the placed chain. A shift path between two leaves carries their skew,
# up to 30 ps between a gated and a free branch, and needs a hold buffer at the fast corner,
# while one inside a leaf has about 20 ps of slack (run r13: 5,017 of the tree stage's 5,581
# hold buffers were on scan-in pins). Chains keep their flops, ends and length.

set block [ord::get_db_block]
if { [info exists ::env(SCAN_CHAIN_FILE)] } {
  set chain_file $::env(SCAN_CHAIN_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
}

# The next scan input or scan_out port on a net, through buffers.
proc scan_reorder_next { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [regexp {^(BUFx|HB)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    error "scan_reorder: [llength $found] scan loads on [$net getName]"
  }
  return [lindex $found 0]
}

# chains as stitched, walked from each scan_in port
set chains {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set next [scan_reorder_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  while { [$next getName] ne "scan_out\[$chain\]" } {
    if { [incr length] > 20000 } {
      error "scan_reorder: chain $chain does not end at scan_out\[$chain\]"
    }
    dict lappend chains $chain $next
    set next [scan_reorder_next [[$next findITerm QN] getNet]]
  }
}
if { [dict size $chains] == 0 } {
  error "scan_reorder: no scan chain"
}
set header "chain\tposition\tinstance\tinverted"

proc scan_reorder_leaf { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    error "scan_reorder: [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc scan_reorder_si_driver { inst } {
  set net [[$inst findITerm SI] getNet]
  if { $net eq "NULL" } {
    error "scan_reorder: [$inst getName] has no scan input net"
  }
  return $net
}

set stream [open $chain_file.tmp w]
puts $stream $header
set moved 0
set boundaries 0
set old_nets {}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]

  # The negative-edge flops at the end of a chain stay where they are.
  set positive {}
  set negative {}
  foreach inst $order {
    if { [string match SDFL* [[$inst getMaster] getName]] } {
      lappend negative $inst
    } elseif { [llength $negative] } {
      error "scan_reorder: chain $chain has a rising-edge flop after a falling-edge one"
    } else {
      lappend positive $inst
    }
  }

  # leaves in order of their first flop
  set leaves {}
  set members {}
  foreach inst $positive {
    set leaf [scan_reorder_leaf $inst]
    if { ![dict exists $members $leaf] } {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set new_order {}
  foreach leaf $leaves {
    lappend new_order {*}[dict get $members $leaf]
  }
  lappend new_order {*}$negative
  incr boundaries [expr { [llength $leaves] - 1 }]

  # Each scan input leaves its old net, then takes the new predecessor's QN. The chain's head
  # net (after the scan_in buffer) and the scan_out buffer keep their places.
  set head_net [scan_reorder_si_driver [lindex $order 0]]
  set tail_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_buffer [expr { $tail_net eq "NULL" ? "NULL" : [$tail_net getFirstOutput] }]
  if { $tail_buffer eq "NULL" || ![string match BUFx* [[[$tail_buffer getInst] getMaster] getName]] } {
    error "scan_reorder: scan_out\[$chain\] has no port buffer"
  }
  set tail_input [[$tail_buffer getInst] findITerm A]
  foreach inst $new_order {
    set si [$inst findITerm SI]
    if { [$si getNet] ne $head_net } {
      lappend old_nets [$si getNet]
    }
    $si disconnect
  }
  set net $head_net
  set position 0
  foreach inst $new_order old $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if { $inst ne $old } {
      incr moved
    }
    puts $stream "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[expr { $position % 2 == 0 ? 1 : 0 }]"
    incr position
  }
  if { [$tail_input getNet] ne $net } {
    lappend old_nets [$tail_input getNet]
  }
  $tail_input disconnect
  $tail_input connect $net
}
close $stream

# buffers that drove only scan inputs now drive nothing
set removed 0
set old_nets [lsort -unique $old_nets]
while { [llength $old_nets] } {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if { [llength [$net getBTerms]] || [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  if { $upstream ni $old_nets } {
    lappend old_nets $upstream
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

file rename -force $chain_file.tmp $chain_file

puts "scan_reorder: $moved flops took a new place, $boundaries shift paths cross between clock leaves, $removed buffers left without loads removed"
