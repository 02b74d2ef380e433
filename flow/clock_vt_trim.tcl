# ONE CORNER
# This runs in a session of its own, because with both corners loaded the
# early arrival read here would be the fast corner's. Mode pick chooses the
# swaps at the slow corner, and check holds them to hold at the fast corner.
set mode $::env(PSEQ_VT_MODE)
set corner [expr {$mode eq "pick" ? "SLOW" : "FAST"}]
foreach library $::env(${corner}_LIB_FILES) {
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
set vt_slack_loss 0.5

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

proc pseq_slacks {} {
  return [list [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

proc pseq_swap {name suffix} {
  set inst [[ord::get_db_block] findInst $name]
  regsub {_(SL|L|R)$} [[$inst getMaster] getName] _$suffix master
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $master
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
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set master [pseq_swap $name R]
    lassign [pseq_measure] new_latest new_earliest new_leaves
    lassign [pseq_slacks] new_setup new_hold
    lassign [dict get $leaves $name] old_leaf_early
    lassign [dict get $new_leaves $name] new_leaf_early
    if {$new_latest > $latest + 0.05 || $new_leaf_early <= $old_leaf_early
        || $new_setup < $setup - $vt_slack_loss || $new_hold < $hold - $vt_slack_loss} {
      pseq_swap $name SL
      continue
    }
    lappend swaps "$name $master"
    set earliest $new_earliest
    set leaves $new_leaves
  }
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
