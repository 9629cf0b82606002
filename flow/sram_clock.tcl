# A clock gate drives each SRAM clock pin alone, and the tree builder leaves that net
# unbuffered: an ICGx1 there gave 310 to 354 ps of slew at SS (run r8 after the tree), where
# sign-off allows 60 ps at a clock pin at TT. Each such gate becomes an ICGx3, and a clock
# buffer is placed beside the SRAM's clock pin.
set block [ord::get_db_block]
set sram_clock_buffers 0
foreach gate [get_cells -filter "ref_name =~ ICGx*"] {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { [llength $loads] != 1 || ![string match fake* [get_property [get_cells -of_objects $loads] ref_name]] } {
    continue
  }
  replace_cell $gate ICGx3_ASAP7_75t_L

  set iterm [sta::sta_to_db_pin $loads]
  set sram [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set pin_y [ord::dbu_to_microns [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  if { [$pin_box xMin] - [$sram xMin] < [$sram xMax] - [$pin_box xMax] } {
    set buffer_x [expr { [ord::dbu_to_microns [$sram xMin]] - 3.0 }]
  } else {
    set buffer_x [expr { [ord::dbu_to_microns [$sram xMax]] + 3.0 }]
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -location [list $buffer_x $pin_y] \
    -buffer_name sram_clock_buffer_$sram_clock_buffers -net_name sram_clock_net_$sram_clock_buffers
  incr sram_clock_buffers
}
puts "SRAM clock pins buffered: $sram_clock_buffers"
detailed_placement
