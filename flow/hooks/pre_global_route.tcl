# The flow's later incremental routes pass no flag for overflow, so with GLOBAL_ROUTE_ARGS
# allowing it the first one after repair would stop the stage (GRT-0116). Every call allows it.
if { [info commands ::stock_global_route] eq "" } {
  rename ::global_route ::stock_global_route
  proc ::global_route { args } {
    ::stock_global_route {*}$args -allow_congestion
  }
}
