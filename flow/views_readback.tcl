source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count 2

# HAND-OFF CONSTRAINTS, READ BACK
# A fresh session on the final database must read the copy with no error and
# no warning, since a name that matches nothing is only a warning.
set sdc $::env(PSEQ_SDC)
set name [file tail $sdc]

source $::env(PLATFORM_TCL)
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(PSEQ_RESULTS)/6_final.odb

# The copy must stand alone
set stream [open $sdc]
set text [read $stream]
close $stream
set tcl_lines [regexp -all -inline -line {^\s*(?:source|proc|set|if|foreach|for|while|namespace|package)\s.*$} $text]
if {[llength $tcl_lines]} {
  utl::error FLW 962 "$name holds Tcl beyond SDC commands: [lindex $tcl_lines 0]"
}

utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set output [utl::teeStringEnd]
set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Error).*$} $output]
if {$failed} {
  lappend problems $message
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $name: $problem"
  }
  utl::error FLW 963 "$name: [llength $problems] errors or warnings on read back."
}

set clocks [llength [all_clocks]]
if {!$clocks} {
  utl::error FLW 964 "$name defines no clock."
}
utl::info FLW 965 "$name read back on 6_final.odb with no error or warning, $clocks clocks."
