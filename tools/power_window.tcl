foreach lib $::env(PSEQ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PSEQ_NETLIST)
link_design pseq

set ::clock_tree_built 1
set pseq_mode func
read_sdc $::env(PSEQ_SDC)
read_spef $::env(PSEQ_SPEF)
read_vcd -scope pseq_tb/dut $::env(PSEQ_VCD)

# ANNOTATION
puts "annotation begin"
report_activity_annotation
puts "annotation end"

# POWER
# The macros are named one by one, so their share can be taken out of the total.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
puts "macros [llength $macros]"
report_power -digits 6 -format json > $::env(PSEQ_OUT)/power.json
report_power -instances $macros -digits 6 -format json > $::env(PSEQ_OUT)/macros.json
report_power -instances [get_cells *] -digits 7 -format json > $::env(PSEQ_OUT)/instances.json
report_power
puts "done"
