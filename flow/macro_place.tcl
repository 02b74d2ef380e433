# MACRO ROLES
# Each entry: instance pattern, region, column (1 nearest the slab), edge.
set macro_roles {
  {u_intake?u_queue0?u_macro         intake 1 south}
  {u_intake?u_queue1?u_macro         intake 1 north}
  {u_pc0?u_fetch?u_store?u_macro     pc0 1 north}
  {u_pc0?u_tile?u_result?u_macro     pc0 1 south}
  {u_pc0?u_tile?u_tile_a0?u_macro    pc0 2 north}
  {u_pc0?u_tile?u_tile_a1?u_macro    pc0 2 south}
  {u_pc0?u_tile?u_tile_b0?u_macro    pc0 3 north}
  {u_pc0?u_tile?u_tile_b1?u_macro    pc0 3 south}
  {u_pc0?u_expand?u_rowlist?u_macro  slab0 1 north}
  {u_pc1?u_fetch?u_store?u_macro     pc1 1 north}
  {u_pc1?u_tile?u_result?u_macro     pc1 1 south}
  {u_pc1?u_tile?u_tile_a0?u_macro    pc1 2 north}
  {u_pc1?u_tile?u_tile_a1?u_macro    pc1 2 south}
  {u_pc1?u_tile?u_tile_b0?u_macro    pc1 3 north}
  {u_pc1?u_tile?u_tile_b1?u_macro    pc1 3 south}
  {u_pc1?u_expand?u_rowlist?u_macro  slab1 1 north}
}

# REGIONS
# Boundaries are fixed fractions of the core width: pseudo-channel 0
# columns end at 175/473, its slab at the middle, the pseudo-channel 1 slab at
# 300/473. Pseudo-channel 0 columns step west from its slab with a pin channel
# east of each macro, and the intake takes what remains west of them.
# Pseudo-channel 1 columns spread to the east end, with at least 10 um.
# The pin channels of tile halves A and B hold their read registers, selects
# and fill copies, and at 10 um the one beside half A overflowed in global
# routing (trial H), so they are 16 and 13 um wide.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

set pc0_end [expr {$core_left + $core_width * 175.0 / 473.0}]
set middle [expr {$core_left + $core_width / 2.0}]
set pc1_start [expr {$core_left + $core_width * 300.0 / 473.0}]
set pin_channel 10.0
set pc0_channels {1 10.0 2 16.0 3 13.0}
set macro_gap 2.0
set track_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set track_pitch [lindex [$track_grid getGridPatternY 0] 2]

proc pseq_find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Macro pattern $pattern matches [llength $found] instances, not one."
  }
  return [lindex $found 0]
}

# PLACEMENT
# Pseudo-channel 0 and the slab 0 row list are mirrored (MY) so that their pins,
# all on one edge, face east. Pseudo-channel 1 and the queues keep R0 (pins west).
set column_master [[pseq_find_macro $block u_pc0?u_tile?u_tile_a0?u_macro] getMaster]
set column_pitch [expr {double([$column_master getWidth]) / $dbu + $pin_channel}]

# West edge of pseudo-channel 0 column N, from the end of its region
proc pseq_pc0_offset {column} {
  upvar 1 column_master master dbu dbu pc0_channels channels
  set offset 0.0
  for {set index 1} {$index <= $column} {incr index} {
    set offset [expr {$offset + double([$master getWidth]) / $dbu + [dict get $channels $index]}]
  }
  return $offset
}

set placed {}
set columns {}
foreach role $macro_roles {
  lassign $role pattern region column edge
  set inst [pseq_find_macro $block $pattern]
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  switch $region {
    intake {
      set x [expr {$pc0_end - [pseq_pc0_offset 3] - $macro_gap - $width}]
      set orientation R0
    }
    pc0 {
      set x [expr {$pc0_end - [pseq_pc0_offset $column]}]
      set orientation MY
    }
    slab0 {
      set x [expr {$pc0_end + $macro_gap}]
      set orientation MY
    }
    slab1 {
      set x [expr {$pc1_start - $macro_gap - $width}]
      set orientation R0
    }
    pc1 {
      set pitch [expr {max($column_pitch, ($core_right - $pc1_start) / 3.0)}]
      set x [expr {$pc1_start + $column * $pitch - $width}]
      set orientation R0
    }
  }
  if {$edge eq "north"} {
    set y [expr {$core_top - $height}]
  } else {
    set y $core_bottom
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  # place_macro puts the pins on M4 tracks, which can push a north macro past
  # the core edge by part of a track. One track down keeps them on the grid.
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setLocation $x_dbu [expr {$y_dbu - $track_pitch}]
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
  if {$region in {pc0 pc1}} {
    dict set columns "$region $column" $edge $inst
  }
}

# Every macro must have a role
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    utl::error FLW 911 "Macro [$inst getName] has no place in flow/macro_place.tcl."
  }
}

# KEEP-OUTS
# A halo keeps standard cells 1 um off every macro edge. The channel across the
# middle of each memory column gets a soft blockage, so that global placement leaves it
# to wires and to the buffers that repair puts there.
set halo [expr {round(1.0 * $dbu)}]
foreach inst $placed {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

dict for {column pair} $columns {
  set south_box [[dict get $pair south] getBBox]
  set north_box [[dict get $pair north] getBBox]
  set left [expr {max([$south_box xMin], [$north_box xMin])}]
  set right [expr {min([$south_box xMax], [$north_box xMax])}]
  set channel [odb::dbBlockage_create $block $left [$south_box yMax] $right [$north_box yMin]]
  $channel setSoft
}
