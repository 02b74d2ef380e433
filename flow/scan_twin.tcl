# Scan twin of a plain flop master, or an empty string. SDFHx1 to x3 match
# DFFHQNx1 to x3 in footprint and output polarity (both have QN only).
proc pseq_scan_twin {master_name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${vt}"
}
