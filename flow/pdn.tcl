# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7 beside the signals, and M8 and M9 for
# supply only. The block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only east-west layer over the memory columns, so its straps are
# 0.160 um wide, the allowed width below 0.288 um. At 0.288 um they took
# 12% of its tracks there (run R2a).
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
# M8 runs at the M6 pitch, so that a bump anywhere on an M9 strap is within
# 3.8 um of an M8 crossing. The static drop carries the run of M9 (0.25 ohm a
# um) from a bump to its crossing, and with M8 every 21.6 um the VSS drop went
# from 2.9% to 6.7% when the bump rows moved 2.5 um north (trial Q2).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0

# The deck wants the V6 and V8 cuts further apart than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The memories have their supply pins on M4. M5 straps cross them and meet the
# core M6 straps above.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ne "fakeregfile_64x64" && [lsearch -exact $memory_masters $master] < 0} {
    lappend memory_masters $master
  }
}
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# QUEUE GRID
# Each descriptor queue draws 3.8 mW at the workload on an 8.4 um wide macro,
# the densest load of the block, so its M5 straps are four times as close.
define_pdn_grid -name queues -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.4
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
