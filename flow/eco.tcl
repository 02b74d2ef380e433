set block [ord::get_db_block]

# CONSTRAINTS
# The flow SDC is read again on a clear timer, as after the tree, so the
# shift paths keep a free scan_en and get hold repair.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(PSEQ_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc pseq_read_spef {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
proc pseq_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  pseq_read_spef $name
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 950 "$name: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps."
}
pseq_extract eco_before

# SNAPSHOT
# Master and place of every cell, and the pins of every signal net, so that
# the nets that the repair touches can be found afterwards.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pseq_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set nets_before [$net getName] [pseq_net_pins $net]
}

# CLK_DFI TRIM
# The tree was trimmed on placement estimates of its wires, and routing moved
# its sinks apart (run R4: 163 ps of skew at SS). It is trimmed again on the
# extracted clock nets, before the repair sees its arrivals. A new master
# drops the parasitics of its nets, so the trim reads the SPEF again after
# each step.
if {$::env(PSEQ_ECO_TRIM)} {
  set ::pseq_trim_refresh {pseq_read_spef eco_before}
  source $::env(PSEQ_ROOT)/flow/clock_trim.tcl
}

# SCAN OUTPUT BUFFERS
# The stitch hands a scan_out port the last flop's QN net, which may also feed
# logic. Such a port gets a buffer of its own beside the flop.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
  if {![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set driver {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    utl::error FLW 952 "Port [$port getName] has no driver."
  }
  if {$loads == 0 && [[$driver getMTerm] getName] eq "Y"
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $buffer_master "eco_${name}_buffer"]
  set port_net [odb::dbNet_create $block "eco_${name}"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 "Buffer [$buffer getName] drives port [$port getName]."
}

# REPAIR
# The resizer buffers along global routes, so the incremental route starts
# first. The database holds no global routes, so estimate_parasitics
# -global_routing stops with EST-0005, and the repair keeps the extracted
# parasitics. Slew, capacitance and fanout go before setup and hold.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design_helper

# In run R4 the setup repair stopped with RSZ-0074 on a 60-pin net of the
# response FIFO whose global route reached only 2 of its pins, also after a
# fresh global route. A net that stops the resizer this way is kept as it is,
# and the repair starts again.
# The route stage drops the flow's slack margins, so the ECO gives its own. On
# extracted parasitics the hold margin only covers the two corners' spread.
set kept {}
while {[catch {repair_timing_helper -setup -setup_margin 2} message]} {
  if {![string match *RSZ-0074* $message] || ![regexp {[Nn]et ([^ ]+)} $message -> net_name]
      || [lsearch -exact $kept $net_name] >= 0 || [llength $kept] >= 10} {
    error $message
  }
  utl::warn FLW 954 "Setup repair stopped on net $net_name, which is kept as it is."
  set_dont_touch [get_nets $net_name]
  lappend kept $net_name
}
repair_timing_helper -hold -hold_margin 10

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that kept their master are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net whose pins changed, or that reaches a cell that was added, resized or
# moved, is counted as touched.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pseq_net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne $now} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
utl::info FLW 951 "[llength $touched] nets touched."

# The detailed router routes every net that has a guide, and the incremental
# global route gives every net one. With only the touched nets' wires taken
# off, the kept wires shorted against the new ones (1.9 million violations at
# 70% of the first pass on run R7's database, trial E8). Every signal net
# therefore loses its wires, and the router starts from the global routes.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTING
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "The ECO left unrouted nets."
}

pseq_extract eco_after
