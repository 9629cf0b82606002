# openroad -no_init -exit scripts/check_cells.tcl, with CHECK_DB set to a placed or routed database
# and CLOCK_CELLS (the clock-cell list), and optionally SLVT_LIMIT (percent, default 35)

set slvt_limit 35.0
if { [info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne "" } {
  set slvt_limit $::env(SLVT_LIMIT)
}
set planned_cells 48000
set cell_ceiling 96000
set failures 0

proc check_fail { message } {
  puts "FAIL check_cells: $message"
  incr ::failures
}

if { ![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)] } {
  puts "FAIL check_cells: no database (CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# standard cells without taps, fill and decap
set cells 0
set slvt 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { ![string match *_ASAP7_75t_* $name] } {
    check_fail "[$inst getName] is a $name, neither a kit cell nor a macro"
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $cells == 0 } {
  puts "FAIL check_cells: no standard cells in $::env(CHECK_DB)"
  exit 1
}
if { $unplaced } {
  check_fail "$unplaced cells are not placed"
}

set share [expr { 100.0 * $slvt / $cells }]
puts [format "check_cells: SLVT %d of %d cells, %.1f%% (limit %.1f%%)" $slvt $cells $share $slvt_limit]
if { $share > $slvt_limit } {
  check_fail [format "SLVT share %.1f%% is above %.1f%%" $share $slvt_limit]
}

puts [format "check_cells: %d placed cells, %+.1f%% against the planned %d (ceiling %d)" \
        $cells [expr { 100.0 * ($cells - $planned_cells) / $planned_cells }] $planned_cells $cell_ceiling]
if { $cells > $cell_ceiling } {
  check_fail "$cells placed cells are above the ceiling of $cell_ceiling"
}

# clock cells: every buffer and inverter between clk_core and the clock pins of the registers
# and SRAMs comes from the clock-cell list, the ECO's included
if { ![info exists ::env(CLOCK_CELLS)] || [llength $::env(CLOCK_CELLS)] == 0 } {
  check_fail "no clock-cell list (CLOCK_CELLS)"
} else {
  set clock_port [$block findBTerm clk_core]
  if { $clock_port eq "NULL" || [$clock_port getNet] eq "NULL" } {
    check_fail "no net on the port clk_core"
    set nets {}
  } else {
    set nets [list [$clock_port getNet]]
  }
  set seen [dict create]
  set clock_cells 0
  set clock_gates 0
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      if { [string match ICGx* $name] } {
        incr clock_gates
      } elseif { [$master isBlock] || [$master isSequential] } {
        continue
      } elseif { [regexp {^(BUF|INV|CKINV|HB)} $name] } {
        incr clock_cells
        if { $name ni $::env(CLOCK_CELLS) } {
          check_fail "[$inst getName] on the clock net [$net getName] is a $name, not on the clock-cell list"
        }
      } else {
        check_fail "[$inst getName] on the clock net [$net getName] is a $name, neither a clock cell nor a clock gate"
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts [format "check_cells: %d clock buffers and inverters, %d clock gates" $clock_cells $clock_gates]
}

if { $failures } {
  exit 1
}
puts "PASS check_cells"
