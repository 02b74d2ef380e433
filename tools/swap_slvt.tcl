read_db $::env(PSEQ_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set share $::env(PSEQ_SLVT_SHARE)

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    lappend logic [list $inst $stem]
  }
}

set swapped 0
set wanted [expr {int(ceil($share * [llength $logic]))}]
foreach item $logic {
  if {$swapped >= $wanted} {
    break
  }
  lassign $item inst stem
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped of [llength $logic] cells to SLVT"
write_db $::env(PSEQ_OUT)
