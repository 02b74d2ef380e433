# REGISTERS ON BRANCH NETS
# The global router keeps a clock net to the clock layers only while no
# register pin is on it. The tree builder can hang a register on a net that
# also drives leaf buffers, and that net is then routed on the signal layers,
# where a branch of nine leaf buffers reaches about 60 ps of clock slew at the
# typical corner and over 90 ps at the buffers' inputs. Registers on a net
# that also drives buffers or gates of the tree move to a leaf buffer of their
# own beside them, which gives them the level count of their neighbours. The
# buffers of distant registers and memory pins, and the tree builder's wire
# repeaters, sit on leaf nets and leave them leaves.
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]

proc pseq_branch_walk {net found_name} {
  upvar 1 $found_name found
  set registers {}
  set nodes {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend nodes [$output getNet]
    if {[string match clkbuf_* [[$iterm getInst] getName]] || [string match ICG* [$master getName]]} {
      incr branches
    }
  }
  if {[llength $registers] && $branches} {
    lappend found [list $net $registers]
  }
  foreach node $nodes {
    pseq_branch_walk $node found
  }
}

set branch_sinks {}
foreach clock {clk_dfi clk_noc pclk} {
  pseq_branch_walk [[$block findBTerm $clock] getNet] branch_sinks
}

set branch_count 0
foreach entry $branch_sinks {
  lassign $entry net registers
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name clk_branch_leaf_$branch_count
  set buffer [odb::dbInst_create $block $branch_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  $buffer setLocation [expr {int($sum_x / [llength $registers])}] [expr {int($sum_y / [llength $registers])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  utl::info FLW 939 "[llength $registers] registers of [$net getName] on $name."
  incr branch_count
}
utl::info FLW 940 "Clock nets with registers beside buffers or gates: $branch_count."
