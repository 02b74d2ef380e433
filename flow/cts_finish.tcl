# MACRO CLOCK PINS BACK
# Each clk_noc memory clock pin gets a leaf buffer of its own beside the pin,
# driven from the net above the nearest leaf of its branch, so the memory is
# clocked with the registers of that leaf level. A branch without buffers
# gives its root net.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc pseq_leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clk_macro_leaf* [$inst getName]]} {
      continue
    }
    # The tree builder's dummy loads have no output net.
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below [pseq_leaf_buffers [$output getNet]]
    if {[llength $below] == 0} {
      lappend leaves $inst
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

set macro_buffer 0
foreach entry $::pseq_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set root_net [$block findNet $net_name]
  set best_leaf ""
  set best_distance -1
  foreach leaf [pseq_leaf_buffers $root_net] {
    lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_leaf $leaf
    }
  }
  if {$best_leaf eq ""} {
    $iterm connect $root_net
    utl::info FLW 930 "$inst_name/$pin_name on [$root_net getName]."
    continue
  }

  set parent_net [[$best_leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master clk_macro_leaf_$macro_buffer]
  set net [odb::dbNet_create $block clk_macro_leaf_net_$macro_buffer]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 930 "$inst_name/$pin_name on [$buffer getName] beside [$best_leaf getName]."
  incr macro_buffer
}
source $::env(PSEQ_ROOT)/flow/clock_far_sinks.tcl
source $::env(PSEQ_ROOT)/flow/clock_branch_sinks.tcl
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The flow SDC is read again with the tree built, so the port budgets count
# the clock latency, and the trim below sees propagated clocks.
# The timer is cleared first, so no constraint of the placement SDC survives.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(PSEQ_FLOW_SDC)

# CLK_DFI TRIM
# The clock report after the tree estimates clock wires with the platform's
# figure, and the tree is routed on M4 to M7, nearer M5. The trim balances
# for a wire halfway between the platform's figure and M5, so that the skew
# holds under both.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance 3.53488E-02 -capacitance 1.58071E-01
estimate_parasitics -placement
source $::env(PSEQ_ROOT)/flow/clock_trim.tcl
detailed_placement

# REPAIR AT BOTH CORNERS
# Repair times clock wires on M5, as the flow's own estimate does.
set_wire_rc -clock -layer M5
source $::env(PSEQ_ROOT)/flow/clock_late_leaves.tcl
source $::env(PSEQ_ROOT)/flow/clock_heavy_leaves.tcl
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

# The hold repair can stop with a few endpoints under its margin (RSZ-0064).
# In trial T15 it left six, the worst at 8.0 ps at the fast corner, and a
# second pass mended all six with one buffer each.
repair_timing_helper -hold

# Hold buffers crowd the pin channels beside the memories, where the default
# search window of the legalizer found no free site for a few of them.
detailed_placement -max_displacement {2000 200}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
