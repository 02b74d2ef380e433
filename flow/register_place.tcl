# TILE READ REGISTERS
# Each tile half's read register is placed in the pin channel beside its own
# column, with the OR of the two halves beside half A, so that 256 bits cross
# each column. Left to the placer, the read registers of pseudo-channel 0 sat
# in its slab and 1,024 macro outputs crossed the store column on M6 (run R5).
# With the registers alone fixed (trials A and B), the placer put their selects
# beside the selects' drivers in the slab, so the cells that feed only one
# register stand beside it as well. Bit k of a half stands between the two
# macros' rd_out[k] pins, spread evenly over that span. Everything placed here
# is FIRM, so that later stages keep it where it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(1.0 * $dbu)}]

proc pseq_macro {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "Macro $name not found."
  }
  return $inst
}

proc pseq_pin_y {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "Pin $pin not found on [$inst getName]."
  }
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers of one bus by bit, from instance names such as
# u_pc0.u_tile/half_a_rdata_q[12]$_DFFE_PP_.
proc pseq_bus_registers {block prefixes width} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [string map {"\\" ""} [$inst getName]]
    set prefix ""
    foreach candidate $prefixes {
      if {[string first $candidate $name] == 0} {
        set prefix $candidate
      }
    }
    if {$prefix eq ""} {
      continue
    }
    set rest [string range $name [string length $prefix] end]
    if {![regexp {^\[([0-9]+)\]} $rest -> bit]} {
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    if {[dict exists $found $bit]} {
      utl::error FLW 962 "Two registers for bit $bit of $prefix."
    }
    dict set found $bit $inst
  }
  if {[dict size $found] != $width} {
    utl::error FLW 963 "[join $prefixes { or }] has [dict size $found] registers, not $width."
  }
  return $found
}

# One register by name, such as u_pc0.u_tile/half_a_load_q$_SDFF_PN0_.
proc pseq_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if {($plain eq $name || [string first "$name\$" $plain] == 0) && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 967 "$name matches [llength $found] registers, not one."
  }
  return [lindex $found 0]
}

# ROW OCCUPANCY
# Fixed cells already in the channel (taps) and the registers placed here.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {
  list $row [lindex [$row getOrigin] 1]
}]]
set row_height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
set occupied [dict create]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

proc pseq_free {occupied y x0 x1} {
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return 0
    }
  }
  return 1
}

# Puts a cell at the free site nearest (x, y) inside [left, right], searching
# rows outward from y and, within a row, sites outward from x.
proc pseq_place_register {inst x y left right step} {
  upvar 1 rows rows occupied occupied row_height row_height site_width site_width dbu dbu
  set width [[$inst getMaster] getWidth]

  # Rows are cut at the memories, so only the pieces that reach the channel count
  set channel_rows {}
  foreach item $rows {
    set box [[lindex $item 0] getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left} {
      lappend channel_rows [list {*}$item [expr {max($left, [$box xMin])}] [expr {min($right, [$box xMax])}]]
    }
  }
  set best_row 0
  set best_distance -1
  for {set index 0} {$index < [llength $channel_rows]} {incr index} {
    set distance [expr {abs([lindex [lindex $channel_rows $index] 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_row $index
      set best_distance $distance
    }
  }
  for {set offset 0} {$offset < 60} {incr offset} {
    foreach index [list [expr {$best_row + $offset}] [expr {$best_row - $offset}]] {
      if {$index < 0 || $index >= [llength $channel_rows]} {
        continue
      }
      lassign [lindex $channel_rows $index] row row_y row_left row_right
      set row_x [lindex [$row getOrigin] 0]
      set first [expr {$row_x + (($row_left - $row_x + $site_width - 1) / $site_width) * $site_width}]
      set home [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
      set candidates {}
      for {set cx $first} {$cx + $width <= $row_right} {incr cx $site_width} {
        lappend candidates [list [expr {abs($cx - $home)}] $cx]
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        set cx [lindex $candidate 1]
        if {[pseq_free $occupied $row_y $cx [expr {$cx + $width}]]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $cx $row_y
          $inst setPlacementStatus FIRM
          dict lappend occupied $row_y [list $cx [expr {$cx + $width}]]
          return
        }
      }
    }
  }
  utl::error FLW 964 "No free site for [$inst getName] near ([expr {$x / $dbu}], [expr {$y / $dbu}])."
}

# The driver of a net and the cells that feed only it stand at (x, y).
proc pseq_place_driver {net x y left right step} {
  upvar 1 rows rows occupied occupied row_height row_height site_width site_width dbu dbu
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    utl::error FLW 968 "Net [$net getName] has no combinational driver."
  }
  pseq_place_register $driver $x $y $left $right $step
  set placed 1
  set pending {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set pending [lassign $pending input]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]]} {
      continue
    }
    set cell ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "" || [[$cell getMaster] isBlock] || [[$cell getMaster] isSequential] || [$cell isFixed]} {
      continue
    }
    pseq_place_register $cell $x $y $left $right $step
    incr placed
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $placed
}

# The cells that feed only one register, from its D pin back to shared
# nets, macro pins and other registers, stand beside it. Left free, global
# placement took some of them to the drivers of the shared selects.
proc pseq_place_cone {register left right step} {
  upvar 1 rows rows occupied occupied row_height row_height site_width site_width dbu dbu
  set net [[$register findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
      if {[$driver isBlock] || [$driver isSequential] || [[$iterm getInst] isFixed]} {
        return 0
      }
    }
  }
  lassign [$register getLocation] x y
  return [pseq_place_driver $net $x $y $left $right $step]
}

# Nets by name without escapes
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [string map {"\\" ""} [$net getName]] $net
}

# PLACEMENT
foreach pc {0 1} {
  set a0 [pseq_macro $block "u_pc$pc.u_tile/u_tile_a0/u_macro"]
  set a1 [pseq_macro $block "u_pc$pc.u_tile/u_tile_a1/u_macro"]
  set b0 [pseq_macro $block "u_pc$pc.u_tile/u_tile_b0/u_macro"]
  set b1 [pseq_macro $block "u_pc$pc.u_tile/u_tile_b1/u_macro"]
  set store [pseq_macro $block "u_pc$pc.u_fetch/u_store/u_macro"]
  set a_box [$a0 getBBox]
  set b_box [$b0 getBBox]
  set store_box [$store getBBox]

  # Channels beside half A (toward the store) and between the halves
  if {[$store_box xMin] > [$a_box xMax]} {
    set a_channel [list [expr {[$a_box xMax] + $halo}] [expr {[$store_box xMin] - $halo}]]
    set a_side west
  } else {
    set a_channel [list [expr {[$store_box xMax] + $halo}] [expr {[$a_box xMin] - $halo}]]
    set a_side east
  }
  if {[$b_box xMax] < [$a_box xMin]} {
    set b_channel [list [expr {[$b_box xMax] + $halo}] [expr {[$a_box xMin] - $halo}]]
    set b_side west
  } else {
    set b_channel [list [expr {[$a_box xMax] + $halo}] [expr {[$b_box xMin] - $halo}]]
    set b_side east
  }

  set cone_cells 0
  set half_a [pseq_bus_registers $block "u_pc$pc.u_tile/half_a_rdata_q" 256]
  set half_b [pseq_bus_registers $block "u_pc$pc.u_tile/half_b_rdata_q" 256]

  foreach {registers north south channel side} [list \
      $half_a $a0 $a1 $a_channel $a_side \
      $half_b $b0 $b1 $b_channel $b_side] {
    lassign $channel left right
    set low -1
    set high -1
    for {set bit 0} {$bit < 256} {incr bit} {
      set south_y [pseq_pin_y $south "rd_out\[$bit\]"]
      set north_y [pseq_pin_y $north "rd_out\[$bit\]"]
      set low [expr {$low < 0 ? $south_y : max($low, $south_y)}]
      set high [expr {$high < 0 ? $north_y : min($high, $north_y)}]
    }
    set flop_width [[[dict get $registers 0] getMaster] getWidth]
    if {$side eq "west"} {
      set x $left
      set step $flop_width
    } else {
      set x [expr {$right - $flop_width}]
      set step [expr {-$flop_width}]
    }
    for {set bit 0} {$bit < 256} {incr bit} {
      set y [expr {$low + ($bit + 0.5) * ($high - $low) / 256.0}]
      pseq_place_register [dict get $registers $bit] $x [expr {round($y)}] $left $right $step
      incr cone_cells [pseq_place_cone [dict get $registers $bit] $left $right $step]
    }

    # The half's load and pick flops stand at the middle of its span
    set half [expr {$north eq $a0 ? "a" : "b"}]
    foreach flop {load pick} {
      set register [pseq_register $block "u_pc$pc.u_tile/half_${half}_${flop}_q"]
      pseq_place_register $register $x [expr {round(($low + $high) / 2.0)}] $left $right $step
    }
  }

  # FILL COPIES
  # Each half's copy of the fill beat stands in the same pin channel, spread
  # evenly between the two macros' wd_in pins. At the midpoint of each bit's
  # two pins the copies filled a 12 um band in the middle of the channel, on
  # top of the read registers, and global routing overflowed there (trial H).
  foreach half {a b} north [list $a0 $b0] south [list $a1 $b1] channel [list $a_channel $b_channel] \
      side [list $a_side $b_side] {
    set copies [pseq_bus_registers $block [list "u_pc$pc.u_fence/u_ownership/tile_${half}_fill_data" \
      "u_pc$pc.u_fence/u_ownership.tile_${half}_fill_data"] 256]
    lassign $channel left right
    set flop_width [[[dict get $copies 0] getMaster] getWidth]
    set x [expr {$side eq "west" ? $left : $right - $flop_width}]
    set step [expr {$side eq "west" ? $flop_width : -$flop_width}]
    set low -1
    set high -1
    for {set bit 0} {$bit < 256} {incr bit} {
      set south_y [pseq_pin_y $south "wd_in\[$bit\]"]
      set north_y [pseq_pin_y $north "wd_in\[$bit\]"]
      set low [expr {$low < 0 ? $south_y : max($low, $south_y)}]
      set high [expr {$high < 0 ? $north_y : min($high, $north_y)}]
    }
    for {set bit 0} {$bit < 256} {incr bit} {
      set y [expr {round($low + ($bit + 0.5) * ($high - $low) / 256.0)}]
      pseq_place_register [dict get $copies $bit] $x $y $left $right $step
      incr cone_cells [pseq_place_cone [dict get $copies $bit] $left $right $step]
    }
  }

  # The OR of the two halves stands beside half A, on the store side
  lassign $a_channel left right
  for {set bit 0} {$bit < 256} {incr bit} {
    set name "u_pc$pc.pim_wrdata\[$bit\]"
    if {![dict exists $nets_by_name $name]} {
      utl::error FLW 969 "Net $name not found."
    }
    set anchor [dict get $half_a $bit]
    set width [[$anchor getMaster] getWidth]
    if {$a_side eq "west"} {
      set x [expr {$right - $width}]
      set step [expr {-$width}]
    } else {
      set x $left
      set step $width
    }
    incr cone_cells [pseq_place_driver [dict get $nets_by_name $name] $x [lindex [$anchor getLocation] 1] $left $right $step]
  }
  utl::info FLW 965 "Tile read registers of pseudo-channel $pc placed, with $cone_cells cells of their selects."
}
