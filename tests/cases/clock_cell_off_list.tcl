# CHANGE_DB=6_final.odb CHANGE_OUT=bad.odb openroad -no_init -exit tests/cases/clock_cell_off_list.tcl

foreach name {CHANGE_DB CHANGE_OUT} {
  if { ![info exists ::env($name)] } {
    puts stderr "clock_cell_off_list: set $name"
    exit 1
  }
}

read_db $::env(CHANGE_DB)
set block [ord::get_db_block]

# first register clock pin found from clk_core, through buffers and gates
set net [[$block findBTerm clk_core] getNet]
set target ""
while { $target eq "" && $net ne "NULL" } {
  set next "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match ICGx* [$master getName]] } {
      set target $iterm
      break
    }
    if { ![regexp {^(ICG|BUF|INV|CKINV)} [$master getName]] } {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set next [$output getNet]
      }
    }
  }
  set net $next
}
if { $target eq "" } {
  puts stderr "clock_cell_off_list: no register clock pin reached from clk_core"
  exit 1
}

# a BUFx2 between the clock net and that pin, as the ECO's port-skew step once inserted
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_net [$target getNet]
lassign [[$target getInst] getLocation] x y
$target disconnect
set buffer [odb::dbInst_create $block $master clock_cell_off_list]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $clock_net
set driven [odb::dbNet_create $block clock_cell_off_list_net]
$driven setSigType CLOCK
[$buffer findITerm Y] connect $driven
$target connect $driven

write_db $::env(CHANGE_OUT)
puts "clock_cell_off_list: BUFx2_ASAP7_75t_L ahead of [[$target getInst] getName]/[[$target getMTerm] getName]"
