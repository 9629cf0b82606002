# Port budgets against the tree as it stands.
#
# The constraints count each port's budget from the register nearest the mean clock arrival
# (at_mean_arrival, /opt/signoff/sdc.tcl), and sign-off picks that register again on the
# finished block. A stage's written SDC keeps the register that the tree stage picked: in run
# r26 that was u_group_table.g_entry[27].list_head[1], which the later stages moved well after
# the mean, so the ECO read hold at the fill port +8.0 ps where sign-off, counting from a
# register at the mean, read -52.5 ps. OpenSTA can't replace an input delay with a reference
# pin within a session, so a stage that times the routed or globally routed tree loads its
# database with the written SDC's clocks alone and reads the constraints once its parasitics
# are in.

# load_design with only the create_clock lines of the stage's SDC (written to RESULTS_DIR)
proc port_budgets_load { odb sdc } {
  set stream [open $::env(RESULTS_DIR)/$sdc]
  set clocks {}
  foreach line [split [read $stream] \n] {
    if { [string match "create_clock *" $line] } {
      lappend clocks $line
    }
  }
  close $stream
  if { ![llength $clocks] } {
    error "port_budgets_load: no create_clock in $sdc"
  }
  set clocks_sdc [file rootname $odb]_clocks.sdc
  set stream [open $::env(RESULTS_DIR)/$clocks_sdc w]
  puts $stream "# the clocks of $sdc alone (flow/port_budgets.tcl)"
  puts $stream [join $clocks \n]
  close $stream
  load_design $odb $clocks_sdc
}

# the constraints as sign-off reads them after the tree; the caller reads its parasitics
# again afterwards, since the SDC's set_load comes after them
proc port_budgets_read {} {
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS_FILE)
  puts "Port budgets count from [port_budgets_reference]"
}

# the reference pin that the constraints picked
proc port_budgets_reference {} {
  set names [array names ::clock_arrival::chosen]
  if { [llength $names] != 1 } {
    error "port_budgets: expected one reference register, found [llength $names]"
  }
  return [lindex [split [lindex $names 0] ,] 1]
}
