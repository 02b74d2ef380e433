// AXI read slave of the intake, serving result-buffer reads in order.
module pseq_axi_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         peer_rst,
  input  logic         scan_en,

  // AXI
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

  // REQUEST CROSSING
  output logic         req_valid,
  input  logic         req_ready,
  output logic [6:0]   req_target,     // pseudo-channel, result line

  // RESPONSE CROSSING
  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic         resp_refused,
  input  logic [255:0] resp_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // BEAT DECODE
  function automatic logic [7:0] decode(input logic [11:0] line_addr, input logic usable);
    logic crossing;
    crossing = usable && (line_addr[10:7] == 4'd4);
    return {crossing, line_addr[11], line_addr[5:0]};
  endfunction

  // BURST STATE
  logic        burst_active_q;
  logic        burst_doomed_q;
  logic        burst_usable_q;
  logic [3:0]  burst_id_q;
  logic [8:0]  issue_left_q;
  logic [8:0]  load_left_q;
  logic [11:0] beat_addr_q;     // addr[16:5]
  logic        beat_cross_q;
  logic [6:0]  beat_target_q;
  logic [8:0]  outstanding_q;
  logic        ar_take;
  logic        araddr_usable;
  logic [12:0] next_addr;
  logic        next_usable;
  logic        issuing;
  logic        doomed;

  // OUTPUT REGISTER
  logic        load;
  logic        load_doomed;
  logic        load_crossed;
  logic        load_local;
  logic        issue_step;
  logic        scrub;
  logic        data_clk;
  logic [255:0] data_next;
  logic [255:0] rdata_q;

  assign axi_arready   = rst_n && !peer_rst && !burst_active_q;
  assign ar_take       = axi_arvalid && axi_arready;
  assign araddr_usable = (axi_arburst == 2'b01) && (axi_arsize == 3'd5) && (axi_araddr[4:0] == '0)
                         && (axi_araddr[31:17] == '0);

  assign doomed      = burst_doomed_q || peer_rst;
  assign issuing     = burst_active_q && !doomed && (issue_left_q != '0);
  assign req_valid   = issuing && beat_cross_q;
  assign req_target  = beat_target_q;
  assign next_addr   = {1'b0, beat_addr_q} + 13'd1;
  assign next_usable = burst_usable_q && !next_addr[12];

  // A refused beat may only follow the answers of every earlier crossed beat,
  // so it waits for the outstanding count to drain.
  assign load         = !axi_rvalid || axi_rready;
  assign load_doomed  = load && burst_active_q && doomed && (load_left_q != '0);
  assign load_crossed = load && !doomed && resp_valid;
  assign load_local   = load && issuing && !beat_cross_q && (outstanding_q == '0);
  assign resp_ready   = load_crossed;
  assign issue_step   = (req_valid && req_ready) || load_local;

  // A beat still waiting on RREADY when the clk_dfi reset is seen becomes
  // SLVERR with zero data. The payload then changes under RVALID, which AXI
  // otherwise forbids, because no beat handed over after the reset may be OKAY.
  assign scrub = axi_rvalid && !axi_rready && doomed && (axi_rresp == RESP_OKAY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active_q <= 1'b0;
      burst_doomed_q <= 1'b0;
      burst_usable_q <= 1'b0;
      burst_id_q     <= '0;
      issue_left_q   <= '0;
      load_left_q    <= '0;
      beat_addr_q    <= '0;
      beat_cross_q   <= 1'b0;
      beat_target_q  <= '0;
      outstanding_q  <= '0;
    end else begin
      if (ar_take) begin
        burst_active_q <= 1'b1;
        burst_doomed_q <= 1'b0;
        burst_usable_q <= araddr_usable;
        burst_id_q     <= axi_arid;
        issue_left_q   <= {1'b0, axi_arlen} + 9'd1;
        load_left_q    <= {1'b0, axi_arlen} + 9'd1;
        beat_addr_q    <= axi_araddr[16:5];
        {beat_cross_q, beat_target_q} <= decode(axi_araddr[16:5], araddr_usable);
      end else begin
        if (issue_step) begin
          issue_left_q   <= issue_left_q - 9'd1;
          beat_addr_q    <= next_addr[11:0];
          burst_usable_q <= next_usable;
          {beat_cross_q, beat_target_q} <= decode(next_addr[11:0], next_usable);
        end
        if (load_doomed || load_crossed || load_local) begin
          load_left_q <= load_left_q - 9'd1;
        end
        if (axi_rvalid && axi_rready && axi_rlast) begin
          burst_active_q <= 1'b0;
        end
        if (peer_rst && burst_active_q) begin
          burst_doomed_q <= 1'b1;
        end
      end

      if (peer_rst) begin
        outstanding_q <= '0;
      end else begin
        case ({req_valid && req_ready, load_crossed})
          2'b10:   outstanding_q <= outstanding_q + 9'd1;
          2'b01:   outstanding_q <= outstanding_q - 9'd1;
          default: outstanding_q <= outstanding_q;
        endcase
      end
    end
  end

  // READ DATA REGISTER
  assign data_next = (load_crossed && !resp_refused) ? resp_data : '0;

  pseq_clock_gate u_cg_rdata (
    .clk     (clk),
    .enable  (load_doomed || load_crossed || load_local || scrub),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata_q <= data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp  <= RESP_OKAY;
      axi_rlast  <= 1'b0;
    end else begin
      if (load_doomed || load_crossed || load_local) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= (load_crossed && !resp_refused) ? RESP_OKAY : RESP_SLVERR;
        axi_rlast  <= (load_left_q == 9'd1);
      end else if (scrub) begin
        axi_rresp  <= RESP_SLVERR;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  assign axi_rid   = burst_id_q;
  assign axi_rdata = rdata_q;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_crossed && outstanding_q == '0))
        else $error("read answer with no request outstanding");
    end
  end

endmodule
