# GRT_ODB=.../5_1_grt.odb LAYER_RC=<the table the run used> SPEF_OUT=grt_estimate.spef \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -exit flow/setup/grt_spef.tcl
# Writes the parasitics that estimate_parasitics -global_routing builds on a global-route
# database, for flow/setup/fit_grt_rc.py.

foreach name {GRT_ODB LAYER_RC SPEF_OUT PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts stderr "grt_spef: set $name"
    exit 1
  }
}
foreach name {GRT_ODB LAYER_RC} {
  if { ![file isfile $::env($name)] } {
    puts stderr "grt_spef: no file $::env($name)"
    exit 1
  }
}
set libraries [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT,RVT}_SS_nldm_2*.lib*]
if { [llength $libraries] == 0 } {
  puts stderr "grt_spef: no slow-corner Liberty under $::env(PLATFORM_DIR)"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(GRT_ODB)
source $::env(LAYER_RC)
estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
if { ![file isfile $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0 } {
  puts stderr "grt_spef: $::env(SPEF_OUT) not written"
  exit 1
}
puts "grt_spef: wrote $::env(SPEF_OUT)"
