source $::env(PSEQ_ROOT)/flow/scan_twin.tcl

# SCAN FLOP SWAP
# Every plain flop becomes its SDFH twin with SE on scan_en. The reset
# synchronizers (asynchronous reset) stay as they are. SI is tied low in groups
# of 16 neighbours by name until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(PSEQ_SCAN_ENABLE)] getNet]
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]

set flops {}
foreach inst [$block getInsts] {
  set twin [pseq_scan_twin [[$inst getMaster] getName]]
  if {$twin ne ""} {
    lappend flops [list [$inst getName] $inst $twin]
  }
}

# swapMaster refuses a master with more pins, so each flop is rebuilt under its
# own name with its D, CLK and QN nets.
set swapped 0
set ties 0
foreach entry [lsort -index 0 $flops] {
  lassign $entry name inst twin
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  if {$swapped % 16 == 0} {
    set tie [odb::dbInst_create $block $tie_master "scan_tie_$ties"]
    set tie_net [odb::dbNet_create $block "scan_tie_net_$ties"]
    [$tie findITerm $tie_pin] connect $tie_net
    incr ties
  }
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

utl::info FLW 900 "Scan swap: $swapped flops to SDFH, SI held by $ties tie cells."

# CONSTRAINTS AGAIN
# The exceptions that named the old flops lost those pins when they were
# destroyed, and write_sdc would leave them empty. The timer is cleared and the
# flow SDC read again on the scan-ready netlist.
sta::clear_sta
read_sdc [file join $::env(PSEQ_ROOT) constraints pseq_flow.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
