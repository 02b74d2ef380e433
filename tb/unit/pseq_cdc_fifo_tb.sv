`timescale 1ns / 1ps

module pseq_cdc_fifo_check #(
  parameter int  ENTRIES      = 4,
  parameter bit  GATED        = 1'b0,
  parameter bit  REGISTERED   = 1'b0,
  parameter real WRITE_PERIOD = 1.0,
  parameter real READ_PERIOD  = 1.176,
  parameter real READ_PHASE   = 0.3,
  parameter bit  CHECK_RATE   = 1'b0,
  parameter int  SEED         = 1
) (
  output logic done,
  output int   errors
);

  localparam int WIDTH     = 32;
  localparam int RANDOM    = 400;
  localparam int STREAM    = 300;
  localparam int LW        = $clog2(ENTRIES + 1);

  // CLOCKS
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  always #(WRITE_PERIOD / 2.0) wclk = !wclk;

  initial begin
    #(READ_PHASE);
    forever #(READ_PERIOD / 2.0) rclk = !rclk;
  end

  // DUT
  logic             wrst_n = 1'b0;
  logic             rrst_n = 1'b0;
  logic             w_valid = 1'b0;
  logic             w_ready;
  logic [WIDTH-1:0] w_data = '0;
  logic [LW-1:0]    w_level;
  logic             r_valid;
  logic             r_ready = 1'b0;
  logic [WIDTH-1:0] r_data;
  logic [LW-1:0]    r_level;

  pseq_cdc_fifo #(
    .WIDTH   (WIDTH),
    .ENTRIES       (ENTRIES),
    .GATED         (GATED),
    .READ_REGISTER (REGISTERED)
  ) dut (
    .wclk      (wclk),
    .wclk_free (wclk),
    .wrst_n    (wrst_n),
    .scan_en   (1'b0),
    .w_valid   (w_valid),
    .w_ready   (w_ready),
    .w_data    (w_data),
    .w_level   (w_level),
    .rclk      (rclk),
    .rclk_free (rclk),
    .rrst_n    (rrst_n),
    .r_valid   (r_valid),
    .r_ready   (r_ready),
    .r_data    (r_data),
    .r_level   (r_level)
  );

  function automatic logic [WIDTH-1:0] word(input int generation, input int number);
    logic [15:0] tag;
    tag = {generation[3:0], number[11:0]};
    return {tag, tag ^ 16'hA5C3};
  endfunction

  // SCENARIO CONTROL
  int  generation   = 0;
  int  write_count  = 0;
  int  read_count   = 0;
  int  write_target = 0;
  int  read_target  = 0;
  bit  write_random = 1'b1;
  bit  read_random  = 1'b1;
  int  wrap_writes  = 0;
  int  wrap_reads   = 0;
  int  stream_reads = 0;
  int  bubbles      = 0;
  bit  measuring    = 1'b0;
  int  unsigned wseed = SEED;
  int  unsigned rseed = SEED * 7 + 3;

  initial begin
    done   = 1'b0;
    errors = 0;
  end

  // WRITER
  always @(posedge wclk) begin
    if (w_valid && w_ready) begin
      write_count = write_count + 1;
    end
    wseed = $urandom(wseed);
    if (wrst_n && write_count < write_target && (!write_random || (wseed % 10) < 7)) begin
      w_valid <= 1'b1;
      w_data  <= word(generation, write_count);
    end else begin
      w_valid <= 1'b0;
      w_data  <= 'x;
    end
  end

  // READER
  always @(posedge rclk) begin
    if (r_valid && r_ready) begin
      if (r_data !== word(generation, read_count)) begin
        $error("depth %0d: read %0d gave %h, expected %h", ENTRIES, read_count, r_data,
               word(generation, read_count));
        errors = errors + 1;
      end
      read_count = read_count + 1;
    end
    if (measuring) begin
      stream_reads = stream_reads + 1;
      if (!(r_valid && r_ready)) begin
        bubbles = bubbles + 1;
      end
    end
  end

  always @(posedge rclk) begin
    rseed = $urandom(rseed);
    r_ready <= rrst_n && read_count < read_target && (!read_random || (rseed % 10) < 6);
  end

  // POINTER STEPS
  // Every edge moves the Gray pointer by exactly one bit on a transfer and
  // leaves it alone otherwise, including the wrap from the last state.
  logic [$bits(dut.wgray_q)-1:0] wgray_seen;
  logic [$bits(dut.rgray_q)-1:0] rgray_seen;
  logic                          wlap_seen;
  logic                          rlap_seen;
  logic                          write_seen = 1'b0;
  logic                          read_seen  = 1'b0;

  always @(posedge wclk) begin
    if (wrst_n && write_seen !== 1'bx) begin
      if ($countones(dut.wgray_q ^ wgray_seen) != (write_seen ? 1 : 0)) begin
        $error("depth %0d: write pointer %b -> %b on a %s edge", ENTRIES, wgray_seen, dut.wgray_q,
               write_seen ? "write" : "idle");
        errors = errors + 1;
      end
      if (dut.wlap_q != wlap_seen) begin
        wrap_writes = wrap_writes + 1;
      end
    end
    wgray_seen = dut.wgray_q;
    wlap_seen  = dut.wlap_q;
    write_seen = wrst_n && w_valid && w_ready;
  end

  always @(posedge rclk) begin
    if (rrst_n && read_seen !== 1'bx) begin
      if ($countones(dut.rgray_q ^ rgray_seen) != (read_seen ? 1 : 0)) begin
        $error("depth %0d: read pointer %b -> %b on a %s edge", ENTRIES, rgray_seen, dut.rgray_q,
               read_seen ? "read" : "idle");
        errors = errors + 1;
      end
      if (dut.rlap_q != rlap_seen) begin
        wrap_reads = wrap_reads + 1;
      end
    end
    rgray_seen = dut.rgray_q;
    rlap_seen  = dut.rlap_q;
    read_seen  = rrst_n && dut.read;
  end

  // SEQUENCE
  task automatic run_until(input int writes, input int reads);
    write_target = writes;
    read_target  = reads;
    while (read_count < reads) begin
      @(posedge rclk);
    end
  endtask

  initial begin
    #20;
    wrst_n = 1'b1;
    #3.3;
    rrst_n = 1'b1;

    // Random stalls on both sides
    run_until(RANDOM, RANDOM);

    // Both sides flushed by a reset with leftovers in flight
    write_target = RANDOM + 5;
    read_target  = RANDOM;
    #15;
    wrst_n = 1'b0;
    #2.1;
    rrst_n = 1'b0;
    #12;
    generation  = 1;
    write_count = 0;
    read_count  = 0;
    #5;
    rrst_n = 1'b1;
    #4.4;
    wrst_n = 1'b1;
    run_until(RANDOM / 2, RANDOM / 2);

    // Full rate stream
    write_random = 1'b0;
    read_random  = 1'b0;
    write_target = RANDOM / 2 + STREAM;
    read_target  = RANDOM / 2 + STREAM;
    while (read_count < RANDOM / 2 + 40) begin
      @(posedge rclk);
    end
    measuring = 1'b1;
    while (read_count < RANDOM / 2 + STREAM - 40) begin
      @(posedge rclk);
    end
    measuring = 1'b0;
    run_until(RANDOM / 2 + STREAM, RANDOM / 2 + STREAM);

    repeat (20) @(posedge rclk);
    if (r_valid) begin
      $error("depth %0d: data left after the last read", ENTRIES);
      errors = errors + 1;
    end
    if (wrap_writes < 4 || wrap_reads < 4) begin
      $error("depth %0d: only %0d write and %0d read wraps", ENTRIES, wrap_writes, wrap_reads);
      errors = errors + 1;
    end
    if (CHECK_RATE && bubbles != 0) begin
      $error("depth %0d: %0d empty read cycles in a full-rate stream of %0d", ENTRIES, bubbles,
             stream_reads);
      errors = errors + 1;
    end
    $display("depth %0d gated %0d registered %0d write %.3f ns read %.3f ns: stream rate %0d/%0d, wraps %0d/%0d, errors %0d",
             ENTRIES, GATED, REGISTERED, WRITE_PERIOD, READ_PERIOD, stream_reads - bubbles, stream_reads,
             wrap_writes, wrap_reads, errors);
    done = 1'b1;
  end

endmodule

module pseq_cdc_fifo_tb;

  localparam int CASES = 15;

  logic [CASES-1:0] done;
  int               errors [CASES];

  // NOC TO DFI DIRECTION
  for (genvar depth = 2; depth <= 6; depth++) begin : g_fast_write
    pseq_cdc_fifo_check #(
      .ENTRIES      (depth),
      .GATED        (1'b1),
      .WRITE_PERIOD (1.0),
      .READ_PERIOD  (1.176),
      .READ_PHASE   (0.1 * depth),
      .CHECK_RATE   (depth == 6),
      .SEED         (depth)
    ) u_check (
      .done   (done[depth-2]),
      .errors (errors[depth-2])
    );
  end

  // SLOW WRITER, FAST READER
  for (genvar depth = 2; depth <= 6; depth++) begin : g_slow_write
    pseq_cdc_fifo_check #(
      .ENTRIES      (depth),
      .GATED        (1'b0),
      .WRITE_PERIOD (1.313),
      .READ_PERIOD  (0.917),
      .READ_PHASE   (0.07 * depth),
      .CHECK_RATE   (1'b0),
      .SEED         (depth + 40)
    ) u_check (
      .done   (done[depth+3]),
      .errors (errors[depth+3])
    );
  end

  // DFI TO NOC DIRECTION, REGISTERED READ
  for (genvar depth = 2; depth <= 6; depth++) begin : g_registered_read
    pseq_cdc_fifo_check #(
      .ENTRIES      (depth),
      .GATED        (1'b0),
      .REGISTERED   (1'b1),
      .WRITE_PERIOD (1.176),
      .READ_PERIOD  (1.0),
      .READ_PHASE   (0.09 * depth),
      .CHECK_RATE   (1'b0),
      .SEED         (depth + 80)
    ) u_check (
      .done   (done[depth+8]),
      .errors (errors[depth+8])
    );
  end

  initial begin
    int failed;
    fork
      wait (&done);
      #20000;
    join_any
    failed = 0;
    for (int index = 0; index < CASES; index++) begin
      if (!done[index] || errors[index] != 0) begin
        failed++;
      end
    end
    if (!(&done)) begin
      $display("watchdog: %b of the cases finished", done);
    end
    $display("%0d passed, %0d failed", CASES - failed, failed);
    if (failed != 0) begin
      $fatal(1, "crossing FIFO unit test failed");
    end
    $finish;
  end

endmodule
