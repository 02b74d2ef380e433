# LATE CLK_NOC LEAVES
# The tree builder balances clk_noc on its own estimate, and a leaf that it
# hangs far from a shared branch comes late once the branch net's slew is
# seen. In run R10 two leaves of the response crossing's read side stood
# 142 and 148 um from a branch that drove eight more loads (81 ps of slew at
# SS), and their registers came 56 ps after the mean of the clk_noc port
# registers, against 50. A leaf whose registers come more than the band
# below after the mean of the domain moves to a driver of its own, placed at
# its branch and fed from the net above it. The level count stays, and the
# long wire gets a driver with nothing else on it. Timing must have
# propagated clocks and parasitics here.
set late_band 15.0
set late_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc pseq_clock_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      lappend arrivals [list [sta::sta_to_db_pin $pin] [expr {[$path arrival] * 1e12}]]
    }
  }
  return $arrivals
}

proc pseq_arrival_spread {arrivals} {
  set sum 0.0
  set latest -1e9
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
    set latest [expr {max($latest, [lindex $entry 1])}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  return [list $mean [expr {$latest - $mean}]]
}

proc pseq_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

estimate_parasitics -placement
set arrivals [pseq_clock_arrivals clk_noc]
lassign [pseq_arrival_spread $arrivals] late_mean late_spread
set branches [dict create]
foreach entry $arrivals {
  lassign $entry iterm arrival
  if {$arrival - $late_mean <= $late_band} {
    continue
  }
  set leaf [pseq_driver [$iterm getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set branch [pseq_driver [[$leaf findITerm A] getNet]]
  if {$branch eq "" || ![string match BUF* [[$branch getMaster] getName]]} {
    continue
  }
  if {![dict exists $branches $branch] || [lsearch -exact [dict get $branches $branch] $leaf] < 0} {
    dict lappend branches $branch $leaf
  }
}

set late_count 0
dict for {branch leaves} $branches {
  set name clk_late_driver_$late_count
  set buffer [odb::dbInst_create $block $late_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [[$branch getFirstOutput] getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$branch findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
    utl::info FLW 935 "[$leaf getName] moved from [$branch getName] to $name."
  }
  incr late_count
}
detailed_placement
estimate_parasitics -placement
lassign [pseq_arrival_spread [pseq_clock_arrivals clk_noc]] mean spread
utl::info FLW 936 [format "clk_noc leaves late by over %.0f ps: %d branches split, latest register %.1f ps after the mean before, %.1f ps after." \
  $late_band $late_count $late_spread $spread]
