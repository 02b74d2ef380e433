# ONE CORNER
# This runs in a session of its own, because with both corners loaded the
# early arrival read here would be the fast corner's. Mode pick chooses the
# swaps at the slow corner, slew holds the clock swaps to the clock slew limit
# at the typical corner, and check holds them to hold at the fast corner.
set mode $::env(PSEQ_VT_MODE)
set libraries [dict get {pick SLOW_LIB_FILES slew PSEQ_TYP_LIB_FILES check FAST_LIB_FILES} $mode]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(PSEQ_VT_DB)
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) clock_vt_$mode.spef]
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(PSEQ_FLOW_SDC)
set_propagated_clock [all_clocks]

# Skew limit of the specification, less a margin for the final extraction
set vt_skew_aim 76.0
# Clock slew below a swapped leaf at the slow corner. Sign-off's limit is 60 ps
# at the typical corner, and in run R13 the slow corner read 13% more (88.2
# against 78.1 ps) below the RVT leaf that missed it. The slew session checks
# the typical corner itself.
set vt_clock_slew_aim 64.0
set vt_clock_slew_limit 57.0
set vt_slack_loss 0.5
# Hold binds at the fast corner, which the check session guards. At the slow
# corner a clock swap may cost hold while it stays above this floor. In run
# R12 the leaf of the earliest sinks was refused for 1.4 ps of slow-corner
# hold (24.96 to 23.59 ps), and the skew stayed at 82.2 ps.
set vt_hold_floor 15.0

proc pseq_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Latest late arrival, and the earliest early and latest late arrival below
# each clk_dfi leaf buffer
proc pseq_measure {} {
  sta::worst_slack_cmd max
  set latest 0.0
  set leaves [dict create]
  foreach pin [all_registers -clock clk_dfi -clock_pins] {
    set late [pseq_arrival $pin max]
    set early [pseq_arrival $pin min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set latest [expr {max($latest, $late)}]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {![dict exists $leaves $driver]} {
      dict set leaves $driver [list $early $late]
    }
    lassign [dict get $leaves $driver] leaf_early leaf_late
    dict set leaves $driver [list [expr {min($leaf_early, $early)}] [expr {max($leaf_late, $late)}]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap item [dict values $leaves] {lindex $item 0}]]
  return [list $latest $earliest $leaves]
}

proc pseq_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Worst slew at the register clock pins below a clk_dfi buffer
proc pseq_sink_slew {name} {
  set worst 0.0
  foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc pseq_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc pseq_swap {name suffix} {
  set inst [[ord::get_db_block] findInst $name]
  set ::pseq_before($name) [[$inst getMaster] getName]
  regsub {_(SL|L|R)$} $::pseq_before($name) _$suffix master
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $master
}

proc pseq_unswap {name} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $::pseq_before($name)]
}

lassign [pseq_measure] latest earliest leaves
lassign [pseq_slacks] setup hold
utl::info FLW 970 [format "Vt trim %s before: latest %.1f ps, earliest %.1f ps, skew %.1f ps, setup %.2f ps, hold %.2f ps." \
  $mode $latest $earliest [expr {$latest - $earliest}] $setup $hold]

# PICK
# A leaf buffer whose sinks start early is swapped from SLVT to RVT of the
# same size. The footprint and pins stay, so no wire changes. A swap is kept
# only if it moves the earliest sink later without moving the latest, and
# costs neither setup nor hold.
if {$mode eq "pick"} {
  set swaps {}
  set candidates {}
  dict for {name item} $leaves {
    lassign $item leaf_early leaf_late
    if {[string match clkbuf_clk_dfi_* $name] && [string match *_SL [[[$block findInst $name] getMaster] getName]]
        && $leaf_early < $latest - $vt_skew_aim} {
      lappend candidates [list $name $leaf_early]
    }
  }
  set refused {}
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    lassign [dict get $leaves $name] old_leaf_early
    foreach vt {R L} {
      set master [pseq_swap $name $vt]
      lassign [pseq_measure] new_latest new_earliest new_leaves
      lassign [pseq_slacks] new_setup new_hold
      lassign [dict get $new_leaves $name] new_leaf_early
      set keep [expr {!($new_latest > $latest + 0.05 || $new_leaf_early <= $old_leaf_early
        || $new_setup < $setup - $vt_slack_loss || ($new_hold < $hold - $vt_slack_loss && $new_hold < $vt_hold_floor))}]
      if {$keep && [pseq_sink_slew $name] <= $vt_clock_slew_aim} {
        break
      }
      set keep 0
    }
    if {!$keep} {
      pseq_swap $name SL
      lappend refused $name
      utl::info FLW 980 [format "Vt trim pick: %s stays SLVT, earliest sink %.1f ps." $name $old_leaf_early]
      continue
    }
    lappend swaps "$name $master"
    set earliest $new_earliest
    set leaves $new_leaves
  }

  # A branch whose leaves are all RVT, or stayed SLVT for their sinks' slew,
  # and still early is swapped the same way, on the same terms, judged by the
  # earliest sink of its leaves.
  set branches [dict create]
  dict for {name item} $leaves {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match clkbuf_clk_dfi_* $name]} {
      continue
    }
    set parent ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq "" || ![string match clkbuf_clk_dfi_*_branch_* [$parent getName]]} {
      continue
    }
    set rvt [expr {[string match *_R [[$inst getMaster] getName]] || $name in $refused}]
    set early [lindex $item 0]
    set key [$parent getName]
    if {[dict exists $branches $key]} {
      lassign [dict get $branches $key] all_rvt branch_early children
      dict set branches $key [list [expr {$all_rvt && $rvt}] [expr {min($branch_early, $early)}] [concat $children $name]]
    } else {
      dict set branches $key [list $rvt $early [list $name]]
    }
  }
  set candidates {}
  dict for {name item} $branches {
    lassign $item all_rvt branch_early children
    if {$all_rvt && $branch_early < $latest - $vt_skew_aim && [string match *_SL [[[$block findInst $name] getMaster] getName]]} {
      lappend candidates [list $name $branch_early $children]
    }
  }
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name branch_early children
    set master [pseq_swap $name R]
    lassign [pseq_measure] new_latest new_earliest new_leaves
    lassign [pseq_slacks] new_setup new_hold
    set new_branch_early [tcl::mathfunc::min {*}[lmap child $children {lindex [dict get $new_leaves $child] 0}]]
    if {$new_latest > $latest + 0.05 || $new_branch_early <= $branch_early
        || $new_setup < $setup - $vt_slack_loss || ($new_hold < $hold - $vt_slack_loss && $new_hold < $vt_hold_floor)} {
      pseq_swap $name SL
      continue
    }
    lappend swaps "$name $master"
    set earliest $new_earliest
    set leaves $new_leaves
  }

  # SETUP ON EXTRACTED PARASITICS
  # The repair after global routing meets setup on its own estimate, and a
  # few paths with long wires can still miss on extracted parasitics. In run
  # R11 the enable of the response crossing's output gate on clk_noc missed
  # by 12.9 ps at SS after routing, through RVT gates driving 17 to 19 fF. The
  # logic cells of the worst path are swapped to SLVT of the same size, one
  # path at a time, for as long as the worst slack is under the aim and
  # each round gains. Footprints and pins stay, so no wire changes.
  set vt_setup_aim 3.0
  set vt_setup_rounds 20
  lassign [pseq_slacks] setup hold
  for {set round 0} {$round < $vt_setup_rounds && $setup < $vt_setup_aim} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set path_swaps {}
    array unset seen
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[info exists seen($name)] || [[$inst getMaster] isSequential] || [string match clk* $name]
          || ![regexp {_(R|L)$} [[$inst getMaster] getName]]} {
        continue
      }
      set seen($name) 1
      lappend path_swaps [list $name [pseq_swap $name SL]]
    }
    lassign [pseq_slacks] new_setup new_hold
    if {[llength $path_swaps] == 0 || $new_setup < $setup + 0.05
        || ($new_hold < $hold - $vt_slack_loss && $new_hold < $vt_hold_floor)} {
      foreach line $path_swaps {
        lassign $line name
        pseq_unswap $name
      }
      break
    }
    utl::info FLW 975 [format "Vt trim pick: %d cells of the worst path to SLVT, setup %.2f to %.2f ps." \
      [llength $path_swaps] $setup $new_setup]
    lappend swaps {*}$path_swaps
    set setup $new_setup
  }

  # DATA SLEW ON EXTRACTED PARASITICS
  # The design repair keeps a slew margin on its own estimate, and a long wire
  # can still end over the limit once extracted. In run R13 a BUFx2 LVT
  # placement buffer drove 117 um of wire to the AXI read slots and left
  # 320.5 ps at SS against 320. The driver of every pin within 5% of its
  # limit (the kit's 320 ps at SS) is swapped one Vt faster, same footprint,
  # so no wire changes, and the swaps stay only if setup and hold keep to the
  # terms above.
  set vt_slew_limit 320.0
  set vt_slew_share 0.95
  set slew_swaps {}
  set_max_transition [expr {$vt_slew_share * $vt_slew_limit}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  array unset seen
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line match pin_name]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {[info exists seen($name)] || ![regexp {_(R|L)$} $master match vt]} {
        continue
      }
      set seen($name) 1
      lappend slew_swaps [list $name [pseq_swap $name [expr {$vt eq "R" ? "L" : "SL"}]]]
      utl::info FLW 976 "Vt trim pick: $name ($master) drives $pin_name within [expr {round(100 * (1 - $vt_slew_share))}]% of its slew limit."
    }
  }
  lassign [pseq_slacks] new_setup new_hold
  if {[llength $slew_swaps] && ($new_setup < $setup - $vt_slack_loss
      || ($new_hold < $hold - $vt_slack_loss && $new_hold < $vt_hold_floor))} {
    foreach line $slew_swaps {
      pseq_unswap [lindex $line 0]
    }
    utl::warn FLW 977 [format "Vt trim pick: %d slew swaps undone, setup %.2f to %.2f ps, hold %.2f to %.2f ps." \
      [llength $slew_swaps] $setup $new_setup $hold $new_hold]
  } else {
    lappend swaps {*}$slew_swaps
  }
  set_max_transition $vt_slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_over [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
  utl::info FLW 978 "Vt trim pick: $slew_over pins over the slew limit after [llength $slew_swaps] slew swaps."

  set stream [open $::env(PSEQ_VT_SWAPS) w]
  puts $stream [join $swaps \n]
  close $stream
}

# SLEW
# The clock swaps are applied at the typical corner, where sign-off reads the
# clock slew. Where a clk_dfi register clock pin is over the limit, its leaf
# and the leaf's branch go back to SLVT if they were swapped.
if {$mode eq "slew"} {
  set stream [open $::env(PSEQ_VT_SWAPS)]
  set swaps [split [string trim [read $stream]] \n]
  close $stream
  set swapped [dict create]
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    dict set swapped $name $line
  }
  for {set round 0} {$round < 5} {incr round} {
    sta::worst_slack_cmd max
    set reverted 0
    foreach pin [all_registers -clock clk_dfi -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew <= $vt_clock_slew_limit} {
        continue
      }
      set leaf [pseq_driver_name [sta::sta_to_db_net [get_nets -of_objects $pin]]]
      set branch ""
      if {$leaf ne ""} {
        set branch [pseq_driver_name [[[$block findInst $leaf] findITerm A] getNet]]
      }
      foreach name [list $leaf $branch] {
        if {$name ne "" && [dict exists $swapped $name] && [string match clkbuf_clk_dfi_* $name]} {
          utl::info FLW 979 [format "Vt trim slew: %s back to SLVT, %.1f ps at %s." $name $slew [get_full_name $pin]]
          pseq_swap $name SL
          dict unset swapped $name
          incr reverted
        }
      }
    }
    if {!$reverted} {
      break
    }
  }
  set swaps [dict values $swapped]
  set stream [open $::env(PSEQ_VT_SWAPS) w]
  puts $stream [join $swaps \n]
  close $stream
}

# CHECK
# The swaps are applied at the fast corner, where hold must not get worse.
if {$mode eq "check"} {
  set stream [open $::env(PSEQ_VT_SWAPS)]
  set swaps [split [string trim [read $stream]] \n]
  close $stream
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name master
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [pseq_slacks] new_setup new_hold
  if {$new_hold < $hold - $vt_slack_loss || $new_hold < 0} {
    utl::error FLW 972 [format "Vt trim: hold at the fast corner from %.2f to %.2f ps." $hold $new_hold]
  }
}

lassign [pseq_measure] latest earliest leaves
lassign [pseq_slacks] setup hold
utl::info FLW 971 [format "Vt trim %s after %d swaps: latest %.1f ps, earliest %.1f ps, skew %.1f ps, setup %.2f ps, hold %.2f ps." \
  $mode [llength $swaps] $latest $earliest [expr {$latest - $earliest}] $setup $hold]
