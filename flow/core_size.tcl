source $::env(PSEQ_ROOT)/flow/scan_twin.tcl

# CELL AND MACRO AREA
# Flops are counted at the area of their scan twins, because the swap runs right
# after the floorplan and the 54% must hold for the scan-ready netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [pseq_scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(PSEQ_CORE_UTILIZATION) / 100.0}]
set ratio $::env(PSEQ_ASPECT_RATIO)
# Eight rows (2.16 um) is a whole number of M4 tracks, so the south memories,
# whose pins must sit on M4 tracks, stand exactly on the core edge. The north
# ones end less than one track below it.
set margin [expr {8 * $row_height}]

# The die is ratio:1 and the core sits a margin inside it, so the core height h
# solves (ratio * (h + 2m) - 2m) * h = area. Taps are estimated at one per 25 um
# of row plus two endcaps, and refined from the row count they give.
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set b [expr {2.0 * $margin * ($ratio - 1.0)}]
  set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
  set core_width [expr {$core_area / $core_height}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_estimate [expr {$rows * (ceil($core_width / 25.0) + 2) * $tap_area}]
}

# Even row count so that the grid ends on the rail it starts with
set rows [expr {2 * int(round($core_height / $row_height / 2.0))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]

# FROZEN OUTLINE
# At RTL freeze the core is fixed to the size that 54% gave for the final
# RTL, so later netlist changes no longer move the floorplan.
if {[info exists ::env(PSEQ_CORE_SIZE)] && $::env(PSEQ_CORE_SIZE) ne ""} {
  lassign $::env(PSEQ_CORE_SIZE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "pseq outline: cells %.1f um2, macros %.1f um2, taps %.1f um2 (estimate)" $cell_area $macro_area $tap_estimate]
puts [format "pseq outline: core %.3f x %.3f um, die %.3f x %.3f um, ratio %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "pseq outline: utilization %.2f%% over the core" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($core_width * $core_height)}]]
