# GLOBAL ROUTE LAYERS
# Over the memory columns only M5 to M7 are free, so every wire that crosses a
# column east-west runs on M6. The intake's fill and read-return buses cross
# the three pseudo-channel 0 columns there, on top of that pseudo-channel's own
# tile traffic. M6 runs straight over the macros with no pins to reach, so it
# is derated by 2%, and M4, the horizontal layer of the middle channel, by 15%.
# At 10% on M6 alone, 3,574 overflow units stayed over those columns in run
# R1. On the placed design of run R2a, 2% and 30 congestion rounds left one.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.02
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK WIRES
# The tree builder's double-spacing rule on the clock root nets makes the
# global router give them up one at a time, each after a full set of
# congestion rounds. They route at the default rule from the start. The
# clk_dfi trunk keeps its own rule, which covers M6 and M7 only.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "pseq_trunk"} {
    $net setNonDefaultRule NULL
  }
}
