source $::env(PSEQ_ROOT)/flow/fastroute.tcl
