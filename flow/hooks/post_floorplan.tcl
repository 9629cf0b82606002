set flow_dir [file dirname [file dirname [info script]]]

source $flow_dir/floorplan.tcl
source $flow_dir/pins.tcl

# scan flops replace plain ones before anything is placed
if { [file exists $flow_dir/scan_swap.tcl] } {
  source $flow_dir/scan_swap.tcl
}
