# Every plain flop becomes the scan flop of the same edge, size and flavour (DFFHQNx2 to SDFHx2).
# odb's swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
# SI is tied to the flop's own QN until scan_stitch.tcl builds the chains, so that no
# tie net spans the die while it is placed.

set block [ord::get_db_block]
set db [ord::get_db]

if { ![info exists ::env(NON_SCAN_FLOPS)] || $::env(NON_SCAN_FLOPS) eq "" } {
  error "scan_swap: NON_SCAN_FLOPS is not set (flow/setup.mk)"
}
set plain_flops $::env(NON_SCAN_FLOPS)

# scan enable from its port
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port eq "NULL" } {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net eq "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name ni $plain_flops } {
    continue
  }
  if { ![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge negated size flavour] } {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if { $scan_master eq "NULL" } {
    error "scan_swap: no SDF${edge}x${size}_ASAP7_75t_$flavour for [$inst getName]"
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr { $negated eq "N" ? "QN" : "Q" }]
  set output_net [[$inst findITerm $output_pin] getNet]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if { $status ne "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D] connect $data_net
  [$scan_inst findITerm SE] connect $scan_en_net

  # the scan flops have QN only: a Q flop gets an inverter to its old output net
  if { $negated eq "N" && $output_net ne "NULL" } {
    set qn_net $output_net
  } else {
    set qn_net [odb::dbNet_create $block ${name}_qn]
  }
  [$scan_inst findITerm QN] connect $qn_net
  if { $negated ne "N" && $output_net ne "NULL" } {
    set inverter [odb::dbInst_create $block [$db findMaster INVx3_ASAP7_75t_$flavour] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  [$scan_inst findITerm SI] connect $qn_net
  incr swapped
}

# nothing sequential without a scan input may be left
set left {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $plain_flops } {
    lappend left [$inst getName]
  }
}
if { [llength $left] } {
  error "scan_swap: [llength $left] plain flops left, first [lindex $left 0]"
}
if { $swapped == 0 } {
  error "scan_swap: no plain flop found"
}
puts "scan_swap: $swapped flops now scan flops, $inverted of them with an output inverter"
