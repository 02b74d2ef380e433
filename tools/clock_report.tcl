# SESSION
foreach lib $::env(PSEQ_LIBS) {
  read_liberty $lib
}
read_db $::env(PSEQ_DB)

set ::clock_tree_built 1
set pseq_mode func
read_sdc $::env(PSEQ_SDC)

if {$::env(PSEQ_SPEF) ne ""} {
  read_spef $::env(PSEQ_SPEF)
  puts "parasitics spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics placement"
}
set_propagated_clock [all_clocks]

set clock [get_clocks clk_dfi]
puts "clock clk_dfi propagated [$clock is_propagated] period [format %.1f [expr {[$clock period] * 1e12}]]"
sta::worst_slack_cmd max

# TREE STRUCTURE
# The physical nets are walked from the port through buffers, inverters and
# clock gates. Timing must find the same sinks, or its figures miss part of the tree.

# Names are compared without escapes, which OpenDB and OpenSTA write differently.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set block [ord::get_db_block]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [plain [get_full_name $pin]] 1
}
set macro_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      dict set macro_masters [$master getName] 1
    }
  }
}

proc repeater {master} {
  if {![info exists ::repeaters($master)]} {
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::repeaters($master) [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
  }
  return $::repeaters($master)
}

set buffers 0
set gates 0
set depth 0
set structural [dict create]
set others 0
set pending [list [list [[$block findBTerm clk_dfi] getNet] 0]]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net level
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [plain "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $register_pins $pin_name]} {
      dict set structural $pin_name [expr {[$master isBlock] ? "macro" : "flop"}]
      set depth [expr {max($depth, $level)}]
      continue
    }
    set is_gate [expr {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
    if {$is_gate || [repeater [$master getName]]} {
      if {$is_gate} {
        incr gates
      } else {
        incr buffers
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$level + ($is_gate ? 0 : 1)}]]
        }
      }
      continue
    }
    incr others
    puts "other $pin_name [$master getName]"
  }
}
puts "tree buffers $buffers gates $gates levels $depth other $others"

# ARRIVALS AT THE SINKS
# Each sink is timed on the edge that launches its outputs.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

proc arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    return "none none"
  }
  if {![regexp { clk_dfi [v^] \(clock (prop|ideal)\)} [$path tag] -> kind]} {
    return "none none"
  }
  return [list [format %.2f [expr {[$path arrival] * 1e12}]] $kind]
}

set timed 0
foreach pin [all_registers -clock clk_dfi -clock_pins] {
  set name [plain [get_full_name $pin]]
  set kind [expr {[dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "flop"}]
  set edge [active_edge $pin]
  lassign [arrival $pin $edge max] late late_kind
  lassign [arrival $pin $edge min] early early_kind
  set found [expr {[dict exists $structural $name] ? "tree" : "untraced"}]
  puts "sink $kind $name $edge $late $early $late_kind $found"
  dict unset structural $name
  incr timed
}
dict for {name kind} $structural {
  puts "untimed $kind $name"
}

# REGIONAL GATES
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  if {![string match u_cg_* $name]} {
    continue
  }
  set clock_pin [get_pins $name/CLK]
  lassign [arrival $clock_pin rise max] late late_kind
  set slack none
  set checks {}
  foreach end [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 10 -endpoint_path_count 10] {
    set kind [expr {[$end is_gated_clock] ? "gating" : [$end is_check] ? "setup" : "other"}]
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      set kind exception
    }
    # The capture edge is recovered from the required time. Uncertainty and
    # pessimism removal are far below half a period, so rounding absorbs them.
    set capture [expr {[$end data_required_time] - [$end target_clk_delay] + [$end margin]}]
    set cycles [expr {round($capture / [$clock period])}]
    lappend checks $kind/$cycles
    set value [expr {[$end slack] * 1e12}]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack ne "none"} {
    set slack [format %.2f $slack]
  }
  puts "gate $name $late $slack [join [lsort -unique $checks] ,]"
}
puts "done timed $timed"
