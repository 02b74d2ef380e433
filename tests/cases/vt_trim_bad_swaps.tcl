foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(PSEQ_VT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join [file dirname $::env(PSEQ_VT_SWAPS)] vt_trim_bad.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(PSEQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# BAD SWAP
# The clock buffer of the worst hold path's capture register goes from SLVT
# to RVT, so that register's clock arrives later and the check must refuse it.
set path_end [lindex [sta::find_timing_paths -path_delay min -group_path_count 1] 0]
set capture [sta::sta_to_db_inst [[[$path_end path] pin] instance]]
set net [[$capture findITerm CLK] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set master [[$driver getMaster] getName]
if {![regsub {_SL$} $master _R slower]} {
  error "the clock driver [$driver getName] of [$capture getName] is $master, not SLVT"
}
set stream [open $::env(PSEQ_VT_SWAPS) w]
puts $stream "[$driver getName] $slower"
close $stream
puts "worst hold at [$capture getName], its clock buffer [$driver getName] to $slower"
