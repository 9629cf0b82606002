set flow_dir [file dirname [file dirname [info script]]]

# chains follow the placement
if { [file exists $flow_dir/scan_stitch.tcl] } {
  source $flow_dir/scan_stitch.tcl
}
