# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, so it is estimated on M5 and not with the
# platform's clock wire figure, which is nearly three times the resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# REGIONAL GATES
# The seven clk_dfi gates become SLVT and stand on the middle channel at the
# x of their loads' centroid, so each region's tree starts at its head. The
# enable flop moves beside its gate, so the enable path stays short.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[[$inst findITerm CLK] getNet] getName] ne "clk_dfi"} {
    continue
  }
  set sum_x 0.0
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        incr loads
      }
    }
  }
  if {$loads == 0} {
    utl::error FLW 920 "Clock gate [$inst getName] has no placed loads."
  }
  set head_x [expr {int($sum_x / $loads)}]
  set head_x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 4 * $dbu, $head_x))}]

  $inst swapMaster $gate_master
  $inst setLocation $head_x $middle_y
  $inst setPlacementStatus PLACED

  set enable_net [[$inst findITerm ENA] getNet]
  set enable_driver [$enable_net getFirstOutput]
  if {$enable_driver ne "NULL"} {
    set driver_inst [$enable_driver getInst]
    $driver_inst setLocation [expr {$head_x - 2 * $dbu}] $middle_y
    $driver_inst setPlacementStatus PLACED
  }

  utl::info FLW 921 "Clock gate [$inst getName] at x [expr {double($head_x) / $dbu}] um for $loads loads."
  incr gate_count
}
if {$gate_count != 7} {
  utl::error FLW 922 "Found $gate_count clk_dfi clock gates, not 7."
}

# MACRO CLOCK PINS
# The memories' clock pins leave their nets before the tree is built and join
# the nearest leaf of the register tree afterwards. Otherwise the tree builder
# gives them a tree of their own that is clocked well ahead of the flops, and
# hold repair on the 3,536 macro inputs grows by thousands of buffers.
set ::pseq_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::pseq_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 923 "Held [llength $::pseq_macro_clock_pins] macro clock pins off the tree."

source $::env(PSEQ_ROOT)/flow/clock_trunk.tcl

detailed_placement
