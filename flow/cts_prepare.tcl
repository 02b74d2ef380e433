# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, so it is estimated on M5 and not with the
# platform's clock wire figure, which is nearly three times the resistance.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# MACRO CLOCK PINS
# Memory clock pins on clk_noc leave their nets before the tree is built and
# join the nearest leaf of the register tree afterwards. Pins on clk_dfi get a
# leaf of their own in the clk_dfi tree.
set dfi_nets [list clk_dfi]
foreach iterm [[$block findNet clk_dfi] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend dfi_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
set ::pseq_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] in $dfi_nets} {
      continue
    }
    lappend ::pseq_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 923 "Held [llength $::pseq_macro_clock_pins] macro clock pins off the tree."

source $::env(PSEQ_ROOT)/flow/clock_trunk.tcl

detailed_placement
