# CLK_DFI TREE
# Every sink of clk_dfi sees the same chain: the entry buffer at the pin, the
# root on the middle channel, a head at the middle of its half of the strip, a
# node at the middle of its quarter, a tap in its window, a branch and a leaf.
# Each region has its own trunk below its gate, so every tap lies at the same
# wire length from the root and the tree stays balanced at both corners. The
# trunk nets, from the entry down to the taps, are routed on M6 and M7 at
# twice the width and spacing, where a head is close enough to the root that
# the repeater between them in runs R1 to R5 is not needed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set center_x [expr {$core_x + $core_width / 2}]

set ::pseq_masters [dict create \
  entry BUFx16f_ASAP7_75t_SL root BUFx16f_ASAP7_75t_SL head BUFx16f_ASAP7_75t_SL feed BUFx8_ASAP7_75t_SL gate ICGx5_ASAP7_75t_SL node BUFx16f_ASAP7_75t_SL \
  tap BUFx16f_ASAP7_75t_SL branch BUFx16f_ASAP7_75t_SL leaf BUFx24_ASAP7_75t_SL macro_leaf BUFx12f_ASAP7_75t_SL]
set ::pseq_tree_nets {}
create_ndr -name pseq_trunk -spacing {M6:M7 2*} -width {M6:M7 2*}

proc pseq_net {name {trunk 0}} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  if {$trunk} {
    assign_ndr -ndr pseq_trunk -net $name
  }
  lappend ::pseq_tree_nets $name
  return $net
}

proc pseq_buffer {name kind x y input output} {
  set master [[ord::get_db] findMaster [dict get $::pseq_masters $kind]]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Groups of at most limit members and of nearly equal size, cut across the
# longer side of each part. A part whose longer side exceeds span is cut too.
# Items are {x y payload}.
proc pseq_split {items limit {span inf}} {
  set count [llength $items]
  set xs [lsort -real [lmap item $items {lindex $item 0}]]
  set ys [lsort -real [lmap item $items {lindex $item 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= $limit && ($count < 2 || max($width, $height) <= $span)} {
    return [list $items]
  }
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {$count * ($groups / 2) / $groups}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  return [concat [pseq_split [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [pseq_split [lrange $sorted $first end] $limit $span]]
}

proc pseq_centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc pseq_is_macro {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# SINKS BY REGION
set port_net [$block findNet clk_dfi]
set gates {}
set free_sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free_sinks $iterm
  }
}
if {[llength $gates] != 7} {
  utl::error FLW 922 "Found [llength $gates] clk_dfi clock gates, not 7."
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# ENTRY, ROOT AND HALVES
set pin_box [[$block findBTerm clk_dfi] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_net [pseq_net clk_dfi_trunk 1]
set span_net [pseq_net clk_dfi_span 1]
pseq_buffer clk_dfi_entry entry $pin_x [expr {max([$pin_box yMin], [$core yMin]) + 2 * $dbu}] $port_net $entry_net
pseq_buffer clk_dfi_root root $center_x $middle_y $entry_net $span_net

set quarter_width [expr {double($core_width) / 4}]
set window_width [expr {double($core_width) / 16}]
set half_nets [list $span_net $span_net]

# HEADS
# A gate stands at the lowest of the head, node and tap places whose span
# holds its whole region, with feed buffers in the places above it, so its
# clock comes as late as the tree allows. A span holds a region when every
# sink lies within half a window of it, and of two such spans the one nearer
# the sinks' centroid is taken. The driver of each enable stays with the fence
# logic that feeds it. Moved beside a distant gate, it loaded the fence's
# shared terms with long wires, which cost up to 195 ps of enable slack.
set gate_master [$db findMaster [dict get $::pseq_masters gate]]
set spans [dict create head [list 2 [expr {$core_width / 2.0}]] node [list 4 $quarter_width] tap [list 16 $window_width]]
set trees {}
foreach half {0 1} side {west east} {
  set members {}
  foreach iterm $free_sinks {
    lassign [$iterm getAvgXY] found x y
    if {($x < $center_x) == ($half == 0)} {
      lappend members $iterm
    }
  }
  set head_x [expr {$core_x + (2 * $half + 1) * $quarter_width}]
  set net [pseq_net clk_dfi_free_$side 1]
  pseq_buffer clkbuf_dfi_free_$side head $head_x $middle_y [lindex $half_nets $half] $net
  lappend trees [list free_$side head $half $net $members]
}

foreach gate $gates {
  regexp {^u_cg_([a-z0-9_]+)} [$gate getName] -> label
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  set low 1e12
  set high -1e12
  set sum_x 0.0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend members $iterm
      lassign [$iterm getAvgXY] found x y
      set low [expr {min($low, $x)}]
      set high [expr {max($high, $x)}]
      set sum_x [expr {$sum_x + $x}]
    }
  }
  set centroid [expr {$sum_x / [llength $members]}]

  # lowest place holding the region
  set level head
  set index [expr {$centroid < $center_x ? 0 : 1}]
  foreach candidate {node tap} {
    lassign [dict get $spans $candidate] count width
    set best -1
    for {set span 0} {$span < $count} {incr span} {
      set span_x [expr {$core_x + ($span + 0.5) * $width}]
      if {$low >= $span_x - $width / 2 - $window_width / 2 && $high <= $span_x + $width / 2 + $window_width / 2
          && ($best < 0 || abs($span_x - $centroid) < abs($best_x - $centroid))} {
        set best $span
        set best_x $span_x
      }
    }
    if {$best >= 0} {
      set level $candidate
      set index $best
    }
  }

  # feeds above the gate
  set half [expr {$level eq "head" ? $index : $level eq "node" ? $index / 2 : $index / 8}]
  set clock_net [lindex $half_nets $half]
  set places [expr {$level eq "head" ? {} : $level eq "node" ? {head} : {head node}}]
  foreach place $places {
    set x [expr {$place eq "head" ? $core_x + (2 * $half + 1) * $quarter_width : $core_x + ($index / 4 + 0.5) * $quarter_width}]
    set net [pseq_net clk_dfi_${label}_feed_$place 1]
    pseq_buffer clkbuf_dfi_${label}_feed_$place feed $x $middle_y $clock_net $net
    set clock_net $net
  }
  lassign [dict get $spans $level] count width
  set gate_x [expr {int($core_x + ($index + 0.5) * $width)}]
  $gate swapMaster $gate_master
  $gate setLocation [expr {$gate_x - [$gate_master getWidth] / 2}] $middle_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $clock_net
  assign_ndr -ndr pseq_trunk -net [$gated_net getName]

  # ENABLE FLOP
  # The enable must come from a flop through buffers and inverters alone, so
  # that its path starts on a leaf with most of a cycle to the gate. The flop
  # stays with the logic that feeds it. Moved beside its gate, its input
  # paths from that logic missed setup by up to 44 ps (trial D).
  set enable_cells {}
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set enable_cells {}
      break
    }
    set master [[$driver getMaster] getName]
    lappend enable_cells $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    if {![regexp {^(INV|BUF)} $master]} {
      set enable_cells {}
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $enable_cells] == 0 || ![[[lindex $enable_cells end] getMaster] isSequential]} {
    utl::error FLW 926 "The enable of [$gate getName] does not come from a flop through buffers and inverters."
  }
  utl::info FLW 927 "Enable of [$gate getName] from flop [[lindex $enable_cells end] getName] through [expr {[llength $enable_cells] - 1}] cells."
  utl::info FLW 921 "Clock gate [$gate getName] at the $level place $index, x [expr {double($gate_x) / $dbu}] um, for [llength $members] loads."
  lappend trees [list $label $level $index $gated_net $members]
}

# NODES, TAPS AND LEAVES
foreach tree $trees {
  lassign $tree label level index head_net sinks

  # Sinks beyond the reach of the trunk join its nearest window.
  set first [expr {$level eq "head" ? 8 * $index : $level eq "node" ? 4 * $index : $index}]
  set last [expr {$level eq "head" ? $first + 7 : $level eq "node" ? $first + 3 : $first}]
  set windows [dict create]
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set window [expr {max($first, min($last, int(($x - $core_x) / $window_width)))}]
    dict lappend windows $window [list $x $y $iterm]
  }

  # A gate below the heads' place stands in for its node or tap.
  set node_nets [dict create]
  set tap_nets [dict create]
  if {$level eq "node"} {
    dict set node_nets $index $head_net
  } elseif {$level eq "tap"} {
    dict set tap_nets $index $head_net
  }
  foreach window [lsort -integer [dict keys $windows]] {
    if {[dict exists $tap_nets $window]} {
      continue
    }
    set quarter [expr {$window / 4}]
    if {![dict exists $node_nets $quarter]} {
      set name clk_dfi_${label}_node_$quarter
      set net [pseq_net $name 1]
      pseq_buffer clkbuf_$name node [expr {$core_x + ($quarter + 0.5) * $quarter_width}] $middle_y $head_net $net
      dict set node_nets $quarter $net
    }
    set name clk_dfi_${label}_tap_$window
    set net [pseq_net $name 1]
    pseq_buffer clkbuf_$name tap [expr {$core_x + ($window + 0.5) * $window_width}] $middle_y \
      [dict get $node_nets $quarter] $net
    dict set tap_nets $window $net
  }

  # One leaf for each group of at most 28 flops within 18 um and one for each
  # memory clock pin, in each half of a window, and a branch for each group of
  # at most six leaves. Bounded branches keep the dense windows from setting
  # the insertion. Leaf nets route on M2 and M3, whose resistance the
  # placement estimate does not show. On extracted parasitics at the typical
  # corner, the slew at the sinks of leaves of 32 to 40 flops comes up to
  # 46 ps above that at their driver, and at leaves of fewer flops at most
  # 9 ps above, against the clock slew limit of 60 ps.
  set leaf 0
  set branch_count 0
  dict for {window members} $windows {
    set rows [dict create]
    foreach member $members {
      dict lappend rows [expr {[lindex $member 1] >= $middle_y}] $member
    }
    dict for {row row_members} $rows {
      set flops {}
      set groups {}
      foreach member $row_members {
        if {[pseq_is_macro [lindex $member 2]]} {
          lappend groups [list $member]
        } else {
          lappend flops $member
        }
      }
      if {[llength $flops]} {
        lappend groups {*}[pseq_split $flops 28 [expr {18 * $dbu}]]
      }
      set leaves {}
      foreach group $groups {
        lassign [pseq_centroid $group] x y
        lappend leaves [list $x $y $group]
      }
      foreach branch [pseq_split $leaves 6] {
        lassign [pseq_centroid $branch] branch_x branch_y
        set name clk_dfi_${label}_branch_$branch_count
        set branch_net [pseq_net $name]
        pseq_buffer clkbuf_$name branch $branch_x $branch_y [dict get $tap_nets $window] $branch_net
        incr branch_count
        foreach item $branch {
          lassign $item x y group
          set kind [expr {[pseq_is_macro [lindex $group 0 2]] ? "macro_leaf" : "leaf"}]
          set name clk_dfi_${label}_leaf_$leaf
          set net [pseq_net $name]
          pseq_buffer clkbuf_$name $kind $x $y $branch_net $net
          foreach member $group {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $net
          }
          incr leaf
        }
      }
    }
  }
  utl::info FLW 925 "Tree $label: [dict size $node_nets] nodes, [dict size $tap_nets] taps, $branch_count branches, $leaf leaves for [llength $sinks] sinks."
}

# The tree builder leaves clk_dfi alone and builds clk_noc and pclk.
set skip_nets [list clk_dfi {*}$::pseq_tree_nets]
foreach tree $trees {
  lappend skip_nets [[lindex $tree 3] getName]
}
set_cts_config -skip_nets [lsort -unique $skip_nets]
