source [file join [file dirname [info script]] views_probe.tcl]

# ARCS OF THE ABSTRACT AGAINST THE BLOCK
# The block's figures come from the hand-off session of PSEQ_PROBES, the
# abstract from pseq_CORNER.lib. Every output, setup and hold arc must be
# within PSEQ_TOLERANCE ps of the block.
set corner $::env(PSEQ_CORNER)
set views $::env(PSEQ_VIEWS)
set tolerance $::env(PSEQ_TOLERANCE)
set probes $::env(PSEQ_PROBES)

set stream [open $probes]
set block {}
while {[gets $stream line] >= 0} {
  if {[regexp {^(corner|output|input|load) (\S+)$} $line -> key value]} {
    dict set block $key $value
  } elseif {[regexp {^(output|output_early|setup|hold) (rise|fall) (-?[0-9.]+) (-?[0-9.]+)$} $line -> kind edge value derated]} {
    dict set block arcs "$kind $edge" $value
  } else {
    error "$probes: unparsed line '$line'"
  }
}
close $stream
foreach key {corner output input load} {
  if {![dict exists $block $key]} {
    error "$probes has no $key"
  }
}
foreach kind {output output_early setup hold} {
  foreach edge {rise fall} {
    if {![dict exists $block arcs "$kind $edge"]} {
      error "$probes has no $kind $edge"
    }
  }
}

# WRAPPER
# One instance of the abstract, with every port of it on a port of the same
# name.
read_liberty $views/pseq_$corner.lib
set buses {}
set directions {}
foreach pin [get_lib_pins pseq_$corner/pseq/*] {
  set name [get_name $pin]
  set index {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict lappend buses $name {*}$index
  dict set directions $name [get_property $pin direction]
}
set declarations {}
set connections {}
dict for {name indices} $buses {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper [file join [file dirname $probes] views_wrapper_$corner.v]
set stream [open $wrapper w]
puts $stream "module views_wrapper ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  pseq u_block (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design views_wrapper

# With an ideal clock the timer takes the abstract's clock tree delay back out
# of every arc, so the clock is propagated.
set output [get_ports [dict get $block output]]
set input [get_ports [dict get $block input]]
create_clock -name clk_dfi -period 1000 [get_ports clk_dfi]
set_propagated_clock [get_clocks clk_dfi]
set_input_delay 0 -clock clk_dfi $input
set_output_delay 0 -clock clk_dfi $output
set_load [dict get $block load] $output
set abstract [pseq_probe $output $input]

# COMPARISON
puts [format "%-5s %-12s %-4s %-24s %9s %9s %7s" corner arc edge port block abstract diff]
set misses 0
dict for {arc value} [dict get $block arcs] {
  lassign $arc kind edge
  set port [dict get $block [expr {$kind eq "output" || $kind eq "output_early" ? "output" : "input"}]]
  set difference [expr {[dict get $abstract $arc] - $value}]
  set verdict ""
  if {$kind ne "output_early"} {
    set verdict PASS
    if {abs($difference) > $tolerance} {
      set verdict FAIL
      incr misses
    }
  }
  puts [format "%-5s %-12s %-4s %-24s %9.2f %9.2f %7.2f %s" $corner $kind $edge $port $value \
    [dict get $abstract $arc] $difference $verdict]
}
if {$misses} {
  puts "FAIL pseq_$corner.lib against the block of [dict get $block corner]: $misses arcs beyond $tolerance ps"
  exit 1
}
puts "PASS pseq_$corner.lib against the block of [dict get $block corner]: every arc within $tolerance ps"
