// Two-way select kept apart in synthesis for the late handshake inputs.
(* keep_hierarchy *)
module pseq_fence_select #(
  parameter int unsigned Width = 1
) (
  input  logic             pick_zero,
  input  logic             pick_one,
  input  logic [Width-1:0] zero,
  input  logic [Width-1:0] one,
  output logic [Width-1:0] picked
);

  // Synthesis does not know that the select arrives late and would fold it
  // back into the logic ahead of it, so the select has a module of its own.
  // Both polarities come in as ports, so each bit maps to one AND-OR gate.
  // The parent drives pick_zero as the inverse of pick_one.
  assign picked = ({Width{pick_zero}} & zero) | ({Width{pick_one}} & one);

endmodule
