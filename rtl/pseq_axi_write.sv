// AXI write slave of the intake, with beat decode and write responses.
module pseq_axi_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         peer_rst,
  input  logic         scan_en,

  // AXI
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [63:0]  axi_wdata_low,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  // FILL CROSSING
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [9:0]   fill_target,    // pseudo-channel, region, line

  // VERDICT CROSSING
  input  logic         verdict_valid,
  input  logic         verdict_refused,
  output logic         verdict_ready,

  // DESCRIPTOR QUEUES
  input  logic [1:0]   queue_full,
  output logic [1:0]   queue_write,
  output logic [63:0]  queue_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [1:0] KIND_REFUSE = 2'd0;
  localparam logic [1:0] KIND_FILL   = 2'd1;
  localparam logic [1:0] KIND_PUSH   = 2'd2;

  // BEAT DECODE
  // Only addr[31:17], the region and the line bits named in the memory map
  // are decoded, so unnamed bits inside a region alias.
  function automatic logic [11:0] decode(input logic [11:0] line_addr, input logic usable);
    logic [1:0] kind;
    logic [1:0] region;
    logic [6:0] line;
    kind   = KIND_REFUSE;
    region = 2'd0;
    line   = line_addr[6:0];
    case (line_addr[10:7])
      4'd0: begin
        kind   = KIND_FILL;
        region = 2'd0;
      end
      4'd1: begin
        kind   = KIND_FILL;
        region = 2'd1;
      end
      4'd2: begin
        kind   = KIND_FILL;
        region = 2'd2;
        line   = {1'b0, line_addr[5:0]};
      end
      4'd3: begin
        kind   = KIND_FILL;
        region = 2'd3;
        line   = {2'b0, line_addr[4:0]};
      end
      4'd5: begin
        kind   = KIND_PUSH;
      end
      default: begin
        kind   = KIND_REFUSE;
      end
    endcase
    if (!usable) begin
      kind = KIND_REFUSE;
    end
    return {kind, line_addr[11], region, line};
  endfunction

  // ADDRESS CHANNEL
  logic        burst_active_q;
  logic        burst_doomed_q;
  logic        burst_usable_q;
  logic [7:0]  beats_left_q;
  logic [11:0] beat_addr_q;     // addr[16:5]
  logic [1:0]  beat_kind_q;
  logic [9:0]  beat_target_q;
  logic        aw_take;
  logic        w_take;
  logic        last_beat;
  logic [12:0] next_addr;
  logic        next_usable;
  logic        awaddr_usable;

  // RESPONSE TRACKER
  logic [1:0]  entry_valid_q;
  logic [3:0]  entry_id_q [2];
  logic [8:0]  entry_pending_q [2];
  logic [1:0]  entry_refused_q;
  logic [1:0]  entry_done_q;
  logic        head_q;
  logic        active_q;
  logic        tracker_full;
  logic        pending_clear;
  logic        verdict_take;
  logic        verdict_entry;
  logic        beat_sent;
  logic        beat_refused;
  logic        push_refused;
  logic        b_load;

  // PUSH
  logic        push_busy_q;
  logic        push_pc_q;
  logic        push_strobes_q;
  logic        push_take;
  logic        push_clk;
  logic [63:0] push_data_q;
  logic        strobes_ok;

  assign strobes_ok    = &axi_wstrb;
  assign tracker_full  = &entry_valid_q;
  assign pending_clear = (entry_pending_q[0] == '0) && (entry_pending_q[1] == '0);

  assign axi_awready   = rst_n && !peer_rst && !burst_active_q && !tracker_full && !push_busy_q;
  assign aw_take       = axi_awvalid && axi_awready;

  assign awaddr_usable = (axi_awburst == 2'b01) && (axi_awsize == 3'd5) && (axi_awaddr[4:0] == '0)
                         && (axi_awaddr[31:17] == '0);

  // WRITE DATA CHANNEL
  // A doomed burst lost its clk_dfi side to a reset. Its beats are taken and
  // dropped, and it is answered with SLVERR.
  always_comb begin
    axi_wready = 1'b0;
    if (burst_active_q) begin
      if (burst_doomed_q || peer_rst) begin
        axi_wready = 1'b1;
      end else begin
        case (beat_kind_q)
          KIND_FILL: axi_wready = fill_ready;
          KIND_PUSH: axi_wready = pending_clear && !push_busy_q;
          default:   axi_wready = 1'b1;
        endcase
      end
    end
  end

  assign w_take      = axi_wvalid && axi_wready;
  assign last_beat   = (beats_left_q == '0);
  assign fill_valid  = axi_wvalid && burst_active_q && !burst_doomed_q && !peer_rst
                       && (beat_kind_q == KIND_FILL) && strobes_ok;
  assign fill_target = beat_target_q;
  assign beat_sent   = fill_valid && fill_ready;
  assign push_take   = w_take && !burst_doomed_q && !peer_rst && (beat_kind_q == KIND_PUSH);
  assign beat_refused = w_take && !beat_sent && !push_take;

  assign next_addr   = {1'b0, beat_addr_q} + 13'd1;
  assign next_usable = burst_usable_q && !next_addr[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active_q <= 1'b0;
      burst_doomed_q <= 1'b0;
      burst_usable_q <= 1'b0;
      beats_left_q   <= '0;
      beat_addr_q    <= '0;
      beat_kind_q    <= KIND_REFUSE;
      beat_target_q  <= '0;
    end else begin
      if (aw_take) begin
        burst_active_q <= 1'b1;
        burst_doomed_q <= 1'b0;
        burst_usable_q <= awaddr_usable;
        beats_left_q   <= axi_awlen;
        beat_addr_q    <= axi_awaddr[16:5];
        {beat_kind_q, beat_target_q} <= decode(axi_awaddr[16:5], awaddr_usable);
      end else begin
        if (w_take) begin
          beats_left_q   <= beats_left_q - 8'd1;
          beat_addr_q    <= next_addr[11:0];
          burst_usable_q <= next_usable;
          {beat_kind_q, beat_target_q} <= decode(next_addr[11:0], next_usable);
          if (last_beat) begin
            burst_active_q <= 1'b0;
          end
        end
        if (peer_rst && burst_active_q && !(w_take && last_beat)) begin
          burst_doomed_q <= 1'b1;
        end
      end
    end
  end

  // PUSH REGISTER
  // A push is taken only once every earlier fill beat has its verdict, and
  // is written into the queue macro in the following cycle.
  pseq_clock_gate u_cg_push (
    .clk     (clk),
    .enable  (push_take),
    .scan_en (scan_en),
    .gclk    (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_data_q <= axi_wdata_low;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_busy_q    <= 1'b0;
      push_pc_q      <= 1'b0;
      push_strobes_q <= 1'b0;
    end else begin
      push_busy_q <= push_take;
      if (push_take) begin
        push_pc_q      <= beat_target_q[9];
        push_strobes_q <= strobes_ok;
      end
    end
  end

  always_comb begin
    queue_write = 2'b00;
    if (push_busy_q && push_strobes_q && !peer_rst && !queue_full[push_pc_q]) begin
      queue_write[push_pc_q] = 1'b1;
    end
  end

  assign queue_data   = push_data_q;
  assign push_refused = push_busy_q && (queue_write == 2'b00);

  // RESPONSE TRACKER
  // Up to two bursts wait for verdicts. Verdicts return in beat order, so
  // each belongs to the oldest entry that still has beats pending.
  assign verdict_ready = 1'b1;
  assign verdict_take  = verdict_valid;
  assign verdict_entry = (entry_pending_q[head_q] != '0) ? head_q : !head_q;
  assign b_load        = entry_valid_q[head_q] && entry_done_q[head_q] && (entry_pending_q[head_q] == '0)
                         && !push_busy_q && (!axi_bvalid || axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q   <= '0;
      entry_refused_q <= '0;
      entry_done_q    <= '0;
      head_q          <= 1'b0;
      active_q        <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        entry_id_q[entry]      <= '0;
        entry_pending_q[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        logic [8:0] pending;
        pending = entry_pending_q[entry];
        if (beat_sent && active_q == entry[0]) begin
          pending = pending + 9'd1;
        end
        if (verdict_take && verdict_entry == entry[0]) begin
          pending = pending - 9'd1;
          if (verdict_refused) begin
            entry_refused_q[entry] <= 1'b1;
          end
        end
        entry_pending_q[entry] <= pending;
        if ((beat_refused || push_refused) && active_q == entry[0]) begin
          entry_refused_q[entry] <= 1'b1;
        end
        if (w_take && last_beat && active_q == entry[0]) begin
          entry_done_q[entry] <= 1'b1;
        end
        if (peer_rst && entry_valid_q[entry]) begin
          entry_pending_q[entry] <= '0;
          if (entry_pending_q[entry] != '0 || !entry_done_q[entry]) begin
            entry_refused_q[entry] <= 1'b1;
          end
        end
      end

      if (b_load) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q                <= !head_q;
      end

      if (aw_take) begin
        logic slot;
        slot = entry_valid_q[head_q] ? !head_q : head_q;
        entry_valid_q[slot]   <= 1'b1;
        entry_id_q[slot]      <= axi_awid;
        entry_pending_q[slot] <= '0;
        entry_refused_q[slot] <= 1'b0;
        entry_done_q[slot]    <= 1'b0;
        active_q              <= slot;
      end
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bid    <= '0;
      axi_bresp  <= RESP_OKAY;
    end else begin
      if (b_load) begin
        axi_bvalid <= 1'b1;
        axi_bid    <= entry_id_q[head_q];
        axi_bresp  <= entry_refused_q[head_q] ? RESP_SLVERR : RESP_OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(verdict_take && entry_pending_q[verdict_entry] == '0))
        else $error("verdict with no beat pending");
      assert (!(aw_take && tracker_full))
        else $error("burst accepted with the response tracker full");
    end
  end

endmodule
