source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CELL COUNTS
proc cell_summary {label} {
  set block [ord::get_db_block]
  set logic 0
  set flops 0
  set physical 0
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  set vt_count [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr physical
      continue
    }
    incr logic
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(SDFH|DFF)} $name]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr vt_count $vt
    }
  }
  puts [format "%s: %d cells (%d flops), %.1f um2, taps %d" $label $logic $flops $area $physical]
  dict for {vt count} $vt_count {
    puts [format "%s: %sVT %d cells (%.1f%%)" $label $vt $count [expr {100.0 * $count / max($logic, 1)}]]
  }
}

read_db $::env(PSEQ_DB)
cell_summary [file rootname [file tail $::env(PSEQ_DB)]]
if {[file tail $::env(PSEQ_DB)] eq "1_synth.odb"} {
  exit
}
report_design_area

# FUNC MODE AT SS
set pseq_mode func
read_sdc [file join $::env(PSEQ_ROOT) constraints pseq_func.sdc]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "func mode, corner slow"
report_wns -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {capacitance slew fanout} -digits 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {capacitance slew fanout} -digits 1
