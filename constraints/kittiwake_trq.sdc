# units: ps and fF

# mode: func or shift for sign-off, flow for implementation
if { [info exists ::SDC_MODE] } {
  set sdc_mode $::SDC_MODE
} elseif { [info exists ::env(SDC_MODE)] } {
  set sdc_mode $::env(SDC_MODE)
} else {
  error "kittiwake_trq.sdc: set SDC_MODE to func, shift or flow"
}
if { $sdc_mode ni {func shift flow} } {
  error "kittiwake_trq.sdc: unknown SDC_MODE '$sdc_mode'"
}

# clk_core: 850 MHz in func, 100 MHz scan shift
if { $sdc_mode eq "shift" } {
  set period 10000
} else {
  set period 1176
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [get_clocks clk_core]
}

# test mode
if { $sdc_mode eq "func" } {
  # scan_en is held low in functional operation, so the scan-in pins and the clock-gate test enables carry no paths
  set_case_analysis 0 [get_ports scan_en]
} elseif { $sdc_mode eq "shift" } {
  # scan_en is held high for the whole of load and unload, so only scan-in pins capture and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
} else {
  # the flow leaves scan_en free, so that shift paths are timed, and hold-repaired, beside the functional ones
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so they get twice the derate
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

if { $sdc_mode eq "shift" } {
  # every port at 40% of the shift period
  set budget [expr { 0.4 * $period }]
  set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max $budget [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # crossbar request and response, across the die
  set crossbar_inputs [get_ports {req_valid req_data[*] rsp_ready rst_n}]
  set crossbar_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]
  set_input_delay {*}$outside -max 530 $crossbar_inputs
  set_input_delay {*}$outside -min 0 $crossbar_inputs
  set_output_delay {*}$outside -max 590 $crossbar_outputs
  set_output_delay {*}$outside -min 0 $crossbar_outputs

  # page-table walker, in the notch
  set walker_inputs [get_ports {walk_credit fill_valid fill_data[*]}]
  set walker_outputs [get_ports {walk_valid walk_data[*] walk_enable fill_ready}]
  set_input_delay {*}$outside -max 410 $walker_inputs
  set_input_delay {*}$outside -min 0 $walker_inputs
  set_output_delay {*}$outside -max 410 $walker_outputs
  set_output_delay {*}$outside -min 0 $walker_outputs

  # scan ports, at the crossbar budgets
  set scan_inputs [get_ports {scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_input_delay {*}$outside -max 530 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 590 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # scan_en is constant in func and has 6 ns of the 10 ns shift period, so the flow, which
  # leaves it free, gives its tree the whole func cycle. At 530 ps the tree to about 10,000
  # scan-enable and clock-gate test pins failed by 13 ps after repair (run r4), a miss that
  # neither mode at sign-off has.
  if { $sdc_mode eq "flow" } {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
  } else {
    set_input_delay {*}$outside -max 530 [get_ports scan_en]
  }
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# Implementation only: nets of more loads are split by design repair. The detailed route
# reaches the far loads of a wide net along longer paths than the global route's tree, so
# those nets were the estimate's largest resistance error (flow/setup/layer_rc.tcl).
if { $sdc_mode eq "flow" } {
  set_max_fanout 16 [current_design]
}
