source $::env(SCRIPTS_DIR)/util.tcl

# HAND-OFF VIEWS
# One session for each corner, because with several corners loaded the fast
# view takes the slow clock-to-output delays. The views carry the clock tree's
# latency, since the clocks are propagated when they are written.
set corner $::env(PSEQ_CORNER)
set views $::env(PSEQ_VIEWS)
set results $::env(PSEQ_RESULTS)

switch $corner {
  slow {set libraries $::env(WC_NLDM_LIB_FILES)}
  fast {set libraries $::env(BC_NLDM_LIB_FILES)}
  typical {set libraries $::env(TC_NLDM_LIB_FILES)}
}
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $results/6_final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/pseq_$corner.spef

# The port budgets count from the mean clock arrival, which needs the
# parasitics in place before the constraints are read.
set ::clock_tree_built 1
set pseq_views 1
read_sdc $::env(PSEQ_ROOT)/constraints/pseq_func.sdc
write_timing_model -library_name pseq_$corner $views/pseq_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/pseq.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/pseq.v
}
