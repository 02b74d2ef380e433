// Shows that a reset synchronizer's flops reach no output while test_mode is high.
module pseq_reset_bypass #(
  parameter bit CHECKED_MODE = 1'b1  // test_mode value under which the bypass is asserted
) (
  input logic clk,
  input logic rst_n_in,
  input logic test_mode
);

  logic rst_n_out;

  pseq_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // The output follows the port whatever the flops hold
  always_comb begin
    if (test_mode == CHECKED_MODE) begin
      assert (rst_n_out == rst_n_in);
    end
  end

endmodule
