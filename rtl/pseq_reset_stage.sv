// Registered copy of the synchronized resets for one pseudo-channel.
(* keep_hierarchy *)
module pseq_reset_stage (
  input  logic clk,
  input  logic rst_n_in,
  input  logic peer_rst_in,
  output logic rst_n,
  output logic peer_rst
);

  always_ff @(posedge clk) begin
    rst_n    <= rst_n_in;
    peer_rst <= peer_rst_in;
  end

endmodule
