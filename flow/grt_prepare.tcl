source $::env(PSEQ_ROOT)/flow/fastroute.tcl

# INCREMENTAL ROUTES
# With the repair after global routing skipped and power recovery off, the
# stage's last incremental route has nothing to route again. On the few
# overflow units that the first route leaves, it either stops the run
# (GRT-0116 in run R2) or, allowed congestion, drops the routes so that the
# next parasitic estimate fails (EST-0005 in run R3). The incremental calls
# are left out here, and detailed routing takes the first route's guides.
if {$::env(SKIP_INCREMENTAL_REPAIR) && [info commands ::pseq_stock_global_route] eq ""} {
  rename ::global_route ::pseq_stock_global_route
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 940 "Incremental global route left out: $args"
      return
    }
    uplevel 1 [list ::pseq_stock_global_route {*}$args]
  }
}
