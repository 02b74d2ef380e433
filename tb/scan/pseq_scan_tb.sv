`timescale 1ns / 1ps

module pseq_scan_tb;

  localparam int CHAINS     = 20;
  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW     = 128;  // compared bits that make a match unique

  // CHAIN CLOCKS
  // clk_dfi, clk_noc and pclk, with the chains each one shifts
  localparam logic [23:0] FIRST_CHAIN = {8'd19, 8'd15, 8'd0};
  localparam logic [23:0] LAST_CHAIN  = {8'd19, 8'd18, 8'd14};
  localparam logic [47:0] PHASE_PS    = {16'd2700, 16'd1300, 16'd0};

  int cycles = 0;
  logic [2:0] clocks = '0;
  logic [2:0] done = '0;
  logic [CHAINS-1:0] drive [3];

  bit   sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // DUT
  // Functional inputs stay open, because SE selects SI in every scan flop.
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  assign scan_in = drive[0] | drive[1] | drive[2];

  pseq dut (
    .clk_dfi   (clocks[0]),
    .clk_noc   (clocks[1]),
    .pclk      (clocks[2]),
    .rst_dfi_n (1'b1),
    .rst_noc_n (1'b1),
    .rst_apb_n (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT
  // Each chain gets its own xorshift stream. At every falling edge scan_out is
  // sampled first, and then the next bit goes out to scan_in.
  for (genvar domain = 0; domain < 3; domain++) begin : g_domain
    initial begin
      logic [63:0] state [CHAINS];

      drive[domain] = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
      end
      wait (cycles > 0);
      #(PHASE_PS[16 * domain +: 16] * 1ps);

      for (int t = 0; t < cycles; t++) begin
        for (int chain = FIRST_CHAIN[8 * domain +: 8]; chain <= LAST_CHAIN[8 * domain +: 8]; chain++) begin
          seen[chain][t] = scan_out[chain];
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 7;
          state[chain] ^= state[chain] << 17;
          sent[chain][t] = state[chain][0];
          drive[domain][chain] = state[chain][0];
        end
        #5ns clocks[domain] = 1'b1;
        #5ns clocks[domain] = 1'b0;
      end
      done[domain] = 1'b1;
    end
  end

  // LENGTHS
  // A chain of L flops inverts L times, so scan_out at cycle t carries the bit
  // sent at t - L, inverted when L is odd. The first L that holds over every
  // later cycle is the chain length.
  initial begin
    int length;
    bit match;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= WINDOW || cycles > MAX_CYCLES) begin
      $display("ERROR: +cycles must lie between %0d and %0d", WINDOW + 1, MAX_CYCLES);
      $finish;
    end
    wait (&done);

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int delay = 1; delay + WINDOW <= cycles && length == 0; delay++) begin
        match = 1'b1;
        for (int t = delay; t < cycles && match; t++) begin
          match = seen[chain][t] === (sent[chain][t - delay] ^ delay[0]);
        end
        if (match) begin
          length = delay;
        end
      end
      if (length > 0) begin
        $display("chain %0d length %0d", chain, length);
      end else begin
        $display("chain %0d no pattern", chain);
      end
    end
    $display("shift done after %0d cycles", cycles);
    $finish;
  end

endmodule
