read_db $::env(PSEQ_DB_IN)
set block [ord::get_db_block]

# Flops of a chain from scan_in to scan_out, through direct links only. The
# stitch puts a buffer at each scan_in and scan_out port, which is stepped over.
proc chain_flops {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set flops {}
  while {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
        [llength [[[$driver findITerm A] getNet] getBTerms]]} {
      break
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
      error "chain $index has a buffer or a gap at [$net getName]"
    }
    set flops [linsert $flops 0 $driver]
    set net [[$driver findITerm SI] getNet]
  }
  return $flops
}

proc link {flop from} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect [[$from findITerm QN] getNet]
  puts "SI of [$flop getName] now on the QN net of [$from getName]"
}

switch $::env(PSEQ_BAD_CASE) {
  open {
    # Chain 3 loses one SI link
    set flop [lindex [chain_flops 3] 100]
    [$flop findITerm SI] disconnect
    puts "SI of [$flop getName] disconnected"
  }
  cross {
    # A clk_noc flop of chain 15 shifts from a clk_dfi flop of chain 0
    link [lindex [chain_flops 15] 200] [lindex [chain_flops 0] 300]
  }
  short {
    # Chain 9 skips three flops
    set flops [chain_flops 9]
    link [lindex $flops 403] [lindex $flops 399]
  }
  end {
    # A chain ends on a synchronizer's first stage
    foreach index {19 18 17 16 15 14 13 12 11 10 9 8 7 6 5 4 3 2 1 0} {
      set flops [chain_flops $index]
      set stage [lsearch -glob -inline [lmap flop [lrange $flops 0 end-1] {$flop getName}] *meta_q*]
      if {$stage ne ""} {
        break
      }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect [[[$block findInst $stage] findITerm QN] getNet]
    puts "scan_out\[$index\] now on the QN net of $stage"
  }
  default {
    error "unknown case $::env(PSEQ_BAD_CASE)"
  }
}

write_db $::env(PSEQ_DB_OUT)
