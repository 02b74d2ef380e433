# CLK_DFI TRIM
# Windows hold very different numbers of registers, so the branches of sparse
# windows run early. The buffers below the heads are resized level by level,
# from the heads down to the leaves, so that the latest sink below each comes
# within half the band of the latest sink of the tree. The new size is chosen
# from a straight-line fit of the slow corner's tables (delay and output slew
# against load at 40 ps input slew), with the load that the timer reports for
# its net. A buffer whose fitted slew is over the limit below is resized
# even inside the band. Timing must have propagated clocks and parasitics here.
set trim_band 12.0
# The fit gives the slew at the buffer's output. The sink pins of a routed
# leaf add up to 16 ps to it at the typical corner (run R9: 66 ps at sinks of
# leaves fitted at 50 ps, against the 60 ps clock slew limit), so the fit is
# held to 42 ps.
set trim_slew_limit 42.0
set trim_pad 20.0
set trim_pad_master BUFx4_ASAP7_75t_SL
set trim_derate 1.05

# After the tree the trim works on placement estimates. On the routed database
# the ECO reads its extracted parasitics instead.
if {![info exists ::pseq_trim_refresh]} {
  set ::pseq_trim_refresh {estimate_parasitics -placement}
}

# size {input_cap delay_at_0 delay_per_fF slew_at_0 slew_per_fF}
set ::pseq_trim_fits [dict create \
  BUFx4 {0.54 27.9 1.094 8.9 2.456} BUFx5 {0.63 24.7 0.879 8.3 1.972} \
  BUFx6f {1.20 18.1 0.735 6.1 1.661} BUFx8 {0.85 26.3 0.574 10.0 1.243} \
  BUFx10 {1.20 23.5 0.469 9.4 1.005} BUFx12f {2.34 17.9 0.400 7.4 0.877} \
  BUFx16f {2.34 21.0 0.319 9.1 0.683} BUFx24 {2.35 26.2 0.243 11.9 0.536}]

proc pseq_late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return 0.0
  }
  return [expr {[$path arrival] * 1e12}]
}

proc pseq_net_load {net} {
  sta::redirect_string_begin
  report_net -digits 3 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    utl::error FLW 932 "No load found for net [$net getName]."
  }
  return [expr {$high ne "" ? $high : $low}]
}

proc pseq_trim_size {inst} {
  if {![regexp {^(BUFx\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]} {
    return ""
  }
  return [expr {[dict exists $::pseq_trim_fits $size] ? $size : ""}]
}

# TREE WALK
# Each buffer gets its depth below the port and the register clock pins
# below it. The heads stand two buffers below the port.
set ::pseq_register_pins [dict create]
foreach pin [all_registers -clock clk_dfi -clock_pins] {
  dict set ::pseq_register_pins [sta::sta_to_db_pin $pin] $pin
}
proc pseq_walk {net depth} {
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[dict exists $::pseq_register_pins $iterm]} {
      lappend below [dict get $::pseq_register_pins $iterm]
      continue
    }
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set pins [pseq_walk [$output getNet] [expr {$depth + 1}]]
    if {[pseq_trim_size $inst] ne ""} {
      dict lappend ::pseq_trim_levels $depth $inst
      dict set ::pseq_trim_sinks $inst $pins
    }
    lappend below {*}$pins
  }
  return $below
}
set ::pseq_trim_levels [dict create]
set ::pseq_trim_sinks [dict create]
pseq_walk [[ord::get_db_block] findNet clk_dfi] 0

proc pseq_trim_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  dict for {iterm pin} $::pseq_register_pins {
    dict set arrivals $pin [pseq_late_arrival $pin]
  }
  return $arrivals
}

# The sink at the 95th percentile before the trim sets the aim for every
# subtree, so that the few latest subtrees are sped up rather than every
# other one slowed down to them. A subtree outside the band around the aim
# gets the size whose fitted delay moves it onto the aim.
set depths [lsort -integer [dict keys $::pseq_trim_levels]]
set arrivals [pseq_trim_arrivals]
set sorted [lsort -real [dict values $arrivals]]
set aim [expr {[lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]] - $trim_band / 2}]
set leaf_depth [lindex $depths end]
foreach {depth pads} [concat {*}[lmap depth $depths {list $depth 1}] $leaf_depth 0 $leaf_depth 0] {
  if {$depth < 2} {
    continue
  }
  set changed 0
  set over_limit 0
  foreach inst [dict get $::pseq_trim_levels $depth] {
    set arrival [tcl::mathfunc::max {*}[lmap pin [dict get $::pseq_trim_sinks $inst] {dict get $arrivals $pin}]]
    set shift [expr {$aim - $arrival}]
    set size [pseq_trim_size $inst]
    set load [pseq_net_load [[$inst getFirstOutput] getNet]]
    lassign [dict get $::pseq_trim_fits $size] cap base slope slew_base slew_slope
    set over [expr {$slew_base + $slew_slope * $load > $trim_slew_limit}]
    if {abs($shift) < $trim_band / 2 && !$over} {
      continue
    }
    if {abs($shift) < $trim_band / 2} {
      set shift 0.0
    }
    set wanted [expr {0.8 * $shift / $trim_derate}]
    set present [expr {$base + $slope * $load}]
    set best $size
    set best_error [expr {$over ? 1e9 : abs($wanted)}]
    dict for {candidate fit} $::pseq_trim_fits {
      lassign $fit cap base slope slew_base slew_slope
      if {$slew_base + $slew_slope * $load > $trim_slew_limit} {
        continue
      }
      set error [expr {abs($base + $slope * $load - $present - $wanted)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    # With no size inside the limit, the strongest is taken.
    if {$over && $best eq $size} {
      set best [lindex [lsort -real -stride 2 -index 1 [concat {*}[dict map {candidate fit} $::pseq_trim_fits {
        list [expr {[lindex $fit 3] + [lindex $fit 4] * $load}]
      }]]] 0]
    }
    if {$best ne $size} {
      $inst swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_SL]
      incr changed
    }
    lassign [dict get $::pseq_trim_fits $best] cap base slope slew_base slew_slope
    if {$slew_base + $slew_slope * $load > $trim_slew_limit} {
      incr over_limit
    }
  }

  # A new master drops the parasitics of its nets, so they are estimated again.
  {*}$::pseq_trim_refresh
  set arrivals [pseq_trim_arrivals]

  # A light subtree stays early at any size. It gets a pad buffer in front.
  set padded 0
  foreach inst [dict get $::pseq_trim_levels $depth] {
    set arrival [tcl::mathfunc::max {*}[lmap pin [dict get $::pseq_trim_sinks $inst] {dict get $arrivals $pin}]]
    if {!$pads || $aim - $arrival < $trim_pad} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    # A second trim on the routed tree can pad a buffer again.
    set suffix ""
    while {[[ord::get_db_block] findInst pad${suffix}_[$inst getName]] ne "NULL"} {
      set suffix [expr {$suffix eq "" ? 2 : $suffix + 1}]
    }
    set pad_net [odb::dbNet_create [ord::get_db_block] [$inst getName]_pad$suffix]
    $pad_net setSigType CLOCK
    set pad [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $trim_pad_master] pad${suffix}_[$inst getName]]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
    incr padded
  }
  if {$padded} {
    {*}$::pseq_trim_refresh
    set arrivals [pseq_trim_arrivals]
  }
  set values [dict values $arrivals]
  utl::info FLW 931 "Trim depth $depth: $changed of [llength [dict get $::pseq_trim_levels $depth]] buffers resized, $over_limit over the slew fit, $padded padded,\
    sinks from [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps."
}
