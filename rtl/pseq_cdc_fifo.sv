// Two-clock FIFO with Gray-coded pointers.
module pseq_cdc_fifo #(
  parameter int WIDTH   = 8,
  parameter int ENTRIES = 4,
  parameter bit GATED   = 1'b0,
  parameter bit READ_REGISTER = 1'b0
) (
  input  logic                         wclk,
  input  logic                         wclk_free,
  input  logic                         wrst_n,
  input  logic                         scan_en,
  input  logic                         w_valid,
  output logic                         w_ready,
  input  logic [WIDTH-1:0]             w_data,
  output logic [$clog2(ENTRIES+1)-1:0] w_level,

  input  logic                         rclk,
  input  logic                         rclk_free,
  input  logic                         rrst_n,
  output logic                         r_valid,
  input  logic                         r_ready,
  output logic [WIDTH-1:0]             r_data,
  output logic [$clog2(ENTRIES+1)-1:0] r_level
);

  // A pointer walks 2*ENTRIES states along the middle codes of the reflected
  // Gray code of the next power of two. The first and last of those codes
  // differ only in the top bit, so the wrap is a one-bit step as well.
  localparam int STATES     = 2 * ENTRIES;
  localparam int PW         = $clog2(STATES);
  localparam int OFFSET     = ((1 << PW) - STATES) / 2;
  localparam int AW         = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int LW         = $clog2(ENTRIES + 1);
  localparam int LAST       = ENTRIES - 1;

  // GRAY CODE
  function automatic logic [PW-1:0] gray_of(input logic lap, input logic [AW-1:0] addr);
    logic [PW-1:0] code;
    code = PW'(addr) + PW'(OFFSET) + (lap ? PW'(ENTRIES) : '0);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PW:0] index_of(input logic [PW-1:0] gray);
    logic [PW-1:0] code;
    code[PW-1] = gray[PW-1];
    for (int bit_index = PW - 2; bit_index >= 0; bit_index--) begin
      code[bit_index] = code[bit_index+1] ^ gray[bit_index];
    end
    return (PW+1)'(code) - (PW+1)'(OFFSET);
  endfunction

  function automatic logic [PW:0] index_here(input logic lap, input logic [AW-1:0] addr);
    return (PW+1)'(addr) + (lap ? (PW+1)'(ENTRIES) : '0);
  endfunction

  function automatic logic [LW-1:0] distance(input logic [PW:0] ahead, input logic [PW:0] behind);
    logic [PW+1:0] diff;
    diff = {1'b0, ahead} - {1'b0, behind};
    if (ahead < behind) begin
      diff = diff + (PW+2)'(STATES);
    end
    return diff[LW-1:0];
  endfunction

  // POINTERS
  logic [WIDTH-1:0] entries [ENTRIES];
  logic [AW-1:0] waddr_q;
  logic          wlap_q;
  logic [PW-1:0] wgray_q;
  logic [PW-1:0] wfull_gray_q;
  logic [PW-1:0] rgray_sync;
  logic [AW-1:0] waddr_next;
  logic          wlap_next;
  logic [PW-1:0] wgray_next;
  logic          write;
  logic [AW-1:0] raddr_q;
  logic          rlap_q;
  logic [PW-1:0] rgray_q;
  logic [PW-1:0] wgray_sync;
  logic [AW-1:0] raddr_next;
  logic          rlap_next;
  logic [PW-1:0] rgray_next;
  logic          read;
  logic [PW-1:0] wgray_step;
  logic [PW-1:0] rgray_step;

  // WRITE SIDE

  assign w_ready = wrst_n && (rgray_sync != wfull_gray_q);
  assign write   = w_valid && w_ready;

  always_comb begin
    waddr_next = waddr_q;
    wlap_next  = wlap_q;
    if (write) begin
      if (waddr_q == AW'(LAST)) begin
        waddr_next = '0;
        wlap_next  = !wlap_q;
      end else begin
        waddr_next = waddr_q + 1'b1;
      end
    end
  end

  assign wgray_next = gray_of(wlap_next, waddr_next);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      waddr_q      <= '0;
      wlap_q       <= 1'b0;
      wgray_q      <= gray_of(1'b0, '0);
      wfull_gray_q <= gray_of(1'b1, '0);
    end else begin
      waddr_q      <= waddr_next;
      wlap_q       <= wlap_next;
      wgray_q      <= wgray_next;
      wfull_gray_q <= gray_of(!wlap_next, waddr_next);
    end
  end

  assign w_level = distance(index_here(wlap_q, waddr_q), index_of(rgray_sync));

  pseq_sync #(.WIDTH(PW)) u_sync_rgray (
    .clk (wclk_free),
    .d   (rgray_q),
    .q   (rgray_sync)
  );

  // STORAGE

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] data_q;

    assign load           = write && (waddr_q == AW'(entry));
    assign entries[entry] = data_q;

    if (GATED) begin : g_gated
      logic entry_clk;

      pseq_clock_gate u_cg (
        .clk     (wclk),
        .enable  (load),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= w_data;
      end
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      always_ff @(posedge wclk) begin
        if (load) begin
          data_q <= w_data;
        end
      end
    end
  end

  // READ SIDE
  logic head_valid;

  assign head_valid = rrst_n && (wgray_sync != rgray_q);

  if (READ_REGISTER) begin : g_read_register
    // The head moves into an output register whenever that register is empty
    // or being read, so the read select and the wide mux end in a register
    // beside the storage and the reader sees a plain register. The register
    // is gated on the read clock, which must be clk_noc. r_level does not
    // count it.
    logic             out_valid_q;
    logic             out_clk;
    logic [WIDTH-1:0] out_data_q;

    assign read = head_valid && (!out_valid_q || r_ready);

    always_ff @(posedge rclk) begin
      if (!rrst_n) begin
        out_valid_q <= 1'b0;
      end else if (read) begin
        out_valid_q <= 1'b1;
      end else if (r_ready) begin
        out_valid_q <= 1'b0;
      end
    end

    pseq_clock_gate u_cg_out (
      .clk     (rclk),
      .enable  (read),
      .scan_en (scan_en),
      .gclk    (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data_q <= entries[raddr_q];
    end

    assign r_valid = rrst_n && out_valid_q;
    assign r_data  = out_data_q;
  end else begin : g_read_direct
    assign r_valid = head_valid;
    assign read    = r_valid && r_ready;
    assign r_data  = entries[raddr_q];
  end

  always_comb begin
    raddr_next = raddr_q;
    rlap_next  = rlap_q;
    if (read) begin
      if (raddr_q == AW'(LAST)) begin
        raddr_next = '0;
        rlap_next  = !rlap_q;
      end else begin
        raddr_next = raddr_q + 1'b1;
      end
    end
  end

  assign rgray_next = gray_of(rlap_next, raddr_next);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      raddr_q <= '0;
      rlap_q  <= 1'b0;
      rgray_q <= gray_of(1'b0, '0);
    end else begin
      raddr_q <= raddr_next;
      rlap_q  <= rlap_next;
      rgray_q <= rgray_next;
    end
  end

  assign r_level = distance(index_of(wgray_sync), index_here(rlap_q, raddr_q));

  pseq_sync #(.WIDTH(PW)) u_sync_wgray (
    .clk (rclk_free),
    .d   (wgray_q),
    .q   (wgray_sync)
  );

  // ASSERTIONS
  assign wgray_step = wgray_next ^ wgray_q;
  assign rgray_step = rgray_next ^ rgray_q;

  always @(posedge wclk) begin
    if (wrst_n) begin
      assert ((wgray_step & (wgray_step - 1'b1)) == '0)
        else $error("write pointer step changes more than one bit");
    end
  end

  always @(posedge rclk) begin
    if (rrst_n) begin
      assert ((rgray_step & (rgray_step - 1'b1)) == '0)
        else $error("read pointer step changes more than one bit");
    end
  end

endmodule
