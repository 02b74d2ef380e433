# PIN LIST
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# Each edge alternates between two layers, so that neighbours on one layer stand
# two slots apart.
set edge_layers {
  south {M5 M7}
  north {M5 M7}
  west {M4 M6}
}
set pin_length 0.2

# Bits of a bus in index order, or the port itself. A name may carry a range
# (axi_rdata[127:0]) to split a bus around other pins.
proc pseq_port_bits {block name} {
  set low 0
  set high -1
  if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $name -> name high low]} {
    lassign [lsort -integer [list $high $low]] low high
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[regexp {^(.+)\[([0-9]+)\]$} $port -> base index] && $base eq $name &&
              ($high < 0 || ($index >= $low && $index <= $high))} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "flow/pins.txt names $name, which is no port of the design."
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# PLACEMENT
set listed {}
set list_file [open $::env(PSEQ_ROOT)/flow/pins.txt]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set names [lassign $line edge from to]
  if {![dict exists $edge_layers $edge]} {
    utl::error FLW 902 "flow/pins.txt: no pins may stand on edge $edge."
  }
  set layers [dict get $edge_layers $edge]
  set ports {}
  foreach name $names {
    lappend ports {*}[pseq_port_bits $block $name]
  }

  if {$edge eq "west"} {
    set length $die_height
  } else {
    set length $die_width
  }
  set count [llength $ports]
  set step [expr {($to - $from) * $length / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set port [lindex $ports $i]
    if {[dict exists $listed $port]} {
      utl::error FLW 903 "flow/pins.txt lists $port twice."
    }
    dict set listed $port $edge
    set along [expr {$from * $length + ($i + 0.5) * $step}]
    set layer [lindex $layers [expr {$i % 2}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      south {
        set location [list $along 0]
        set size [list $width $pin_length]
      }
      north {
        set location [list $along $die_height]
        set size [list $width $pin_length]
      }
      west {
        set location [list 0 $along]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
}
close $list_file

# Every port must be on the list
foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    utl::error FLW 904 "Port [$bterm getName] is missing from flow/pins.txt."
  }
}
utl::info FLW 905 "Placed [dict size $listed] pins from flow/pins.txt."
