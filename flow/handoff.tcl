source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PSEQ_ROOT)/flow/views_probe.tcl
set_thread_count 2

# HAND-OFF VIEWS
# One session for each corner, because with several corners loaded the fast
# view takes the slow clock-to-output delays.
set corner $::env(PSEQ_CORNER)
set views $::env(PSEQ_VIEWS)
set results $::env(PSEQ_RESULTS)
set probes $::env(PSEQ_PROBES)

switch $corner {
  ss {set libraries $::env(WC_NLDM_LIB_FILES)}
  tt {set libraries $::env(TC_NLDM_LIB_FILES)}
  ff {set libraries $::env(BC_NLDM_LIB_FILES)}
  default {utl::error FLW 960 "PSEQ_CORNER is $corner, not ss, tt or ff."}
}
source $::env(PLATFORM_TCL)
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $results/6_final.odb

# PARASITICS
# The extraction is not seen by the timer until its SPEF is read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/pseq_$corner.spef
read_spef $views/pseq_$corner.spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs the
# parasitics in place before the constraints are read. With pseq_views set
# the SDC leaves out the input drivers, since write_timing_model would count
# the clock port's driver into every arc.
set ::clock_tree_built 1
set pseq_views 1
read_sdc $::env(PSEQ_ROOT)/constraints/pseq_func.sdc

# ARC PROBES
# write_timing_model times without the SDC's derates, so the probes that the
# abstract is held to are taken with the derates removed. The derated figures
# are kept beside them.
set output [get_ports [get_full_name [[pseq_path -to [get_ports -filter "direction == output" dfi_*] \
  -path_delay max] pin]]]
set input [get_ports [get_full_name [[[[pseq_path -from [get_ports -filter "direction == input" sch_*] \
  -path_delay max] path] start_path] pin]]]
set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $output max]]
set derated [pseq_probe $output $input]
unset_timing_derate
set arcs [pseq_probe $output $input]

file mkdir [file dirname $probes]
set stream [open $probes w]
puts $stream "corner $corner"
puts $stream "output [get_full_name $output]"
puts $stream "input [get_full_name $input]"
puts $stream "load [format %.2f $load]"
dict for {arc value} $arcs {
  puts $stream "$arc $value [dict get $derated $arc]"
}
close $stream

# TIMING MODEL
# The model adds the port driver's delay at each load of its table to the
# output's arrival as timed, so a load left on the ports is counted twice
# (11 ps at SS on a BUFx2). The ports are unloaded, and the parasitics are
# read again because a load set after them is not timed.
set_load 0 [all_outputs]
read_spef $views/pseq_$corner.spef
write_timing_model -library_name pseq_$corner $views/pseq_$corner.lib

# PHYSICAL VIEWS
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/pseq.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/pseq.v
  write_pin_placement $views/pseq_pins.tcl
}
