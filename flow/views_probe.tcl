# ARC PROBES
proc pseq_path {args} {
  set path_end [find_timing_paths {*}$args]
  if {[llength $path_end] != 1} {
    error "No single path for find_timing_paths $args."
  }
  return $path_end
}

proc pseq_ps {time} {
  return [format %.2f [sta::time_sta_ui $time]]
}

# Each arc as write_timing_model builds it: the output's arrival after the
# clk_dfi edge, and for an input the data delay less the capture clock
# latency plus setup, or the reverse plus hold. The abstract holds the late
# output arrival only, so the early one is recorded with no arc to match.
proc pseq_probe {output input} {
  set arcs {}
  foreach edge {rise fall} {
    foreach {kind delay} {output max output_early min} {
      set path_end [pseq_path -${edge}_to $output -path_delay $delay]
      dict set arcs "$kind $edge" [pseq_ps [$path_end data_arrival_time]]
    }
    foreach {kind delay} {setup max hold min} {
      set path_end [pseq_path -${edge}_from $input -path_delay $delay]
      if {![$path_end is_check]} {
        error "The $delay path from [get_full_name $input] ends at no register."
      }
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set clock [$path_end target_clk_delay]
      if {$kind eq "setup"} {
        set value [expr {$data - $clock + [$path_end margin]}]
      } else {
        set value [expr {$clock - $data + [$path_end margin]}]
      }
      dict set arcs "$kind $edge" [pseq_ps $value]
    }
  }
  return $arcs
}
