# CHAIN PLAN
# Clock port, first chain and last chain of each scan domain.
set pseq_chain_plan {
  clk_dfi 0 14
  clk_noc 15 18
  pclk 19 19
}

namespace eval pseq_scan {
  variable kinds
  variable clock_pins
  variable roots
}

# CELL CLASSES
# Every master falls in one class, taken from its Liberty cell: buffer (buffers
# and inverters), gate (a clock input that clocks no register, so a clock gate),
# register (flops, latches and macros), logic, or unknown (no Liberty cell).
proc pseq_scan::cell_kind {master} {
  variable kinds
  variable clock_pins
  set name [$master getName]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }

  set clocks {}
  set register 0
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell ne ""} {
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
        if {[get_property $pin is_register_clock]} {
          set register 1
        }
      }
    }
  }
  set clock_pins($name) $clocks

  if {$cell eq ""} {
    set kind unknown
  } elseif {[$master isBlock] || $register} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } elseif {[llength $clocks] == 1} {
    set kind gate
  } else {
    set kind logic
  }
  set kinds($name) $kind
  return $kind
}

proc pseq_scan::clock_iterm {inst} {
  variable clock_pins
  set master [$inst getMaster]
  cell_kind $master
  set pins $clock_pins([$master getName])
  if {[llength $pins] != 1} {
    return NULL
  }
  return [$inst findITerm [lindex $pins 0]]
}

proc pseq_scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK ROOTS
# Input ports that reach a net through buffers, inverters and clock gates. A
# path that ends anywhere else leaves a marker in angle brackets.
proc pseq_scan::clock_roots {net} {
  variable roots
  if {$net eq "NULL"} {
    return {<unconnected>}
  }
  set id [$net getId]
  if {[info exists roots($id)]} {
    return $roots($id)
  }

  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  set iterm [driver $net]
  if {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    switch [cell_kind [$inst getMaster]] {
      buffer {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend found {*}[clock_roots [$input getNet]]
          }
        }
      }
      gate {
        lappend found {*}[clock_roots [[clock_iterm $inst] getNet]]
      }
      default {
        lappend found "<[$inst getName]>"
      }
    }
  }
  if {![llength $found]} {
    lappend found <undriven>
  }
  set roots($id) [lsort -unique $found]
  return $roots($id)
}

# Clock port of an instance, or an empty string if it has none or several.
proc pseq_scan::domain {inst} {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL"} {
    return ""
  }
  set found [clock_roots [$iterm getNet]]
  if {[llength $found] != 1 || [string match <* $found]} {
    return ""
  }
  return [lindex $found 0]
}

# FIRST STAGES
# A flop counts as a synchronizer's first stage if the logic cone of its D
# reaches a register of another clock. This also takes in the registers that
# read qualified data across a crossing, which does no harm at a chain end. The
# walk stops at registers and ports, and a cone too large to walk counts.
proc pseq_scan::first_stage {inst own_domain} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    if {[dict size $seen] > 20000} {
      return 1
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      continue
    }
    set source [$iterm getInst]
    switch [cell_kind [$source getMaster]] {
      register - gate {
        if {[domain $source] ne $own_domain} {
          return 1
        }
      }
      buffer - logic {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
      default {
        return 1
      }
    }
  }
  return 0
}

# ORDERING
# Entries are {name inst x y} in DBU. A serpentine runs over upright bands of
# the given width, south to north in even bands and back in odd ones.
proc pseq_scan::serpentine {entries width} {
  set keyed {}
  foreach entry $entries {
    lassign $entry name inst x y
    set band [expr {$x / $width}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key $x $entry]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

# Lengths that differ by at most one, longer chains first
proc pseq_scan::cut {entries count} {
  set total [llength $entries]
  set chains {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend chains [lrange $entries $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $chains
}

# Each chain takes a horizontal stripe of the domain's flops, runs east along
# the stripe's lower half and comes back west along its upper half, so both of
# its ends lie near the west edge where the scan ports are.
proc pseq_scan::stripes {entries count} {
  set chains {}
  foreach stripe [cut [lsort -integer -index 3 $entries] $count] {
    set half [expr {[llength $stripe] / 2}]
    set lower [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [concat $lower $upper]
  }
  return $chains
}

proc pseq_scan::distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Manhattan length of the links and of the port wires
proc pseq_scan::wire_length {chains ports} {
  set length 0
  foreach chain $chains port $ports {
    lassign $port scan_in scan_out
    set previous $scan_in
    foreach entry $chain {
      set here [lrange $entry 2 3]
      incr length [distance $previous $here]
      set previous $here
    }
    incr length [distance $previous $scan_out]
  }
  return $length
}

# Longest wire from a port to the end of its chain
proc pseq_scan::port_wire {chains ports} {
  set longest 0
  foreach chain $chains port $ports {
    lassign $port scan_in scan_out
    set longest [expr {max($longest, [distance $scan_in [lrange [lindex $chain 0] 2 3]],
      [distance [lrange [lindex $chain end] 2 3] $scan_out])}]
  }
  return $longest
}

proc pseq_scan::port_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pseq_scan::bus_bit {name index} {
  return "$name\[$index\]"
}

# FIND THE SCAN FLOPS
set pseq_block [ord::get_db_block]
set pseq_dbu [$pseq_block getDbUnitsPerMicron]
set pseq_domain_flops [dict create]
set pseq_unclocked {}
foreach inst [$pseq_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [pseq_scan::domain $inst]
  if {$clock eq ""} {
    set clock_net [[$inst findITerm CLK] getNet]
    lappend pseq_unclocked "[$inst getName] ([pseq_scan::clock_roots $clock_net])"
    continue
  }
  set box [$inst getBBox]
  dict lappend pseq_domain_flops $clock [list [$inst getName] $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $pseq_unclocked]} {
  utl::error FLW 901 "Scan stitch: [llength $pseq_unclocked] scan flops reach no clock port or more\
    than one, for example [lrange $pseq_unclocked 0 4]."
}

set pseq_planned 0
foreach {clock first last} $pseq_chain_plan {
  incr pseq_planned [expr {$last - $first + 1}]
  if {![dict exists $pseq_domain_flops $clock]} {
    utl::error FLW 902 "Scan stitch: no scan flop is clocked from $clock."
  }
}
if {$pseq_planned != $::env(PSEQ_SCAN_CHAINS)} {
  utl::error FLW 903 "Scan stitch: the plan has $pseq_planned chains, PSEQ_SCAN_CHAINS is\
    $::env(PSEQ_SCAN_CHAINS)."
}
foreach clock [dict keys $pseq_domain_flops] {
  if {[lsearch -exact $pseq_chain_plan $clock] < 0} {
    utl::error FLW 904 "Scan stitch: [llength [dict get $pseq_domain_flops $clock]] scan flops on\
      $clock, which has no chain."
  }
}

# ORDER AND CUT
# The stripes and serpentines in bands of 2, 3 and 4 um are tried for each
# domain, and the order with the least wire is kept among those whose chain
# ends all lie within the reach below of their ports. In a trial on the
# netlist of run R11, a clk_dfi serpentine won by 22 um in 23,590 and ended a
# chain 471 um from its scan_out port, and that output missed its functional
# budget by 15 ps after global routing, at about 1 ps/um with the repair's
# buffers. The budget leaves about 440 ps after the launch, so 320 um keeps
# over 100 ps in hand. The stripes' longest port wire there was 266 um.
set pseq_port_reach [expr {320 * $pseq_dbu}]
set pseq_chains {}
set pseq_moved 0
set pseq_summary {}
foreach {clock first last} $pseq_chain_plan {
  set entries [dict get $pseq_domain_flops $clock]
  set count [expr {$last - $first + 1}]
  if {[llength $entries] < $count} {
    utl::error FLW 905 "Scan stitch: $clock has [llength $entries] scan flops for $count chains."
  }
  set ports {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    set scan_in [$pseq_block findBTerm [pseq_scan::bus_bit $::env(PSEQ_SCAN_IN) $chain]]
    set scan_out [$pseq_block findBTerm [pseq_scan::bus_bit $::env(PSEQ_SCAN_OUT) $chain]]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 906 "Scan stitch: chain $chain has no scan_in or scan_out port."
    }
    lappend ports [list [pseq_scan::port_centre $scan_in] [pseq_scan::port_centre $scan_out]]
  }

  set candidates [list stripes [pseq_scan::stripes $entries $count]]
  foreach width {2 3 4} {
    lappend candidates "serpentine_${width}um" \
      [pseq_scan::cut [pseq_scan::serpentine $entries [expr {$width * $pseq_dbu}]] $count]
  }
  set best ""
  foreach {method chains} $candidates {
    if {[pseq_scan::port_wire $chains $ports] > $pseq_port_reach} {
      continue
    }
    set length [pseq_scan::wire_length $chains $ports]
    if {$best eq "" || $length < $best} {
      set best $length
      set best_method $method
      set best_chains $chains
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "Scan stitch: no order of $clock ends every chain within\
      [expr {$pseq_port_reach / $pseq_dbu}] um of its ports."
  }

  # A chain must not end on a synchronizer's first stage, because scan_out
  # would then load a metastable node. The last flop trades places with the
  # nearest earlier flop that is no first stage.
  set fixed {}
  foreach chain $best_chains {
    set end [expr {[llength $chain] - 1}]
    set swap $end
    while {$swap >= 0 && [pseq_scan::first_stage [lindex $chain $swap 1] $clock]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 907 "Scan stitch: every flop of a $clock chain is a synchronizer's first stage."
    }
    if {$swap != $end} {
      set last_entry [lindex $chain $end]
      lset chain $end [lindex $chain $swap]
      lset chain $swap $last_entry
      incr pseq_moved
    }
    lappend fixed $chain
  }

  set index $first
  foreach chain $fixed {
    lappend pseq_chains [list $index $clock $chain]
    incr index
  }
  set noun [expr {$count == 1 ? "chain" : "chains"}]
  lappend pseq_summary "$clock [llength $entries] flops in $count $noun by $best_method\
    ([format %.0f [expr {double($best) / $pseq_dbu}]] um)"
}

# Destroys a net that nothing reads, and the tie cell that drove it
proc pseq_scan::release {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set ties 0
  foreach inst $drivers {
    set inputs 0
    foreach iterm [$inst getITerms] {
      incr inputs [$iterm isInputSignal]
    }
    if {!$inputs && [cell_kind [$inst getMaster]] eq "logic"} {
      odb::dbInst_destroy $inst
      incr ties
    }
  }
  odb::dbNet_destroy $net
  return $ties
}

# A BUFx2 placed at the port, in the core
proc pseq_scan::port_buffer {name port input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [port_centre $port] x y
  set core [$block getCoreArea]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# CONNECT
# Each SI moves to the QN net of the flop before it, and the scan_out port
# takes over the last QN net under its own name. Nets left without loads are
# removed with their tie cells.
set pseq_released {}
set pseq_ties 0
set pseq_report {}
foreach item $pseq_chains {
  lassign $item chain clock entries
  set scan_in [$pseq_block findBTerm [pseq_scan::bus_bit $::env(PSEQ_SCAN_IN) $chain]]
  set scan_out [$pseq_block findBTerm [pseq_scan::bus_bit $::env(PSEQ_SCAN_OUT) $chain]]

  # Each scan_in port gets a buffer at the port too. The RTL leaves the port
  # unread, so the flow's port buffering passed it over.
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $pseq_block [$scan_in getName]]
    $scan_in connect $in_net
  }
  set link [odb::dbNet_create $pseq_block "scan_in_link_$chain"]
  pseq_scan::port_buffer "scan_in_buffer_$chain" $scan_in $in_net $link

  foreach entry $entries {
    set inst [lindex $entry 1]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      $si disconnect
      dict set pseq_released [$old getName] 1
    }
    $si connect $link

    set qn [$inst findITerm QN]
    set link [$qn getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $pseq_block "scan_link_[$inst getName]"]
      $qn connect $link
    }
  }

  # The port's own net, tied low in the RTL, goes first to free its name.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    incr pseq_ties [pseq_scan::release $old]
    if {[$pseq_block findNet [$scan_out getName]] ne "NULL"} {
      $old rename "[$scan_out getName]_tie"
    }
  }
  if {[llength [$link getBTerms]]} {
    utl::error FLW 908 "Scan stitch: the last QN net of chain $chain already drives a port."
  }

  # The last QN net may also feed logic, so every scan_out port gets a
  # buffer of its own at the port, and repair buffers the way there.
  set port_net [odb::dbNet_create $pseq_block [$scan_out getName]]
  $scan_out connect $port_net
  pseq_scan::port_buffer "scan_out_buffer_$chain" $scan_out $link $port_net

  lappend pseq_report [format "%-5d %-8s %6d  %s  %s" $chain $clock [llength $entries] \
    [lindex $entries 0 0] [lindex $entries end 0]]
}

foreach name [dict keys $pseq_released] {
  set net [$pseq_block findNet $name]
  if {$net ne "NULL"} {
    incr pseq_ties [pseq_scan::release $net]
  }
}

# CHAIN REPORT
set pseq_flop_count 0
foreach item $pseq_chains {
  incr pseq_flop_count [llength [lindex $item 2]]
}
set pseq_file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $pseq_file "chain clock    length  first  last"
foreach line $pseq_report {
  puts $pseq_file $line
}
close $pseq_file

foreach line $pseq_summary {
  utl::info FLW 909 "Scan stitch: $line."
}
utl::info FLW 910 "Scan stitch: $pseq_flop_count flops in [llength $pseq_chains] chains,\
  $pseq_moved chain ends moved off first stages, $pseq_ties tie cells removed."
