// Owner of every outstanding DRAM read, oldest first.
module pseq_owner_queue (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  logic push_pim,
  input  logic pop,
  output logic pop_pim,

  output logic full,
  output logic pim_pending,
  output logic overflow
);

  logic [31:0] owner_q;          // oldest in bit 0
  logic [5:0]  count_q;
  logic [5:0]  pim_count_q;
  logic        full_q;
  logic        pim_pending_q;
  logic        overflow_q;

  logic        head_pim;
  logic        popped;
  logic        pim_popped;
  logic        room;
  logic        pushed;
  logic [5:0]  count_kept;
  logic [5:0]  pim_count_kept;
  logic [31:0] shifted;

  // ACCEPT AND RETIRE
  // A burst that returns with nothing recorded retires nothing. A read that
  // meets a full queue is still recorded when a burst retires in that cycle.
  // The push comes late in the cycle, so it only selects between values
  // prepared from registers.
  assign head_pim       = owner_q[0];
  assign popped         = pop && count_q != 6'd0;
  assign pim_popped     = popped && head_pim;
  assign room           = !full_q || popped;
  assign pushed         = push && room;
  assign count_kept     = count_q - {5'd0, popped};
  assign pim_count_kept = pim_count_q - {5'd0, pim_popped};
  assign shifted        = {1'b0, owner_q[31:1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (pushed && count_kept == 6'(i)) begin
        owner_q[i] <= push_pim;
      end else if (popped) begin
        owner_q[i] <= shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q       <= 6'd0;
      pim_count_q   <= 6'd0;
      full_q        <= 1'b0;
      pim_pending_q <= 1'b0;
      overflow_q    <= 1'b0;
    end else begin
      count_q       <= pushed ? count_kept + 6'd1 : count_kept;
      pim_count_q   <= (pushed && push_pim) ? pim_count_kept + 6'd1 : pim_count_kept;
      full_q        <= pushed ? count_kept == 6'd31 : count_kept == 6'd32;
      pim_pending_q <= (pushed && push_pim) || pim_count_kept != 6'd0;
      overflow_q    <= push && !room;
    end
  end

  assign pop_pim     = pim_popped;
  assign full        = full_q;
  assign pim_pending = pim_pending_q;
  assign overflow    = overflow_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (push && push_pim) assert (!full_q) else $error("sequencer read with 32 outstanding");
      assert (count_q <= 6'd32) else $error("owner queue count beyond 32");
      assert (pim_count_q <= count_q) else $error("more sequencer reads than reads");
    end
  end

endmodule
