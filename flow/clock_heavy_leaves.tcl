# HEAVY PCLK LEAVES
# The tree builder sizes pclk leaves on its own slew estimate. In run R11 a
# leaf net of 20 register-file flops, driven by the strongest buffer of the
# tree's list, reached 63.7 ps of clock slew at TT after routing, against the
# sign-off limit of 60. A pclk leaf net with more loads than the limit below
# is split: the half of its loads farther from the driver moves to a copy of
# the driver at their centre, fed from the driver's own input net. The extra
# level costs nothing that matters on a 10 ns clock, and the hold repair below
# sees it.
set heavy_limit 12
set heavy_count 0

set leaf_nets [dict create]
foreach pin [all_registers -clock pclk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set leaf_nets [$net getName] $net
}

dict for {name net} $leaf_nets {
  set driver [pseq_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $heavy_limit} {
    continue
  }

  lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
  set by_distance {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend by_distance [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
  }
  set far [lrange [lsort -real -index 1 $by_distance] [expr {[llength $loads] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }

  set new_name clk_heavy_driver_$heavy_count
  set buffer [odb::dbInst_create $block [$driver getMaster] $new_name]
  set new_net [odb::dbNet_create $block ${new_name}_net]
  $new_net setSigType CLOCK
  $buffer setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  utl::info FLW 937 "$name: [llength $far] of [llength $loads] loads moved to $new_name."
  incr heavy_count
}
utl::info FLW 938 "pclk leaf nets over $heavy_limit loads: $heavy_count split."
detailed_placement
