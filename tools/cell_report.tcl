read_db $::env(PSEQ_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CELLS BY KIND AND FLAVOUR
proc kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -- [$master getType] {
    CORE_WELLTAP { return tap }
    CORE_SPACER { return [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
    CORE_TIEHIGH - CORE_TIELOW { return tie }
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return flop
  }
  if {[regexp {^(DHL|DLL)} $name]} {
    return latch
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return logic
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $master]
  set flavour none
  regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
  if {$kind eq "macro"} {
    set box [$inst getBBox]
    set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  } else {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  dict incr counts "$kind $flavour"
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
dict for {key count} $counts {
  puts "count $key $count"
}
dict for {kind area} $areas {
  puts "area $kind [format %.3f $area]"
}

set core [$block getCoreArea]
puts "core [format %.3f [expr {[$core dx] * [$core dy] / $dbu / $dbu}]]"

# CLOCK BUFFERS
# Buffers and inverters between each clock port and its sinks, through the clock gates.
foreach port {clk_dfi clk_noc pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock $port missing"
    continue
  }
  set buffers 0
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set is_repeater [regexp {^(BUF|HB|INV|CKINV)} $name]
      set is_gate [expr {[regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$is_repeater && !$is_gate} {
        continue
      }
      if {$is_repeater} {
        incr buffers
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  puts "clock $port $buffers"
}
puts "done"
