# openroad -no_init -exit scripts/hold_classes.tcl, with CHECK_DB set to a database after the tree
# Counts the delay cells that hold repair left (instances named hold*), by the path class of the
# chain they stand in: scan shift (every load a scan input), SRAM inputs, ports (an input port
# drives the chain or an output port takes it) and functional flop to flop.

if { ![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)] } {
  puts "FAIL hold_classes: no database (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_hold { inst } {
  return [string match hold* [$inst getName]]
}

proc signal_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  error "hold_classes: [$inst getName] has no input"
}

set classes {scan sram port functional}
foreach class $classes {
  set buffers($class) 0
  set chains($class) 0
}
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } {
    continue
  }
  incr total
  set input [signal_input $inst]
  set driver [$input getFirstOutput]
  if { $driver ne "NULL" && [is_hold [$driver getInst]] } {
    continue
  }

  # the chain from its first delay cell, and the loads at its end
  set count 0
  set from_port [expr { [llength [$input getBTerms]] > 0 }]
  set to_port 0
  set frontier [list $inst]
  set loads {}
  while { [llength $frontier] } {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    incr count
    foreach iterm [$current getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] } {
        set to_port 1
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        if { [is_hold [$load getInst]] } {
          lappend frontier [$load getInst]
        } else {
          lappend loads $load
        }
      }
    }
  }
  if { [llength $loads] == 0 && !$to_port } {
    puts "FAIL hold_classes: the chain from [$inst getName] drives nothing"
    exit 1
  }

  set scan_only [expr { !$to_port }]
  set sram 0
  foreach load $loads {
    if { [[$load getMTerm] getName] ne "SI" } {
      set scan_only 0
    }
    if { [[[$load getInst] getMaster] isBlock] } {
      set sram 1
    }
  }
  if { $scan_only } {
    set class scan
  } elseif { $sram } {
    set class sram
  } elseif { $from_port || $to_port } {
    set class port
  } else {
    set class functional
  }
  incr buffers($class) $count
  incr chains($class)
}

puts [format "%-11s %8s %8s" class cells chains]
set counted 0
foreach class $classes {
  puts [format "%-11s %8d %8d" $class $buffers($class) $chains($class)]
  incr counted $buffers($class)
}
puts [format "%-11s %8d" total $total]
if { $counted != $total } {
  puts "FAIL hold_classes: $counted of $total delay cells classed"
  exit 1
}
