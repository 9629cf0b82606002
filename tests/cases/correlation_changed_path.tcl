# CHANGE_PATHS=worst_path.tsv CHANGE_DB=6_final.odb CHANGE_OUT=changed/6_final.odb openroad -no_init -exit tests/cases/correlation_changed_path.tcl

foreach name {CHANGE_PATHS CHANGE_DB CHANGE_OUT} {
  if { ![info exists ::env($name)] } {
    puts stderr "correlation_changed_path: set $name"
    exit 1
  }
}

# endpoint of the first recorded path
set stream [open $::env(CHANGE_PATHS)]
set fields [split [gets $stream] \t]
close $stream
set endpoint [lindex $fields 0]
if { [llength $fields] != 5 } {
  puts stderr "correlation_changed_path: unparsed first line of $::env(CHANGE_PATHS)"
  exit 1
}

read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set pin [sta::find_pin $endpoint]
if { $pin in {NULL ""} } {
  puts stderr "correlation_changed_path: no pin $endpoint in $::env(CHANGE_DB)"
  exit 1
}
set endpoint_pin [sta::sta_to_db_pin $pin]
set instance [$endpoint_pin getInst]
set net [$endpoint_pin getNet]

# Two delay cells go in front of the endpoint pin alone, so that no other endpoint's path
# changes. About 60 ps each at the slow corner, they put any path of one period beyond 5%.
# They stand on the endpoint register's origin and have no wires.
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if { $master eq "NULL" } {
  puts stderr "correlation_changed_path: no HB4xp67_ASAP7_75t_R in $::env(CHANGE_DB)"
  exit 1
}
lassign [$instance getLocation] x y
$endpoint_pin disconnect
set driven $net
foreach index {1 2} {
  set delay [odb::dbInst_create $block $master correlation_changed_path_delay$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $driven
  set driven [odb::dbNet_create $block correlation_changed_path_net$index]
  [$delay findITerm Y] connect $driven
}
$endpoint_pin connect $driven

write_db $::env(CHANGE_OUT)
puts "correlation_changed_path: two HB4xp67_ASAP7_75t_R ahead of $endpoint on net [$net getName]"
