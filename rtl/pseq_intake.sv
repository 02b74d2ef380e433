// Host intake with the AXI slaves on clk_noc and the crossings to clk_dfi.
module pseq_intake #(
  parameter int FIFO_ENTRIES = 4
) (
  // CLK_NOC
  input  logic         clk_noc,
  input  logic         noc_rst_n,
  input  logic         noc_peer_rst,     // rst_dfi_n seen on clk_noc
  input  logic         scan_en,

  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // CLK_DFI
  input  logic         clk_dfi,
  input  logic         clk_intake,
  input  logic         dfi_rst_n,
  input  logic         dfi_noc_rst,      // rst_noc_n seen on clk_dfi
  input  logic         dfi_apb_rst,      // rst_apb_n seen on clk_dfi
  output logic         gate_en_intake,

  output logic [1:0]   fill_valid,
  output logic [1:0]   fill_region,
  output logic [6:0]   fill_line,
  output logic [255:0] fill_data,
  input  logic [1:0]   fill_verdict_valid,
  input  logic [1:0]   fill_verdict_refused,

  output logic         rd_req_valid,
  output logic         rd_req_pc,
  output logic [5:0]   rd_req_line,
  input  logic         rd_resp_valid,
  input  logic         rd_resp_refused,
  input  logic [255:0] rd_resp_data,

  output logic [1:0]   desc_valid,
  output logic [63:0]  desc_data0,
  output logic [63:0]  desc_data1,
  input  logic [1:0]   desc_take,
  output logic [6:0]   queue_level0,
  output logic [6:0]   queue_level1
);

  // Verdicts stay counted from the fill pop until the clk_noc side has read
  // them, about 13 clk_dfi cycles, so the verdict FIFO is deeper than that.
  localparam int VERDICT_ENTRIES = 16;
  localparam int READ_LIMIT      = 4;
  localparam int LW              = $clog2(FIFO_ENTRIES + 1);
  localparam int VW              = $clog2(VERDICT_ENTRIES + 1);

  // CROSSING RESETS
  // The clk_dfi half stays flushed after rst_noc_n until the beats and reads
  // that had already left the FIFOs are answered, so that no late answer
  // lands in a fresh crossing.
  logic noc_cross_rst_n;
  logic dfi_cross_rst_n;
  logic drain_q;

  assign noc_cross_rst_n = noc_rst_n && !noc_peer_rst;
  assign dfi_cross_rst_n = dfi_rst_n && !dfi_noc_rst && !drain_q;

  // AXI WRITE
  logic         fill_w_valid;
  logic         fill_w_ready;
  logic [9:0]   fill_w_target;
  logic         verdict_r_valid;
  logic         verdict_r_ready;
  logic         verdict_r_refused;
  logic [1:0]   queue_full;
  logic [1:0]   queue_write;
  logic [63:0]  queue_wdata;
  logic [5:0]   queue_waddr0;
  logic [5:0]   queue_waddr1;
  logic         unused_wlast;

  assign unused_wlast = axi_wlast;

  pseq_axi_write u_axi_write (
    .clk             (clk_noc),
    .rst_n           (noc_rst_n),
    .peer_rst        (noc_peer_rst),
    .scan_en         (scan_en),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata_low   (axi_wdata[63:0]),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .fill_valid      (fill_w_valid),
    .fill_ready      (fill_w_ready),
    .fill_target     (fill_w_target),
    .verdict_valid   (verdict_r_valid),
    .verdict_refused (verdict_r_refused),
    .verdict_ready   (verdict_r_ready),
    .queue_full      (queue_full),
    .queue_write     (queue_write),
    .queue_data      (queue_wdata)
  );

  // AXI READ
  logic         req_w_valid;
  logic         req_w_ready;
  logic [6:0]   req_w_target;
  logic         resp_r_valid;
  logic         resp_r_ready;
  logic         resp_r_refused;
  logic [255:0] resp_r_data;

  pseq_axi_read u_axi_read (
    .clk          (clk_noc),
    .rst_n        (noc_rst_n),
    .peer_rst     (noc_peer_rst),
    .scan_en      (scan_en),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .req_valid    (req_w_valid),
    .req_ready    (req_w_ready),
    .req_target   (req_w_target),
    .resp_valid   (resp_r_valid),
    .resp_ready   (resp_r_ready),
    .resp_refused (resp_r_refused),
    .resp_data    (resp_r_data)
  );

  // FILL AND VERDICT CROSSINGS
  logic         fill_r_valid;
  logic         fill_r_ready;
  logic [265:0] fill_r_data;
  logic [LW-1:0] fill_w_level;
  logic [LW-1:0] fill_r_level;
  logic         verdict_w_valid;
  logic         verdict_w_ready;
  logic         verdict_w_refused;
  logic [VW-1:0] verdict_w_level;
  logic [VW-1:0] verdict_r_level;

  pseq_cdc_fifo #(
    .WIDTH   (266),
    .ENTRIES (FIFO_ENTRIES),
    .GATED   (1'b1)
  ) u_fill_fifo (
    .wclk      (clk_noc),
    .wclk_free (clk_noc),
    .wrst_n    (noc_cross_rst_n),
    .scan_en   (scan_en),
    .w_valid   (fill_w_valid),
    .w_ready   (fill_w_ready),
    .w_data    ({fill_w_target, axi_wdata}),
    .w_level   (fill_w_level),
    .rclk      (clk_intake),
    .rclk_free (clk_dfi),
    .rrst_n    (dfi_cross_rst_n),
    .r_valid   (fill_r_valid),
    .r_ready   (fill_r_ready),
    .r_data    (fill_r_data),
    .r_level   (fill_r_level)
  );

  pseq_cdc_fifo #(
    .WIDTH   (1),
    .ENTRIES (VERDICT_ENTRIES),
    .GATED   (1'b0)
  ) u_verdict_fifo (
    .wclk      (clk_intake),
    .wclk_free (clk_dfi),
    .wrst_n    (dfi_cross_rst_n),
    .scan_en   (scan_en),
    .w_valid   (verdict_w_valid),
    .w_ready   (verdict_w_ready),
    .w_data    (verdict_w_refused),
    .w_level   (verdict_w_level),
    .rclk      (clk_noc),
    .rclk_free (clk_noc),
    .rrst_n    (noc_cross_rst_n),
    .r_valid   (verdict_r_valid),
    .r_ready   (verdict_r_ready),
    .r_data    (verdict_r_refused),
    .r_level   (verdict_r_level)
  );

  // READ CROSSINGS
  logic         req_r_valid;
  logic         req_r_ready;
  logic [6:0]   req_r_target;
  logic [LW-1:0] req_w_level;
  logic [LW-1:0] req_r_level;
  logic         resp_w_valid;
  logic         resp_w_ready;
  logic [LW-1:0] resp_w_level;
  logic [LW-1:0] resp_r_level;

  pseq_cdc_fifo #(
    .WIDTH   (7),
    .ENTRIES (FIFO_ENTRIES),
    .GATED   (1'b0)
  ) u_request_fifo (
    .wclk      (clk_noc),
    .wclk_free (clk_noc),
    .wrst_n    (noc_cross_rst_n),
    .scan_en   (scan_en),
    .w_valid   (req_w_valid),
    .w_ready   (req_w_ready),
    .w_data    (req_w_target),
    .w_level   (req_w_level),
    .rclk      (clk_intake),
    .rclk_free (clk_dfi),
    .rrst_n    (dfi_cross_rst_n),
    .r_valid   (req_r_valid),
    .r_ready   (req_r_ready),
    .r_data    (req_r_target),
    .r_level   (req_r_level)
  );

  pseq_cdc_fifo #(
    .WIDTH   (257),
    .ENTRIES       (FIFO_ENTRIES),
    .GATED         (1'b0),
    .READ_REGISTER (1'b1)
  ) u_response_fifo (
    .wclk      (clk_intake),
    .wclk_free (clk_dfi),
    .wrst_n    (dfi_cross_rst_n),
    .scan_en   (scan_en),
    .w_valid   (resp_w_valid),
    .w_ready   (resp_w_ready),
    .w_data    ({rd_resp_refused, rd_resp_data}),
    .w_level   (resp_w_level),
    .rclk      (clk_noc),
    .rclk_free (clk_noc),
    .rrst_n    (noc_cross_rst_n),
    .r_valid   (resp_r_valid),
    .r_ready   (resp_r_ready),
    .r_data    ({resp_r_refused, resp_r_data}),
    .r_level   (resp_r_level)
  );

  logic unused_levels;

  assign unused_levels = ^{fill_w_level, fill_r_level, verdict_r_level, req_w_level, req_r_level,
                           resp_r_level};

  // FILL ROUTING
  // Beats in flight go to one channel at a time, so that the two verdict
  // streams merge back in beat order without a reorder buffer.
  logic         head_pc;
  logic [1:0]   head_region;
  logic [6:0]   head_line;
  logic [255:0] head_data;
  logic [VW-1:0] inflight_q;
  logic         inflight_pc_q;
  logic [2:0]   gap_q [2];
  logic         credit_ok_q;
  logic         channel_ok;
  logic         gap_ok;
  logic         fill_pop;
  logic [1:0]   fill_valid_q;
  logic [1:0]   fill_region_q;
  logic [6:0]   fill_line_q;
  logic [255:0] fill_data_q;
  logic         verdict_valid_q;
  logic         verdict_refused_q;

  assign {head_pc, head_region, head_line, head_data} = fill_r_data;

  // The credit is registered, so it lags one pop behind. A pop is allowed
  // while the beats in flight and the unread verdicts leave two entries free.
  assign channel_ok   = (inflight_q == '0) || (inflight_pc_q == head_pc);
  assign gap_ok       = (head_region != 2'd3) || (gap_q[head_pc] == '0);
  assign fill_pop     = fill_r_valid && credit_ok_q && channel_ok && gap_ok;
  assign fill_r_ready = fill_pop;

  always_ff @(posedge clk_intake) begin
    if (!dfi_rst_n) begin
      fill_valid_q      <= '0;
      credit_ok_q       <= 1'b0;
      inflight_q        <= '0;
      inflight_pc_q     <= 1'b0;
      gap_q[0]          <= '0;
      gap_q[1]          <= '0;
      verdict_valid_q   <= 1'b0;
      verdict_refused_q <= 1'b0;
    end else begin
      fill_valid_q <= '0;
      credit_ok_q  <= ({1'b0, inflight_q} + {1'b0, verdict_w_level}) < (VW+1)'(VERDICT_ENTRIES - 1);
      if (fill_pop) begin
        fill_valid_q[head_pc] <= 1'b1;
        inflight_pc_q         <= head_pc;
      end

      case ({fill_pop, verdict_valid_q})
        2'b10:   inflight_q <= inflight_q + 1'b1;
        2'b01:   inflight_q <= inflight_q - 1'b1;
        default: inflight_q <= inflight_q;
      endcase

      for (int pc = 0; pc < 2; pc++) begin
        if (fill_pop && head_pc == pc[0] && head_region == 2'd3) begin
          gap_q[pc] <= 3'd7;
        end else if (gap_q[pc] != '0) begin
          gap_q[pc] <= gap_q[pc] - 3'd1;
        end
      end

      verdict_valid_q   <= |fill_verdict_valid;
      verdict_refused_q <= |(fill_verdict_valid & fill_verdict_refused);
    end
  end

  always_ff @(posedge clk_intake) begin
    fill_region_q <= head_region;
    fill_line_q   <= head_line;
    fill_data_q   <= head_data;
  end

  assign fill_valid  = fill_valid_q;
  assign fill_region = fill_region_q;
  assign fill_line   = fill_line_q;
  assign fill_data   = fill_data_q;

  // A verdict that arrives while the crossing is flushed is dropped with it.
  assign verdict_w_valid   = verdict_valid_q;
  assign verdict_w_refused = verdict_refused_q;

  // RESULT READS
  logic [2:0]   outstanding_q;
  logic         outstanding_pc_q;
  logic         read_credit_q;
  logic         read_issue;
  logic         rd_req_valid_q;
  logic         rd_req_pc_q;
  logic [5:0]   rd_req_line_q;

  assign read_issue  = req_r_valid && read_credit_q
                       && ((outstanding_q == '0) || (outstanding_pc_q == req_r_target[6]));
  assign req_r_ready = read_issue;

  always_ff @(posedge clk_intake) begin
    if (!dfi_rst_n) begin
      rd_req_valid_q   <= 1'b0;
      read_credit_q    <= 1'b0;
      rd_req_pc_q      <= 1'b0;
      rd_req_line_q    <= '0;
      outstanding_q    <= '0;
      outstanding_pc_q <= 1'b0;
    end else begin
      rd_req_valid_q <= read_issue;
      read_credit_q  <= ((4'(outstanding_q) + 4'(resp_w_level)) < 4'(FIFO_ENTRIES - 1))
                        && (outstanding_q < 3'(READ_LIMIT - 1));
      if (read_issue) begin
        rd_req_pc_q      <= req_r_target[6];
        rd_req_line_q    <= req_r_target[5:0];
        outstanding_pc_q <= req_r_target[6];
      end
      case ({read_issue, rd_resp_valid})
        2'b10:   outstanding_q <= outstanding_q + 3'd1;
        2'b01:   outstanding_q <= outstanding_q - 3'd1;
        default: outstanding_q <= outstanding_q;
      endcase
    end
  end

  assign rd_req_valid = rd_req_valid_q;
  assign rd_req_pc    = rd_req_pc_q;
  assign rd_req_line  = rd_req_line_q;
  assign resp_w_valid = rd_resp_valid;

  // DRAIN AFTER RST_NOC_N
  always_ff @(posedge clk_intake) begin
    if (!dfi_rst_n) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= dfi_noc_rst || (drain_q && (inflight_q != '0 || outstanding_q != '0));
    end
  end

  // DESCRIPTOR QUEUES
  logic [1:0]   queue_read;
  logic [5:0]   queue_raddr [2];
  logic [63:0]  queue_rdata [2];
  logic [1:0]   queue_busy;
  logic [63:0]  desc_data [2];
  logic [6:0]   queue_level [2];

  pseq_rf_64x64 u_queue0 (
    .wclk  (clk_noc),
    .we    (queue_write[0]),
    .waddr (queue_waddr0),
    .wdata (queue_wdata),
    .rclk  (clk_intake),
    .re    (queue_read[0]),
    .raddr (queue_raddr[0]),
    .rdata (queue_rdata[0])
  );

  pseq_rf_64x64 u_queue1 (
    .wclk  (clk_noc),
    .we    (queue_write[1]),
    .waddr (queue_waddr1),
    .wdata (queue_wdata),
    .rclk  (clk_intake),
    .re    (queue_read[1]),
    .raddr (queue_raddr[1]),
    .rdata (queue_rdata[1])
  );

  pseq_desc_queue u_queue_ctl0 (
    .wclk       (clk_noc),
    .wrst_n     (noc_cross_rst_n),
    .write      (queue_write[0]),
    .full       (queue_full[0]),
    .waddr      (queue_waddr0),
    .rclk       (clk_intake),
    .rclk_free  (clk_dfi),
    .rrst_n     (dfi_cross_rst_n),
    .read       (queue_read[0]),
    .raddr      (queue_raddr[0]),
    .rdata      (queue_rdata[0]),
    .desc_valid (desc_valid[0]),
    .desc_data  (desc_data[0]),
    .desc_take  (desc_take[0]),
    .level      (queue_level[0]),
    .busy       (queue_busy[0])
  );

  pseq_desc_queue u_queue_ctl1 (
    .wclk       (clk_noc),
    .wrst_n     (noc_cross_rst_n),
    .write      (queue_write[1]),
    .full       (queue_full[1]),
    .waddr      (queue_waddr1),
    .rclk       (clk_intake),
    .rclk_free  (clk_dfi),
    .rrst_n     (dfi_cross_rst_n),
    .read       (queue_read[1]),
    .raddr      (queue_raddr[1]),
    .rdata      (queue_rdata[1]),
    .desc_valid (desc_valid[1]),
    .desc_data  (desc_data[1]),
    .desc_take  (desc_take[1]),
    .level      (queue_level[1]),
    .busy       (queue_busy[1])
  );

  assign desc_data0   = desc_data[0];
  assign desc_data1   = desc_data[1];
  assign queue_level0 = queue_level[0];
  assign queue_level1 = queue_level[1];

  // GATE ENABLE
  // The enable flop and the pointer synchronizers behind it run on the
  // ungated clock, so a new entry in any crossing opens the gate.
  logic gate_en_q;

  always_ff @(posedge clk_dfi) begin
    if (!dfi_rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= dfi_noc_rst || dfi_apb_rst || drain_q
                   || fill_r_valid || req_r_valid || (|queue_busy)
                   || (inflight_q != '0) || (outstanding_q != '0)
                   || (gap_q[0] != '0) || (gap_q[1] != '0);
    end
  end

  assign gate_en_intake = gate_en_q;

  // ASSERTIONS
  always @(posedge clk_intake) begin
    if (dfi_rst_n) begin
      assert (!(verdict_w_valid && dfi_cross_rst_n && !verdict_w_ready))
        else $error("verdict FIFO overflow");
      assert (!(resp_w_valid && dfi_cross_rst_n && !resp_w_ready))
        else $error("result read FIFO overflow");
      assert (!(fill_verdict_valid[0] && fill_verdict_valid[1]))
        else $error("verdicts from both channels in one cycle");
      assert (!(verdict_valid_q && inflight_q == '0))
        else $error("verdict with no fill beat in flight");
    end
  end

endmodule
