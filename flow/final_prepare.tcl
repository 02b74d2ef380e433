source $::env(PSEQ_ROOT)/flow/layer_rc.tcl

# VT TRIM
# The last few ps of clk_dfi skew and of setup are taken on the routed
# database by swapping early leaf buffers to RVT or LVT, the cells of failing
# paths to SLVT and the drivers of pins near the slew limit one Vt faster
# (flow/clock_vt_trim.tcl). The swaps are chosen and checked in sessions of
# one corner each, and applied here before the final database, netlist and
# GDS are written.
if {$::env(PSEQ_VT_TRIM)} {
  set vt_swaps [file join $::env(RESULTS_DIR) clock_vt_swaps.txt]
  foreach mode {pick slew check} {
    set ::env(PSEQ_VT_MODE) $mode
    set ::env(PSEQ_VT_DB) [file join $::env(RESULTS_DIR) 6_1_fill.odb]
    set ::env(PSEQ_VT_SWAPS) $vt_swaps
    set log [file join $::env(LOG_DIR) 6_vt_$mode.log]
    if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        $::env(PSEQ_ROOT)/flow/clock_vt_trim.tcl >& $log}]} {
      utl::error FLW 973 "Vt trim: the $mode session failed, see $log."
    }
  }
  set vt_stream [open $vt_swaps]
  set vt_lines [split [string trim [read $vt_stream]] \n]
  close $vt_stream
  foreach line $vt_lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  utl::info FLW 974 "Vt trim: [llength $vt_lines] cells swapped."
}
