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

  // OUTPUT BUFFER
  logic         load;
  logic         load_doomed;
  logic         load_crossed;
  logic         load_local;
  logic         slot_load;
  logic         issue_step;
  logic         hand_over;
  logic         beat_okay;
  logic [255:0] data_next;
  logic [1:0]   slot_write;
  logic [1:0]   scrub;
  logic [1:0]   slot_valid_q;
  logic [1:0]   slot_error_q;     // SLVERR
  logic [1:0]   slot_last_q;
  logic         write_slot_q;
  logic         read_slot_q;
  logic [255:0] slot_data [2];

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

  // Beats load into a free slot of a two-slot buffer, so the load decision uses
  // registered state only. RREADY arrives late and reaches just the slot valid
  // flags, the read pointer and the burst flag.
  assign load      = !slot_valid_q[write_slot_q];
  assign hand_over = axi_rvalid && axi_rready;

  // A refused beat may only follow the answers of every earlier crossed beat,
  // so it waits for the outstanding count to drain.
  assign load_doomed  = load && burst_active_q && doomed && (load_left_q != '0);
  assign load_crossed = load && !doomed && resp_valid;
  assign load_local   = load && issuing && !beat_cross_q && (outstanding_q == '0);
  assign slot_load    = load_doomed || load_crossed || load_local;
  assign resp_ready   = load_crossed;
  assign issue_step   = (req_valid && req_ready) || load_local;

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
        if (slot_load) begin
          load_left_q <= load_left_q - 9'd1;
        end
        if (hand_over && axi_rlast) begin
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

  // SLOT CONTROL
  assign beat_okay = load_crossed && !resp_refused;
  assign data_next = beat_okay ? resp_data : '0;

  // A beat not yet handed over when the clk_dfi reset is seen becomes SLVERR
  // with zero data, even under RVALID, because no beat handed over after the
  // reset may be OKAY. The head is scrubbed even in the cycle it is handed
  // over, which is harmless and keeps RREADY off the payload enables.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_write[slot] = slot_load && (write_slot_q == slot[0]);
      scrub[slot]      = doomed && slot_valid_q[slot] && !slot_error_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_error_q <= '0;
      slot_last_q  <= '0;
      write_slot_q <= 1'b0;
      read_slot_q  <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_write[slot]) begin
          slot_valid_q[slot] <= 1'b1;
          slot_error_q[slot] <= !beat_okay;
          slot_last_q[slot]  <= (load_left_q == 9'd1);
        end else begin
          if (scrub[slot]) begin
            slot_error_q[slot] <= 1'b1;
          end
          if (hand_over && (read_slot_q == slot[0])) begin
            slot_valid_q[slot] <= 1'b0;
          end
        end
      end

      if (slot_load) begin
        write_slot_q <= !write_slot_q;
      end
      if (hand_over) begin
        read_slot_q <= !read_slot_q;
      end
    end
  end

  // SLOT PAYLOAD
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data_q;

    assign slot_data[slot] = data_q;

    pseq_clock_gate u_cg_rdata (
      .clk     (clk),
      .enable  (slot_write[slot] || scrub[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= data_next;
    end
  end

  // R CHANNEL
  assign axi_rvalid = slot_valid_q[read_slot_q];
  assign axi_rresp  = slot_error_q[read_slot_q] ? RESP_SLVERR : RESP_OKAY;
  assign axi_rlast  = slot_last_q[read_slot_q];
  assign axi_rdata  = slot_data[read_slot_q];
  assign axi_rid    = burst_id_q;

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(load_crossed && outstanding_q == '0))
        else $error("read answer with no request outstanding");
    end
  end

endmodule
