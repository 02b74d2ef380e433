source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count 2

# HAND-OFF CONSTRAINTS
# The committed SDC sources the sign-off command's port budget procedures, so
# the hand-off copy is written from the loaded constraints with every value
# resolved. All three corners are loaded, so that each reference pin is the
# register nearest the mean clock arrival at every corner.
set mode $::env(PSEQ_MODE)
set views $::env(PSEQ_VIEWS)

source $::env(PLATFORM_TCL)
define_corners ss tt ff
foreach {corner libraries} [list ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) \
  ff $::env(BC_NLDM_LIB_FILES)] {
  foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PSEQ_RESULTS)/6_final.odb
foreach corner {ss tt ff} {
  read_spef -corner $corner $views/pseq_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(PSEQ_ROOT)/constraints/pseq_$mode.sdc
write_sdc -no_timestamp $views/pseq_$mode.sdc
