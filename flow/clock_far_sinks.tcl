# DISTANT CLOCK SINKS
# The tree builder serves a register far from the rest of its domain through
# its wire buffers, and the last wire can be long. In run R7 the pclk reset
# synchronizer at the west end hung 180 um from the register block's leaves
# and saw 99 ps of clock slew at the typical corner, against 60 ps. On pclk and
# clk_noc, a register farther than the reach below from the buffer that drives
# its clock gets a buffer of its own beside it.
set ::pseq_far_reach 40.0
set far_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set ::pseq_far_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pseq_far_walk {net driver_x driver_y found_name} {
  upvar 1 $found_name found
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $::pseq_far_reach * $::pseq_far_dbu} {
        lappend found [list $iterm $net]
      }
      continue
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] ok x y
    pseq_far_walk [$output getNet] $x $y found
  }
}

set far_sinks {}
foreach clock {pclk clk_noc} {
  set port [$block findBTerm $clock]
  lassign [$port getFirstPinLocation] ok port_x port_y
  pseq_far_walk [$port getNet] $port_x $port_y far_sinks
}

set far_count 0
foreach entry $far_sinks {
  lassign $entry iterm net
  set name clk_far_leaf_$far_count
  set buffer [odb::dbInst_create $block $far_master $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType CLOCK
  lassign [$iterm getAvgXY] ok x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $iterm disconnect
  $iterm connect $far_net
  utl::info FLW 933 "[[$iterm getInst] getName] on [$buffer getName] from [$net getName]."
  incr far_count
}
utl::info FLW 934 "$far_count registers farther than $::pseq_far_reach um from their clock driver got a buffer."
