# MODE
# pseq_shift.sdc and pseq_flow.sdc set pseq_mode and source this file.
if {![info exists pseq_mode]} {
  set pseq_mode func
}

# CLOCKS
if {$pseq_mode eq "shift"} {
  set dfi_period 10000
  set noc_period 10000
  set apb_period 10000
} else {
  set dfi_period 1176
  set noc_period 1000
  set apb_period 10000
}

create_clock -name clk_dfi -period $dfi_period [get_ports clk_dfi]
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks clk_dfi]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk_dfi clk_noc pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional operation holds both at 0. In shift both are 1, so every clock gate
# passes the shift clock and the reset synchronizers are bypassed. STA passes no
# clock through a gate whose SE is held by case analysis, so in shift scan_en is
# a tester input like the others (see SCAN PORTS) and only test_mode is a case.
if {$pseq_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
}
if {$pseq_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The hand-off timing views are written without drivers, because the model
# would otherwise count the driving cell into every arc.
if {![info exists pseq_views] || !$pseq_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc pseq_ports {pattern direction} {
  return [get_ports -filter "direction == $direction" $pattern]
}

# clk_dfi: south to the PHY, north to the scheduler
set dfi_outside [at_mean_arrival clk_dfi]
set_input_delay {*}$dfi_outside -max 470 [pseq_ports dfi_* input]
set_input_delay {*}$dfi_outside -min 0 [pseq_ports dfi_* input]
set_output_delay {*}$dfi_outside -max 470 [pseq_ports dfi_* output]
set_output_delay {*}$dfi_outside -min 0 [pseq_ports dfi_* output]
set_input_delay {*}$dfi_outside -max 590 [get_ports sch_*]
set_input_delay {*}$dfi_outside -min 0 [get_ports sch_*]
set_output_delay {*}$dfi_outside -max 530 [get_ports fence_*]
set_output_delay {*}$dfi_outside -min 0 [get_ports fence_*]

# clk_noc: AXI slave
set noc_outside [at_mean_arrival clk_noc]
set_input_delay {*}$noc_outside -max 450 [pseq_ports axi_* input]
set_input_delay {*}$noc_outside -min 0 [pseq_ports axi_* input]
set_output_delay {*}$noc_outside -max 450 [pseq_ports axi_* output]
set_output_delay {*}$noc_outside -min 0 [pseq_ports axi_* output]

# pclk: APB slave
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [pseq_ports apb_* input]
set_input_delay {*}$apb_outside -min 0 [pseq_ports apb_* input]
set_output_delay {*}$apb_outside -max 5000 [pseq_ports apb_* output]
set_output_delay {*}$apb_outside -min 0 [pseq_ports apb_* output]

# RESETS
# Each reset is asserted asynchronously and only its release is timed, in the
# two-stage synchronizer of its own domain. The bound keeps the port-to-synchronizer
# wire short against that domain's period, and the hold check is cut because the
# synchronizer resolves a release that lands beside the clock edge. In shift the
# synchronizers are bypassed and the resets are ordinary tester inputs.
if {$pseq_mode eq "shift"} {
  set_input_delay {*}$dfi_outside -max [expr {$dfi_period / 2}] [get_ports rst_dfi_n]
  set_input_delay {*}$dfi_outside -min 0 [get_ports rst_dfi_n]
  set_input_delay {*}$noc_outside -max [expr {$noc_period / 2}] [get_ports rst_noc_n]
  set_input_delay {*}$noc_outside -min 0 [get_ports rst_noc_n]
  set_input_delay {*}$apb_outside -max [expr {$apb_period / 2}] [get_ports rst_apb_n]
  set_input_delay {*}$apb_outside -min 0 [get_ports rst_apb_n]

  set reset_stages {}
  foreach pin [all_registers -async_pins] {
    if {[regexp {^u_rst_(dfi|noc|apb)[./](meta|sync)_q.*/RESETN$} [get_full_name $pin]]} {
      lappend reset_stages $pin
    }
  }
  if {[llength $reset_stages] != 6} {
    error "[llength $reset_stages] reset synchronizer pins found, not 6"
  }
  # With test_mode high each synchronizer's output takes its port, so its own
  # two flops reach nothing and their release is not timed (make reset-bypass)
  set_false_path -from [get_ports {rst_dfi_n rst_noc_n rst_apb_n}] -to $reset_stages
} else {
  # Asynchronous release of rst_dfi_n into its synchronizer, bounded by the clk_dfi period
  set_max_delay $dfi_period -ignore_clock_latency -from [get_ports rst_dfi_n]
  # Release of rst_dfi_n lands at any phase of clk_dfi, so its hold check is cut
  set_false_path -hold -from [get_ports rst_dfi_n]
  # Asynchronous release of rst_noc_n into its synchronizer, bounded by the clk_noc period
  set_max_delay $noc_period -ignore_clock_latency -from [get_ports rst_noc_n]
  # Release of rst_noc_n lands at any phase of clk_noc, so its hold check is cut
  set_false_path -hold -from [get_ports rst_noc_n]
  # Asynchronous release of rst_apb_n into its synchronizer, bounded by the pclk period
  set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
  # Release of rst_apb_n lands at any phase of pclk, so its hold check is cut
  set_false_path -hold -from [get_ports rst_apb_n]
}

# SCAN PORTS
# Chains 0 to 14 shift on clk_dfi, 15 to 18 on clk_noc and 19 on pclk. The
# same budgets hold in every mode, because scan_out carries the last flop of a
# chain in functional operation too.
set scan_groups [list 0 14 $dfi_outside $dfi_period 15 18 $noc_outside $noc_period \
  19 19 $apb_outside $apb_period]
foreach {first last outside period} $scan_groups {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  set_input_delay {*}$outside -max [expr {$period / 2}] [get_ports $scan_inputs]
  set_input_delay {*}$outside -min 0 [get_ports $scan_inputs]
  set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports $scan_outputs]
  set_output_delay {*}$outside -min 0 [get_ports $scan_outputs]
}

# In shift the tester holds scan_en at 1 and changes it only between shift and
# capture. It is timed like the scan inputs, to SE pins in all three domains.
if {$pseq_mode eq "shift"} {
  set_input_delay {*}$dfi_outside -max [expr {$dfi_period / 2}] [get_ports scan_en]
  set_input_delay {*}$dfi_outside -min 0 [get_ports scan_en]
}

# The flow leaves scan_en free so that clock edges pass every gate and the
# scan links get hold repair. Its own paths get hold repair too, from the
# window that shift gives it. Their edges coincide at time 0 in every domain,
# as in shift. At the functional periods a setup check into clk_noc and pclk
# would meet the nearest edge of an unrelated clock.
if {$pseq_mode eq "flow"} {
  set_input_delay {*}$dfi_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$dfi_outside -min 0 [get_ports scan_en]
  # setup timed at sign-off in shift, and scan_en constant in func
  set_false_path -setup -from [get_ports scan_en]
}

# CROSSINGS
# Every crossing enters its destination through pseq_sync, whose first stage is
# meta_q. Each bound runs from the registers of the launching clock to those
# first stages, at the faster of the two periods, so that a Gray pointer changes
# at most one bit per sample. The hold checks are cut because the synchronizer
# resolves a sample taken beside the edge.
proc pseq_first_stages {clock} {
  set stages {}
  foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
    if {[string match {*meta_q*/D} [get_full_name $pin]]} {
      lappend stages $pin
    }
  }
  if {![llength $stages]} {
    error "no synchronizer first stage on $clock"
  }
  return $stages
}

# Registers of one clock whose names match a pattern
proc pseq_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock register matches $pattern"
  }
  return $found
}

set dfi_first_stages [pseq_first_stages clk_dfi]
set noc_first_stages [pseq_first_stages clk_noc]
set apb_first_stages [pseq_first_stages pclk]
set noc_dfi_bound [expr {min($noc_period, $dfi_period)}]
set apb_dfi_bound [expr {min($apb_period, $dfi_period)}]

# clk_noc Gray pointers and reset into clk_dfi synchronizers
set_max_delay $noc_dfi_bound -ignore_clock_latency -from [get_clocks clk_noc] -to $dfi_first_stages
# clk_noc into clk_dfi synchronizers: sampled asynchronously, so no hold check
set_false_path -hold -from [get_clocks clk_noc] -to $dfi_first_stages
# clk_dfi Gray pointers and reset into clk_noc synchronizers
set_max_delay $noc_dfi_bound -ignore_clock_latency -from [get_clocks clk_dfi] -to $noc_first_stages
# clk_dfi into clk_noc synchronizers: sampled asynchronously, so no hold check
set_false_path -hold -from [get_clocks clk_dfi] -to $noc_first_stages
# pclk request toggle and reset into clk_dfi synchronizers
set_max_delay $apb_dfi_bound -ignore_clock_latency -from [get_clocks pclk] -to $dfi_first_stages
# pclk into clk_dfi synchronizers: sampled asynchronously, so no hold check
set_false_path -hold -from [get_clocks pclk] -to $dfi_first_stages
# clk_dfi acknowledge toggle and reset into pclk synchronizers
set_max_delay $apb_dfi_bound -ignore_clock_latency -from [get_clocks clk_dfi] -to $apb_first_stages
# clk_dfi into pclk synchronizers: sampled asynchronously, so no hold check
set_false_path -hold -from [get_clocks clk_dfi] -to $apb_first_stages

# QUALIFIED DATA
# FIFO entries (g_entry data_q) are read on the other clock only after the
# write pointer that covers them has passed its synchronizer, two destination
# edges later. The APB request fields (hold_*_q) and the response (resp_*_q)
# stand still while the toggle that announces them is synchronized. Each is
# bounded like the pointers, and none needs a hold check.
set noc_entries [pseq_registers clk_noc {*g_entry*data_q*}]
set dfi_entries [pseq_registers clk_dfi {*g_entry*data_q*}]
set apb_request [pseq_registers pclk {*u_csr*hold_*}]
set dfi_response [pseq_registers clk_dfi {*u_csr*resp_*}]

# clk_noc FIFO entries read on clk_dfi
set_max_delay $noc_dfi_bound -ignore_clock_latency -from $noc_entries -to [get_clocks clk_dfi]
# clk_noc FIFO entries are stable when clk_dfi samples them, so no hold check
set_false_path -hold -from $noc_entries -to [get_clocks clk_dfi]
# clk_dfi FIFO entries read on clk_noc
set_max_delay $noc_dfi_bound -ignore_clock_latency -from $dfi_entries -to [get_clocks clk_noc]
# clk_dfi FIFO entries are stable when clk_noc samples them, so no hold check
set_false_path -hold -from $dfi_entries -to [get_clocks clk_noc]
# APB request fields held on pclk and read on clk_dfi
set_max_delay $apb_dfi_bound -ignore_clock_latency -from $apb_request -to [get_clocks clk_dfi]
# APB request fields are stable when clk_dfi samples them, so no hold check
set_false_path -hold -from $apb_request -to [get_clocks clk_dfi]
# Register response held on clk_dfi and read on pclk
set_max_delay $apb_dfi_bound -ignore_clock_latency -from $dfi_response -to [get_clocks pclk]
# Register response is stable when pclk samples it, so no hold check
set_false_path -hold -from $dfi_response -to [get_clocks pclk]
