source $::env(PSEQ_ROOT)/flow/fastroute.tcl

# INCREMENTAL ROUTES
# The stage's incremental routes take no -allow_congestion, so they stop on
# the few overflow units that the first route leaves (GRT-0116 in runs R2
# and R3). They get the flag here, and detailed routing takes the overflow.
if {[info commands ::pseq_stock_global_route] eq ""} {
  rename ::global_route ::pseq_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::pseq_stock_global_route {*}$args]
  }
}
