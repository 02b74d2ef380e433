// Behavioural model of the kit's ICGx2_ASAP7_75t_R clock gate.
// Icarus cannot read the kit's cell model (ifnone on an edge-sensitive path),
// so this one stands in for it in the four-state reset simulation.
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
