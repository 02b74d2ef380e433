`timescale 1ns / 1ps

module phy_model #(
  parameter int PC = 0
) (
  input logic clk,
  input int cycle,
  input logic [12:0] dfi_col_ph0,
  input logic [12:0] dfi_col_ph1,
  output logic [255:0] rddata,
  output logic [1:0] rddata_valid
);
  import pseq_tb_pkg::*;

  logic [127:0] beats[longint];
  int bursts = 0;
  bit quiet;  // +phy_quiet, hold rddata between beats

  initial begin
    quiet = $test$plusargs("phy_quiet");
    rddata = '0;
    rddata_valid = '0;
  end

  // Every burst carries its channel and number in the top word, so two bursts never look alike.
  function automatic logic [127:0] burst_beat(int number, int half);
    return {4'(PC), 1'(half), 27'(number), $urandom, $urandom, $urandom};
  endfunction

  // The random words are drawn in both settings, so +phy_quiet leaves the
  // random sequence of the rest of the bench unchanged.
  always @(posedge clk) begin
    automatic int next = cycle + 1;
    automatic logic [255:0] data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    automatic logic [1:0] valid = '0;
    automatic logic [12:0] cols[2] = '{dfi_col_ph0, dfi_col_ph1};

    for (int phase = 0; phase < 2; phase++) begin
      if (dfi_powered_up && cols[phase][12:11] == COL_RD) begin
        automatic longint tck = 2 * longint'(cycle + read_latency) + phase;
        if (beats.exists(tck) || beats.exists(tck + 1))
          fail($sformatf("pc%0d PHY: read burst of the RD at cycle %0d phase %0d overlaps an earlier burst", PC, cycle, phase));
        beats[tck] = burst_beat(bursts, 0);
        beats[tck + 1] = burst_beat(bursts, 1);
        bursts++;
      end
    end

    for (int phase = 0; phase < 2; phase++) begin
      automatic longint tck = 2 * longint'(next) + phase;
      if (beats.exists(tck)) begin
        data[128 * phase +: 128] = beats[tck];
        valid[phase] = 1;
        beats.delete(tck);
      end else if (quiet) begin
        data[128 * phase +: 128] = rddata[128 * phase +: 128];
      end
    end

    #0.1;
    rddata = data;
    rddata_valid = valid;
  end

endmodule
