// Tile and result buffers of one pseudo-channel, with the read-data owner queue.
module pseq_tile (
  input  logic         clk,
  input  logic         clk_free,
  input  logic         rst_n,

  input  logic         start,
  input  logic         start_half,
  input  logic         start_results,
  input  logic         start_result_half,

  input  logic         fill_valid,
  input  logic         fill_half,
  input  logic [6:0]   fill_line,
  input  logic [255:0] fill_a_data,
  input  logic [255:0] fill_b_data,

  input  logic         wr_issue,
  input  logic [6:0]   wr_issue_line,
  input  logic [3:0]   cfg_twl,
  output logic         pim_wrdata_valid,
  output logic [255:0] pim_wrdata,

  input  logic         rd_issue,
  input  logic         rd_issue_pim,
  input  logic [1:0]   rdcap_valid,
  input  logic [255:0] rdcap_data,
  output logic         reads_full,
  output logic         pim_reads_pending,
  output logic         read_overflow,

  input  logic         rd_req_valid,
  input  logic [5:0]   rd_req_line,
  output logic         rd_req_ready,
  output logic         rd_resp_valid,
  output logic [255:0] rd_resp_data,

  output logic         pim_writes_pending,
  output logic         results_pending,
  output logic         busy
);

  // DESCRIPTOR
  logic       half_q;
  logic       results_q;
  logic       result_half_q;
  logic [4:0] result_index_q;
  logic       burst_done;
  logic       burst_pim;

  always_ff @(posedge clk_free) begin
    if (start) begin
      half_q        <= start_half;
      results_q     <= start_results;
      result_half_q <= start_result_half;
    end
  end

  always_ff @(posedge clk_free) begin
    if (!rst_n || start) begin
      result_index_q <= 5'd0;
    end else if (burst_pim) begin
      result_index_q <= result_index_q + 5'd1;
    end
  end

  // WRITE-DATA REQUESTS
  // The macro read for a WR is launched cfg_twl - 3 cycles after wr_issue, so
  // that the data register after the macro brings the data out exactly
  // cfg_twl cycles after wr_issue. cfg_twl is at least 4, so at least one
  // delay stage is in use.
  localparam int DELAY_STAGES = 12;

  logic [DELAY_STAGES-1:0] delay_valid_q;
  logic [7:0]              delay_data_q [DELAY_STAGES];   // {half, line}
  logic [DELAY_STAGES-1:0] delay_used;
  logic [DELAY_STAGES-1:0] delay_tap;
  logic [3:0]              tap;
  logic                    request_valid;
  logic [7:0]              request;

  assign tap = cfg_twl - 4'd3;

  for (genvar i = 0; i < DELAY_STAGES; i++) begin : g_delay_taps
    assign delay_used[i] = 32'(tap) > i;
    assign delay_tap[i]  = 32'(tap) == i + 1;
  end

  // The select is static, so it is an AND-OR over the stages.
  always_comb begin
    request_valid = 1'b0;
    request       = '0;
    for (int i = 0; i < DELAY_STAGES; i++) begin
      request_valid = request_valid || (delay_tap[i] && delay_valid_q[i]);
      request       = request | ({8{delay_tap[i]}} & delay_data_q[i]);
    end
  end

  // Stages past the one in use are not loaded, so they keep nothing busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[DELAY_STAGES-2:0], wr_issue} & delay_used;
    end
  end

  always_ff @(posedge clk) begin
    delay_data_q[0] <= {half_q, wr_issue_line};
    for (int i = 1; i < DELAY_STAGES; i++) begin
      delay_data_q[i] <= delay_data_q[i-1];
    end
  end

  // TILE READ PIPELINE
  logic [3:0]   read_ce_q;        // a0, a1, b0, b1
  logic [5:0]   read_addr_q;
  logic         read_valid_q;
  logic [1:0]   read_select_q;
  logic         macro_valid_q;
  logic         stage_valid_q;
  logic [255:0] tile_rdata [4];
  logic [255:0] half_a_rdata_q;
  logic [255:0] half_b_rdata_q;
  logic [1:0]   request_select;

  assign request_select = request[7:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ce_q     <= 4'd0;
      read_valid_q  <= 1'b0;
      macro_valid_q <= 1'b0;
      stage_valid_q <= 1'b0;
    end else begin
      read_ce_q     <= {4{request_valid}} & (4'd1 << request_select);
      read_valid_q  <= request_valid;
      macro_valid_q <= read_valid_q;
      stage_valid_q <= macro_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_q   <= request[5:0];
    read_select_q <= request_select;
  end

  // The two macros of a half share one column, and only one of them is read
  // in a cycle. Their outputs are selected and registered in that column's pin
  // channel, so 256 bits leave each column instead of 512, which the east-west
  // routing over the pseudo-channel 0 columns cannot carry (run R1). Each half
  // has its own load and pick flops, placed with its read register, because
  // the placer put the selects beside a shared driver in the slab and the
  // macro outputs crossed the store column again (trials A and B).
  logic half_a_load_q;
  logic half_a_pick_q;
  logic half_b_load_q;
  logic half_b_pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_a_load_q <= 1'b0;
      half_b_load_q <= 1'b0;
    end else begin
      half_a_load_q <= read_valid_q && !read_select_q[1];
      half_b_load_q <= read_valid_q && read_select_q[1];
    end
  end

  always_ff @(posedge clk) begin
    half_a_pick_q <= read_select_q[0] && !read_select_q[1];
    half_b_pick_q <= read_select_q[0] && read_select_q[1];
  end

  // A half register holds its macro's word for the one cycle after the read
  // and zero otherwise, so the column word is the OR of the two halves. The
  // OR stands beside half A, and only 256 bits cross the store column.
  // A column register after the select (trials A to G) left no good place
  // in the pin channels of pseudo-channel 0 for its 256 flops.
  always_ff @(posedge clk) begin
    half_a_rdata_q <= half_a_load_q ? (half_a_pick_q ? tile_rdata[1] : tile_rdata[0]) : '0;
    half_b_rdata_q <= half_b_load_q ? (half_b_pick_q ? tile_rdata[3] : tile_rdata[2]) : '0;
  end

  assign pim_wrdata_valid = stage_valid_q;
  assign pim_wrdata       = half_a_rdata_q | half_b_rdata_q;

  // TILE MACROS
  logic [3:0] fill_we;
  logic [3:0] tile_ce;
  logic [5:0] tile_addr [4];

  assign fill_we = {4{fill_valid}} & (4'd1 << {fill_half, fill_line[6]});

  for (genvar m = 0; m < 4; m++) begin : g_tile_ports
    assign tile_ce[m]   = read_ce_q[m] || fill_we[m];
    assign tile_addr[m] = fill_we[m] ? fill_line[5:0] : read_addr_q;
  end

  pseq_sram_64x256 u_tile_a0 (
    .clk   (clk),
    .ce    (tile_ce[0]),
    .we    (fill_we[0]),
    .addr  (tile_addr[0]),
    .wdata (fill_a_data),
    .rdata (tile_rdata[0])
  );

  pseq_sram_64x256 u_tile_a1 (
    .clk   (clk),
    .ce    (tile_ce[1]),
    .we    (fill_we[1]),
    .addr  (tile_addr[1]),
    .wdata (fill_a_data),
    .rdata (tile_rdata[1])
  );

  pseq_sram_64x256 u_tile_b0 (
    .clk   (clk),
    .ce    (tile_ce[2]),
    .we    (fill_we[2]),
    .addr  (tile_addr[2]),
    .wdata (fill_b_data),
    .rdata (tile_rdata[2])
  );

  pseq_sram_64x256 u_tile_b1 (
    .clk   (clk),
    .ce    (tile_ce[3]),
    .we    (fill_we[3]),
    .addr  (tile_addr[3]),
    .wdata (fill_b_data),
    .rdata (tile_rdata[3])
  );

  // OWNER QUEUE
  // The queue and the burst pairing run on the free clock, because normal
  // reads come and go while the tile region is gated.
  pseq_owner_queue u_owner (
    .clk         (clk_free),
    .rst_n       (rst_n),
    .push        (rd_issue),
    .push_pim    (rd_issue_pim),
    .pop         (burst_done),
    .pop_pim     (burst_pim),
    .full        (reads_full),
    .pim_pending (pim_reads_pending),
    .overflow    (read_overflow)
  );

  // BURST PAIRING
  // Every two valid phases form one burst, whichever phase it starts in. A
  // burst that starts in phase 1 ends in phase 0 of the next cycle.
  logic         half_burst_q;
  logic [127:0] first_half_q;
  logic         burst_open;
  logic [255:0] burst_data;

  assign burst_done = half_burst_q ? |rdcap_valid : &rdcap_valid;
  assign burst_open = half_burst_q ? &rdcap_valid : ^rdcap_valid;
  assign burst_data = half_burst_q
                    ? {rdcap_valid[0] ? rdcap_data[127:0] : rdcap_data[255:128], first_half_q}
                    : rdcap_data;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      half_burst_q <= 1'b0;
    end else begin
      half_burst_q <= burst_open;
    end
  end

  // The tile clock runs while sequencer reads are outstanding, which is the
  // only time these two data registers matter.
  logic [255:0] result_wdata_q;

  always_ff @(posedge clk) begin
    if (burst_open) begin
      first_half_q <= (half_burst_q || !rdcap_valid[0]) ? rdcap_data[255:128] : rdcap_data[127:0];
    end
    if (burst_pim) begin
      result_wdata_q <= burst_data;
    end
  end

  // RESULT BUFFER
  logic         result_we_q;
  logic [5:0]   result_line_q;
  logic         park_valid_q;    // a result write put aside for a host read
  logic [5:0]   park_line_q;
  logic [255:0] park_data_q;
  logic         park_superseded;
  logic         host_read;
  logic         host_read_q;
  logic         host_resp_q;
  logic         port_write;
  logic         park_write;
  logic [255:0] result_rdata;
  logic [255:0] host_data_q;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      result_we_q <= 1'b0;
    end else begin
      result_we_q <= burst_pim && results_q;
    end
  end

  always_ff @(posedge clk_free) begin
    result_line_q <= {result_half_q, result_index_q};
  end

  // A host read takes the port unless a result write arrives while another
  // waits in the park. The park's line comes round again within 32 writes,
  // and that write replaces it, so the read waits at most 31 cycles.
  assign park_superseded = park_valid_q && result_we_q && (result_line_q == park_line_q);
  assign host_read       = rd_req_valid && (!result_we_q || !park_valid_q || park_superseded);
  assign port_write      = !host_read && (result_we_q || park_valid_q);
  assign park_write      = port_write && !result_we_q;
  assign rd_req_ready    = host_read;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      park_valid_q <= 1'b0;
    end else if (host_read && result_we_q) begin
      park_valid_q <= 1'b1;
    end else if (park_write || park_superseded) begin
      park_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read && result_we_q) begin
      park_line_q <= result_line_q;
      park_data_q <= result_wdata_q;
    end
  end

  pseq_sram_64x256 u_result (
    .clk   (clk),
    .ce    (port_write || host_read),
    .we    (port_write),
    .addr  (host_read ? rd_req_line : (park_write ? park_line_q : result_line_q)),
    .wdata (park_write ? park_data_q : result_wdata_q),
    .rdata (result_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_q <= 1'b0;
      host_resp_q <= 1'b0;
    end else begin
      host_read_q <= host_read;
      host_resp_q <= host_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (host_read_q) begin
      host_data_q <= result_rdata;
    end
  end

  assign rd_resp_valid = host_resp_q;
  assign rd_resp_data  = host_data_q;

  // ACTIVITY
  assign pim_writes_pending = |delay_valid_q || read_valid_q || macro_valid_q || stage_valid_q;
  assign results_pending    = result_we_q || park_valid_q;
  assign busy               = pim_writes_pending || results_pending || host_read_q || host_resp_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (cfg_twl >= 4'd4) else $error("cfg_twl below 4");
      assert ((read_ce_q & fill_we) == 4'd0) else $error("tile macro read and written in one cycle");
    end
  end

endmodule
