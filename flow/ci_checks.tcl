source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PSEQ_DB)

set mode $::env(PSEQ_MODE)
set failures 0

proc ci_fail {message} {
  upvar #0 failures failures
  incr failures
  puts "CI FAIL: $message"
}

if {$mode eq "grid"} {
  # SUPPLY GRID
  # Needs legal placement, so it runs on the detailed-placed database only.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      ci_fail "check_power_grid $net: $message"
    }
  }
  if {$failures} {
    puts "CI: $failures failures in the supply grid"
    exit 1
  }
  puts "CI: supply grid clean"
  exit
}

# UNMATCHED NAMES
# While the SDC is read, every query must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
set sdc_file [file join $::env(PSEQ_ROOT) constraints pseq_$mode.sdc]
if {[catch {read_sdc $sdc_file} message]} {
  ci_fail "$sdc_file: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ci_$command $command
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# A case of its own, read after the mode's SDC, shows that the checks below fail.
if {[info exists ::env(PSEQ_SDC_EXTRA)] && $::env(PSEQ_SDC_EXTRA) ne ""} {
  read_sdc $::env(PSEQ_SDC_EXTRA)
}

# UNCLOCKED REGISTERS
# Every register clock pin must see a clock edge in every mode. OpenSTA passes
# no edge through a clock gate whose enable or test enable is held at 1 by case
# analysis, and the registers behind it keep their clock in all_registers.
sta::worst_slack_cmd max
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend unclocked [get_full_name $pin]
  }
}
if {![llength $clock_pins]} {
  ci_fail "no register clock pin found in mode $mode"
} elseif {[llength $unclocked]} {
  ci_fail "[llength $unclocked] of [llength $clock_pins] register clock pins unclocked in mode $mode, such as [lindex $unclocked 0]"
} else {
  puts "CI: all [llength $clock_pins] register clock pins clocked in mode $mode"
}

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
  -generated_clocks
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    ci_fail "check_setup ($mode): $line"
  }
}

sta::redirect_string_begin
report_checks -unconstrained -path_delay max -format end -group_path_count 1
set timing_report [sta::redirect_string_end]
puts $timing_report
if {![regexp {Slack} $timing_report]} {
  ci_fail "report_checks ($mode) gave no path"
}

if {$mode eq "flow"} {
  # MACROS
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      ci_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      ci_fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      ci_fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        ci_fail "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 16} {
    ci_fail "found [llength $macros] macros, not 16"
  }

  # SUPPLY PINS
  global_connect
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    ci_fail "$floating supply pins are on no net"
  }
}

if {$failures} {
  puts "CI: $failures failures in mode $mode"
  exit 1
}
puts "CI: mode $mode clean"
