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

# CLOCK TREES
# Each buffer and gate of a clock tree is listed with its clock and with
# whether a clock gate lies above it, so that the free trees' power can be
# told apart from the gated ones'. Sinks are listed to count what each free
# tree clocks.
set trees [open $::env(PSEQ_OUT)/clock_trees.txt w]
foreach port {clk_dfi clk_noc pclk} {
  set queue [list [list [get_nets $port] free]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net state
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref]} {
        set kind gate
        set below gated
      } elseif {[regexp {^(BUF|INV|CKINV)} $ref]} {
        set kind buffer
        set below $state
      } else {
        puts $trees "sink $port $state [get_full_name $cell]"
        continue
      }
      puts $trees "$kind $port $state [get_full_name $cell]"
      # The tree builder's dummy loads leave their outputs open, which
      # get_nets gives as NULL.
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend queue [list $next $below]
        }
      }
    }
  }
}
close $trees
puts "trees done"

# POWER
# The macros are named one by one, so their share can be taken out of the total.
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
puts "macros [llength $macros]"
report_power -digits 6 -format json > $::env(PSEQ_OUT)/power.json
report_power -instances $macros -digits 6 -format json > $::env(PSEQ_OUT)/macros.json
report_power -instances [get_cells *] -digits 7 -format json > $::env(PSEQ_OUT)/instances.json
report_power
puts "done"
