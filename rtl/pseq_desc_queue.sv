// Gray pointers and head register of one descriptor queue macro.
module pseq_desc_queue (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        write,
  output logic        full,
  output logic [5:0]  waddr,

  input  logic        rclk,
  input  logic        rclk_free,
  input  logic        rrst_n,
  output logic        read,
  output logic [5:0]  raddr,
  input  logic [63:0] rdata,
  output logic        desc_valid,
  output logic [63:0] desc_data,
  input  logic        desc_take,
  output logic [6:0]  level,
  output logic        busy
);

  // GRAY CODE
  function automatic logic [6:0] gray_of(input logic [6:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [6:0] index_of(input logic [6:0] gray);
    logic [6:0] index;
    index[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      index[bit_index] = index[bit_index+1] ^ gray[bit_index];
    end
    return index;
  endfunction

  // POINTERS
  logic [6:0]  windex_q;
  logic [6:0]  wgray_q;
  logic [6:0]  rgray_sync;
  logic [6:0]  rindex_q;
  logic [6:0]  rgray_q;
  logic [6:0]  wgray_sync;
  logic        empty;
  logic        head_valid_q;
  logic        read_pending_q;
  logic [63:0] head_data_q;
  logic [6:0]  level_q;

  // WRITE POINTER

  // A queue of 64 entries is full when the read pointer is 64 steps behind,
  // which in Gray code inverts the top two bits.
  assign full  = !wrst_n || (rgray_sync == (wgray_q ^ 7'h60));
  assign waddr = windex_q[5:0];

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      windex_q <= '0;
      wgray_q  <= '0;
    end else if (write) begin
      windex_q <= windex_q + 7'd1;
      wgray_q  <= gray_of(windex_q + 7'd1);
    end
  end

  pseq_sync #(.WIDTH(7)) u_sync_rgray (
    .clk (wclk),
    .d   (rgray_q),
    .q   (rgray_sync)
  );

  // READ POINTER AND HEAD

  assign empty = (wgray_sync == rgray_q);
  assign read  = rrst_n && !empty && !head_valid_q && !read_pending_q;
  assign raddr = rindex_q[5:0];

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      rindex_q       <= '0;
      rgray_q        <= '0;
      head_valid_q   <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read;
      if (read_pending_q) begin
        head_valid_q <= 1'b1;
      end
      if (head_valid_q && desc_take) begin
        head_valid_q <= 1'b0;
        rindex_q     <= rindex_q + 7'd1;
        rgray_q      <= gray_of(rindex_q + 7'd1);
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (read_pending_q) begin
      head_data_q <= rdata;
    end
  end

  pseq_sync #(.WIDTH(7)) u_sync_wgray (
    .clk (rclk_free),
    .d   (wgray_q),
    .q   (wgray_sync)
  );

  assign desc_valid = head_valid_q;
  assign desc_data  = head_data_q;
  always_ff @(posedge rclk_free) begin
    if (!rrst_n) begin
      level_q <= '0;
    end else begin
      level_q <= index_of(wgray_sync) - rindex_q;
    end
  end

  assign level      = level_q;
  assign busy       = rrst_n && (!empty || read_pending_q);

  // ASSERTIONS
  always @(posedge rclk) begin
    if (rrst_n) begin
      assert (level <= 7'd64)
        else $error("descriptor queue holds more than 64 entries");
      assert (!(desc_take && !head_valid_q))
        else $error("descriptor taken with no head presented");
    end
  end

endmodule
