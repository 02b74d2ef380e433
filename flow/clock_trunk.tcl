# CLK_DFI TRUNK
# The port drives one entry buffer at the pin. The entry buffer drives the trunk
# net, whose loads all stand on the middle channel: the seven regional gates at
# their heads and one tap buffer for each group of ungated registers. The tree
# builder then runs the trunk along the strip and balances the branches below
# the gates and taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

set port_net [$block findNet clk_dfi]
set port_pin [$block findBTerm clk_dfi]
set pin_box [$port_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMin]

# ENTRY BUFFER
set trunk_net [odb::dbNet_create $block clk_dfi_trunk]
$trunk_net setSigType CLOCK
set entry [odb::dbInst_create $block $buffer_master clk_dfi_entry]
set entry_x [expr {$pin_x - [$buffer_master getWidth] / 2}]
set entry_y [expr {max($pin_y, [$core yMin]) + 2 * $dbu}]
$entry setLocation $entry_x $entry_y
$entry setPlacementStatus PLACED

set free_sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $trunk_net
  } else {
    lassign [$iterm getAvgXY] found x y
    lappend free_sinks [list $x $iterm]
  }
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $trunk_net

# UNGATED TAPS
# The ungated registers are cut by x into six groups of equal count, so the taps
# stand closer together where the registers are dense (the DFI registers under
# the south pins) and further apart toward the ends. Groups of at most 50 um
# spread the latency further, because the tree builder then pads every branch
# to the slowest of many small ones.
set tap_groups 6
set free_sinks [lsort -integer -index 0 $free_sinks]
set sink_count [llength $free_sinks]
set groups {}
for {set group 0} {$group < $tap_groups} {incr group} {
  set first [expr {$group * $sink_count / $tap_groups}]
  set last [expr {($group + 1) * $sink_count / $tap_groups - 1}]
  lappend groups [lrange $free_sinks $first $last]
}

set group 0
foreach members $groups {
  set sum_x 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
  }
  set tap_x [expr {$sum_x / [llength $members]}]

  set tap_net [odb::dbNet_create $block clk_dfi_free_$group]
  $tap_net setSigType CLOCK
  set tap [odb::dbInst_create $block $tap_master clk_dfi_tap_$group]
  $tap setLocation $tap_x $middle_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  foreach member $members {
    set iterm [lindex $member 1]
    $iterm disconnect
    $iterm connect $tap_net
  }
  utl::info FLW 925 "Trunk tap $group at x [expr {double($tap_x) / $dbu}] um for [llength $members] ungated registers."
  incr group
}
