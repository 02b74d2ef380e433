# EAST-WEST DEMAND OVER THE MEMORY COLUMNS
# For each column of two memories, counts the signal nets with pins on both
# sides of it, grouped by bus, and the M6 tracks over its memories. Reads
# PSEQ_DB and writes PSEQ_OUT.
read_db $::env(PSEQ_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# COLUMNS
# Memories that overlap in x form one column.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
  }
}
set columns {}
foreach box [lsort -integer -index 0 $boxes] {
  lassign $box x0 x1 y0 y1 name
  if {[llength $columns] > 0} {
    lassign [lindex $columns end] c0 c1 height names
    if {$x0 < $c1} {
      lset columns end [list $c0 [expr {max($c1, $x1)}] [expr {$height + $y1 - $y0}] [concat $names [list $name]]]
      continue
    }
  }
  lappend columns [list $x0 $x1 [expr {$y1 - $y0}] [list $name]]
}

# PIN SPANS
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [lindex [[$iterm getInst] getLocation] 0]
    }
    lappend xs $x
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set bus [regsub -all {[0-9]+} [regsub -all {\\} [$net getName] {}] {#}]
  lappend spans [list [lindex $xs 0] [lindex $xs end] $bus]
}

# REPORT
set m6 [$tech findLayer M6]
set pitch [expr {double([$m6 getPitch]) / $dbu}]
set out [open $::env(PSEQ_OUT) w]
foreach column $columns {
  lassign $column x0 x1 height names
  set count 0
  set buses [dict create]
  foreach span $spans {
    lassign $span west east bus
    if {$west < $x0 && $east > $x1} {
      incr count
      dict incr buses $bus
    }
  }
  set tracks [expr {int(double($height) / $dbu / $pitch)}]
  puts $out [format "column x %.1f-%.1f um: %d crossing nets, %d M6 tracks over %s" \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] $count $tracks [join $names " "]]
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $buses]
  foreach {bus nets} [lrange $ranked 0 39] {
    puts $out [format "  %5d %s" $nets $bus]
  }
}
close $out
