// Fence handshake, mode switch, descriptor control and region clock enables.
module pseq_fence (
  input  logic         clk,
  input  logic         clk_fetch,
  input  logic         clk_tile,
  input  logic         rst_n,
  input  logic         peer_rst,
  input  logic         port_rst_n,       // low from the first edge of a reset

  // CONFIGURATION
  input  logic         cfg_run,
  input  logic [3:0]   cfg_twl,
  input  logic [18:0]  cfg_mrs_enter,
  input  logic [18:0]  cfg_mrs_exit,
  input  logic [1:0]   result_release,
  input  logic         fence_errors_clear,

  // SCHEDULER HANDSHAKE
  input  logic         sch_fence_ack,
  input  logic         sch_yield_req,
  output logic         fence_req,
  output logic         fence_grant,

  // STATUS
  output logic         st_running,
  output logic         st_fence_req,
  output logic         st_pim_mode,
  output logic         st_fence_grant,
  output logic         st_fence_released,
  output logic [1:0]   st_result0,
  output logic [1:0]   st_result1,
  output logic [31:0]  st_done_count,
  output logic [15:0]  st_last_tag,
  output logic [31:0]  st_fence_errors,

  // DESCRIPTOR QUEUE
  input  logic         desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  desc_data,         // bits outside the fields are zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         desc_take,

  // DESCRIPTOR START
  output logic         unit_start,
  output logic [7:0]   start_pc,
  output logic [7:0]   start_row,
  output logic [7:0]   row_count_m1,
  output logic         start_half,
  output logic         start_results,
  output logic         start_result_half,

  // DATAPATH STATE
  input  logic         expand_done,
  input  logic         expand_busy,
  input  logic         open_row_valid,
  input  logic [14:0]  open_row,
  input  logic         pim_reads_pending,
  input  logic         pim_writes_pending,
  input  logic         results_pending,
  input  logic         tile_busy,
  input  logic         read_overflow,

  // TRACKER
  output logic         fence_row_valid,
  output logic [21:0]  fence_row,
  input  logic         fence_row_take,
  output logic         expand_enable,
  input  logic         row_issue,
  input  logic         col_issue,
  input  logic         windows_open,

  // MERGE
  input  logic         north_any,
  input  logic         north_rd_in,
  input  logic [3:0]   north_cmd,
  input  logic         data_collision,
  input  logic         out_any,
  input  logic [1:0]   out_rd,
  input  logic [1:0]   dfi_rddata_valid,

  // FILL FROM THE INTAKE
  input  logic         fill_ahead_valid,
  input  logic [1:0]   fill_ahead_region,
  input  logic         fill_valid,
  input  logic [1:0]   fill_region,
  input  logic [6:0]   fill_line,
  input  logic [255:0] fill_data,
  output logic         fill_verdict_valid,
  output logic         fill_verdict_refused,

  // FILL TO THE UNITS
  output logic         tile_fill_valid,
  output logic         tile_fill_half,
  output logic [6:0]   tile_fill_line,
  output logic         store_wr_valid,
  output logic [5:0]   store_wr_line,
  output logic         rl_wr_valid,
  output logic [4:0]   rl_wr_beat,
  output logic [255:0] tile_a_fill_data,
  output logic [255:0] tile_b_fill_data,
  output logic [255:0] program_fill_data,

  // RESULT READ
  input  logic         rd_req_valid,
  input  logic [5:0]   rd_req_line,
  output logic         rd_req_ready,
  output logic         rd_resp_valid,
  output logic         rd_resp_refused,
  output logic [255:0] rd_resp_data,
  output logic         tile_rd_req_valid,
  output logic [5:0]   tile_rd_req_line,
  input  logic         tile_rd_req_ready,
  input  logic         tile_rd_resp_valid,
  input  logic [255:0] tile_rd_resp_data,

  // CLOCK ENABLES
  output logic         gate_en_fetch,
  output logic         gate_en_tracker,
  output logic         gate_en_tile
);

  localparam logic [1:0]  HalfFree  = 2'd0;
  localparam logic [1:0]  HalfOwned = 2'd1;
  localparam logic [1:0]  HalfFull  = 2'd2;
  localparam logic [21:0] CmdPrea   = {3'd3, 19'd0};

  typedef enum logic [3:0] {
    Released,
    Request,
    EnterPrea,
    EnterMrs,
    Reopen,
    Next,
    Run,
    ExitPrea,
    ExitMrs,
    ExitWait,
    Granted,
    Lost
  } fence_state_t;

  // STATE
  fence_state_t state_q;
  logic         req_q;
  logic         grant_q;
  logic         yield_q;         // the exit under way answers a yield
  logic         running_q;       // a descriptor has started and not ended
  logic         pim_mode_q;
  logic         expand_enable_q;
  logic         fence_row_valid_q;
  logic [21:0]  fence_row_q;
  logic [2:0]   take_hold_q;     // desc_valid is not settled yet after a take
  logic [4:0]   quiet_q;         // cycles until the last command and its write data are out
  logic         start_q;
  logic [25:0]  desc_q;
  logic [15:0]  tag_q;
  logic         result_half_q;   // half owned by the running descriptor
  logic         result_next_q;   // half the next result descriptor takes
  logic [1:0]   result_state_q [2];
  logic         yield_error_q;
  logic [1:0]   tile_linger_q;

  logic         desc_results;
  logic         desc_ready;
  logic         fetch_work;
  logic         tile_work;
  logic         tile_trigger;
  logic         held;
  logic         yield_window;
  logic         descriptor_end;

  assign desc_results   = desc_data[25];
  assign desc_ready     = cfg_run && desc_valid && (take_hold_q == '0) &&
                          (!desc_results || (result_state_q[result_next_q] == HalfFree));
  assign held           = (state_q != Released) && (state_q != Request) && (state_q != Granted) && (state_q != Lost);
  assign yield_window   = (state_q == EnterPrea) || (state_q == EnterMrs) || (state_q == Reopen) ||
                          (state_q == Next) || (state_q == Run);
  assign descriptor_end = (state_q == Run) && expand_done && !pim_reads_pending && !pim_writes_pending &&
                          !results_pending && (quiet_q == '0) && (take_hold_q == '0);

  // NEXT VALUES
  // sch_fence_ack and sch_yield_req arrive late in the cycle. Every register
  // they feed therefore has its next value formed here from registered state
  // for each of their four levels, and the two inputs only select at the end.
  typedef struct packed {
    fence_state_t state;
    logic         req;
    logic         grant;
    logic         expand_enable;
    logic         yield;
    logic         row_valid;
    logic [21:0]  row;
    logic         start;
    logic         handshake_count;
    logic         fetch_on;
    logic         tracker_on;
    logic         tile_on;
  } fence_next_t;

  typedef struct packed {
    logic [2:0]      take_hold;
    logic            running;
    logic            result_half;
    logic            result_next;
    logic [1:0][1:0] result_state;
    logic [25:0]     desc;
    logic [15:0]     tag;
  } descriptor_next_t;

  function automatic fence_next_t fence_next(input logic ack, input logic yield_req);
    fence_next_t candidate;
    logic        lost;
    logic        yield_taken;
    logic        active;

    lost        = held && !ack;
    yield_taken = ack && yield_req && yield_window;

    // Fence state
    candidate.state = state_q;
    if (lost) begin
      candidate.state = Lost;
    end else if (yield_taken) begin
      candidate.state = ExitPrea;
    end else begin
      case (state_q)
        Released:  if (desc_ready && !ack) candidate.state = Request;
        Request:   if (ack) candidate.state = EnterPrea;
        EnterPrea: if (fence_row_take) candidate.state = EnterMrs;
        EnterMrs: begin
          if (fence_row_take && running_q) begin
            candidate.state = Reopen;
          end else if (fence_row_take) begin
            candidate.state = Next;
          end
        end
        Reopen:    if (!fence_row_valid_q || fence_row_take) candidate.state = Run;
        Next: begin
          if (desc_ready) begin
            candidate.state = Run;
          end else begin
            candidate.state = ExitPrea;
          end
        end
        Run:       if (descriptor_end) candidate.state = Next;
        ExitPrea:  if (fence_row_take) candidate.state = ExitMrs;
        ExitMrs:   if (fence_row_take) candidate.state = ExitWait;
        // The scheduler must never receive sequencer read data, so the
        // handover also waits for the last sequencer burst.
        ExitWait: begin
          if (!windows_open && !out_any && !pim_reads_pending && yield_q) begin
            candidate.state = Granted;
          end else if (!windows_open && !out_any && !pim_reads_pending) begin
            candidate.state = Released;
          end
        end
        Granted:   if (!yield_req) candidate.state = EnterPrea;
        Lost:      if (ack) candidate.state = EnterPrea;
        default:   candidate.state = Released;
      endcase
    end

    candidate.req           = (candidate.state != Released);
    candidate.grant         = (candidate.state == Granted);
    candidate.expand_enable = (candidate.state == Run);

    candidate.yield = yield_q;
    if (yield_taken) begin
      candidate.yield = 1'b1;
    end else if ((candidate.state == EnterPrea) || (candidate.state == Released)) begin
      candidate.yield = 1'b0;
    end

    // Fence row command
    // The row command for each state is loaded on entry, so the tracker
    // only ever sees a registered candidate.
    candidate.row_valid = fence_row_valid_q;
    candidate.row       = fence_row_q;
    case (candidate.state)
      EnterPrea, ExitPrea: begin
        candidate.row_valid = 1'b1;
        candidate.row       = CmdPrea;
      end
      EnterMrs: begin
        candidate.row_valid = 1'b1;
        candidate.row       = {3'd6, cfg_mrs_enter};
      end
      ExitMrs: begin
        candidate.row_valid = 1'b1;
        candidate.row       = {3'd6, cfg_mrs_exit};
      end
      Reopen: begin
        if (state_q != Reopen) begin
          candidate.row_valid = open_row_valid;
          candidate.row       = {3'd1, 4'd0, open_row};
        end
      end
      default: begin
        candidate.row_valid = 1'b0;
      end
    endcase

    // Descriptor start
    candidate.start = !lost && !yield_taken && (state_q == Next) && desc_ready;

    // Protocol errors
    candidate.handshake_count = lost || (yield_req && !ack && !yield_error_q);

    // Clock enables
    active               = (state_q != Released) || (candidate.state != Released);
    candidate.fetch_on   = active || running_q || fetch_work || expand_busy;
    candidate.tracker_on = active || north_any || out_any || windows_open;
    candidate.tile_on    = active || running_q || tile_trigger || (tile_linger_q != '0);

    return candidate;
  endfunction

  // A descriptor can start only with sch_fence_ack high and sch_yield_req
  // low, so the descriptor registers need just two candidates.
  function automatic descriptor_next_t descriptor_next(input logic start);
    descriptor_next_t candidate;
    logic [1:0]       half_state [2];

    candidate.take_hold = take_hold_q;
    if (start) begin
      candidate.take_hold = 3'd6;
    end else if (take_hold_q != '0) begin
      candidate.take_hold = take_hold_q - 3'd1;
    end

    candidate.running     = running_q;
    candidate.result_half = result_half_q;
    candidate.result_next = result_next_q;
    if (start) begin
      candidate.running = 1'b1;
      if (desc_results) begin
        candidate.result_half = result_next_q;
        candidate.result_next = !result_next_q;
      end
    end else if (descriptor_end) begin
      candidate.running = 1'b0;
    end

    candidate.desc = start ? desc_data[25:0] : desc_q;
    candidate.tag  = start ? desc_data[47:32] : tag_q;

    for (int half = 0; half < 2; half++) begin
      half_state[half] = result_state_q[half];
      if (start && desc_results && (result_next_q == half[0])) begin
        half_state[half] = HalfOwned;
      end else if (descriptor_end && desc_q[25] && (result_half_q == half[0])) begin
        half_state[half] = HalfFull;
      end else if (result_release[half] && (result_state_q[half] == HalfFull)) begin
        half_state[half] = HalfFree;
      end
    end
    candidate.result_state = {half_state[1], half_state[0]};

    return candidate;
  endfunction

  fence_next_t next_by_input [4];   // indexed by {sch_fence_ack, sch_yield_req}
  fence_next_t next_ack_only;
  fence_next_t next_ack_low;
  fence_next_t next_ack_high;
  fence_next_t next;

  descriptor_next_t descriptor_idle;
  descriptor_next_t descriptor_start;
  descriptor_next_t descriptor_ack_high;
  descriptor_next_t descriptor;

  // The functions read module state as well as their arguments. An assign
  // would be evaluated again only when an argument changes, so the candidates
  // are formed in always_comb, which also follows what the functions read.
  always_comb begin
    next_by_input[0] = fence_next(1'b0, 1'b0);
    next_by_input[1] = fence_next(1'b0, 1'b1);
    next_ack_only    = fence_next(1'b1, 1'b0);
    next_by_input[2] = next_ack_only;
    next_by_input[3] = fence_next(1'b1, 1'b1);
    descriptor_idle  = descriptor_next(1'b0);
    descriptor_start = descriptor_next(next_ack_only.start);
  end

  pseq_fence_select #(.Width($bits(fence_next_t))) u_yield_ack_low (
    .pick_zero (!sch_yield_req),
    .pick_one  (sch_yield_req),
    .zero      (next_by_input[0]),
    .one       (next_by_input[1]),
    .picked    (next_ack_low)
  );

  pseq_fence_select #(.Width($bits(fence_next_t) + $bits(descriptor_next_t))) u_yield_ack_high (
    .pick_zero (!sch_yield_req),
    .pick_one  (sch_yield_req),
    .zero      ({next_by_input[2], descriptor_start}),
    .one       ({next_by_input[3], descriptor_idle}),
    .picked    ({next_ack_high, descriptor_ack_high})
  );

  pseq_fence_select #(.Width($bits(fence_next_t) + $bits(descriptor_next_t))) u_ack (
    .pick_zero (!sch_fence_ack),
    .pick_one  (sch_fence_ack),
    .zero      ({next_ack_low, descriptor_idle}),
    .one       ({next_ack_high, descriptor_ack_high}),
    .picked    ({next, descriptor})
  );

  // FENCE STATE
  // The handshake outputs clear from the first edge of a reset, one cycle
  // ahead of the state behind them.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      req_q   <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      req_q   <= next.req;
      grant_q <= next.grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q           <= Released;
      yield_q           <= 1'b0;
      pim_mode_q        <= 1'b0;
      expand_enable_q   <= 1'b0;
      fence_row_valid_q <= 1'b0;
      fence_row_q       <= '0;
    end else begin
      state_q           <= next.state;
      yield_q           <= next.yield;
      expand_enable_q   <= next.expand_enable;
      fence_row_valid_q <= next.row_valid;
      fence_row_q       <= next.row;

      if (fence_row_take && (state_q == EnterMrs)) begin
        pim_mode_q <= 1'b1;
      end else if (fence_row_take && (state_q == ExitMrs)) begin
        pim_mode_q <= 1'b0;
      end
    end
  end

  assign fence_req       = req_q;
  assign fence_grant     = grant_q;
  assign fence_row_valid = fence_row_valid_q;
  assign fence_row       = fence_row_q;
  assign expand_enable   = expand_enable_q;

  // DESCRIPTOR START AND END
  logic [31:0] done_count_q;
  logic [15:0] last_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q     <= 1'b0;
      start_q       <= 1'b0;
      take_hold_q   <= '0;
      result_half_q <= 1'b0;
      result_next_q <= 1'b0;
      desc_q        <= '0;
    end else begin
      running_q     <= descriptor.running;
      start_q       <= next.start;
      take_hold_q   <= descriptor.take_hold;
      result_half_q <= descriptor.result_half;
      result_next_q <= descriptor.result_next;
      desc_q        <= descriptor.desc;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= descriptor.tag;
  end

  // A descriptor ends only in Run and starts only in Next, so the count
  // does not wait for the handshake inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count_q <= '0;
      last_tag_q   <= '0;
    end else if (descriptor_end) begin
      done_count_q <= done_count_q + 32'd1;
      last_tag_q   <= tag_q;
    end
  end

  assign desc_take         = start_q;
  assign unit_start        = start_q;
  assign start_pc          = desc_q[7:0];
  assign start_row         = desc_q[15:8];
  assign row_count_m1      = desc_q[23:16];
  assign start_half        = desc_q[24];
  assign start_results     = desc_q[25];
  assign start_result_half = result_half_q;

  // Counts down from the last sequencer command. A WR keeps the descriptor
  // alive until the tile has read its data, so a fill judged after the end
  // can never change data still to go out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (row_issue || col_issue) begin
      quiet_q <= 5'(cfg_twl) + 5'd3;
    end else if (quiet_q != '0) begin
      quiet_q <= quiet_q - 5'd1;
    end
  end

  // RESULT HALVES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_state_q[0] <= HalfFree;
      result_state_q[1] <= HalfFree;
    end else begin
      result_state_q[0] <= descriptor.result_state[0];
      result_state_q[1] <= descriptor.result_state[1];
    end
  end

  // PROTOCOL ERRORS
  // Normal traffic is judged one cycle late, against the handshake levels
  // of the cycle in which it was on the scheduler inputs.
  logic        ack_q;
  logic        grant_seen_q;
  logic [2:0]  traffic_count_q;
  logic        handshake_count_q;
  logic [15:0] traffic_errors_q;
  logic [15:0] handshake_errors_q;
  logic        traffic_held;
  logic [2:0]  traffic_count;
  logic        yield_error;

  assign traffic_held  = ack_q && !grant_seen_q;
  assign traffic_count = (traffic_held ? (3'(north_cmd[0]) + 3'(north_cmd[1]) + 3'(north_cmd[2]) + 3'(north_cmd[3])) : 3'd0) +
                         3'(data_collision) + 3'(read_overflow);
  assign yield_error   = sch_yield_req && !sch_fence_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q              <= 1'b0;
      grant_seen_q       <= 1'b0;
      yield_error_q      <= 1'b0;
      traffic_count_q    <= '0;
      handshake_count_q  <= 1'b0;
      traffic_errors_q   <= '0;
      handshake_errors_q <= '0;
    end else begin
      ack_q         <= sch_fence_ack;
      grant_seen_q  <= grant_q;
      yield_error_q <= yield_error;

      if (fence_errors_clear) begin
        traffic_count_q    <= '0;
        handshake_count_q  <= 1'b0;
        traffic_errors_q   <= '0;
        handshake_errors_q <= '0;
      end else begin
        traffic_count_q   <= traffic_count;
        handshake_count_q <= next.handshake_count;
        if ({1'b0, traffic_errors_q} + 17'(traffic_count_q) > 17'hffff) begin
          traffic_errors_q <= 16'hffff;
        end else begin
          traffic_errors_q <= traffic_errors_q + 16'(traffic_count_q);
        end
        if (handshake_count_q && (handshake_errors_q != 16'hffff)) begin
          handshake_errors_q <= handshake_errors_q + 16'd1;
        end
      end
    end
  end

  // STATUS
  assign st_running        = running_q;
  assign st_fence_req      = req_q;
  assign st_pim_mode       = pim_mode_q;
  assign st_fence_grant    = grant_q;
  assign st_fence_released = !req_q && !grant_q && !ack_q;
  assign st_result0        = result_state_q[0];
  assign st_result1        = result_state_q[1];
  assign st_done_count     = done_count_q;
  assign st_last_tag       = last_tag_q;
  assign st_fence_errors   = {handshake_errors_q, traffic_errors_q};

  // OWNERSHIP
  pseq_ownership u_ownership (
    .clk,
    .clk_fetch,
    .clk_tile,
    .rst_n,
    .own_tile_a           (running_q && !desc_q[24]),
    .own_tile_b           (running_q && desc_q[24]),
    .own_program          (running_q),
    .own_result           ({result_state_q[1] == HalfOwned, result_state_q[0] == HalfOwned}),
    .fill_ahead_valid,
    .fill_ahead_region,
    .fill_valid,
    .fill_region,
    .fill_line,
    .fill_data,
    .fill_verdict_valid,
    .fill_verdict_refused,
    .tile_fill_valid,
    .tile_fill_half,
    .tile_fill_line,
    .store_wr_valid,
    .store_wr_line,
    .rl_wr_valid,
    .rl_wr_beat,
    .tile_a_fill_data,
    .tile_b_fill_data,
    .program_fill_data,
    .rd_req_valid,
    .rd_req_line,
    .rd_req_ready,
    .rd_resp_valid,
    .rd_resp_refused,
    .rd_resp_data,
    .tile_rd_req_valid,
    .tile_rd_req_line,
    .tile_rd_req_ready,
    .tile_rd_resp_valid,
    .tile_rd_resp_data,
    .fetch_work,
    .tile_work
  );

  // READS OWED
  // Data phases still to come back for every RD on the DFI, normal or
  // sequencer. While any are owed the tile clock runs, because the read
  // data capture sits in the tile region. Counting from the DFI output
  // register keeps the issue decision out of this adder, and is early enough
  // for data that returns one cycle or more after its RD.
  logic [7:0] read_phases_q;
  logic [8:0] read_phases_in;
  logic [8:0] read_phases_out;

  assign read_phases_in  = 9'(read_phases_q) + 9'(out_rd[0]) * 9'd2 + 9'(out_rd[1]) * 9'd2;
  assign read_phases_out = 9'(dfi_rddata_valid[0]) + 9'(dfi_rddata_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phases_q <= '0;
    end else if (read_phases_in < read_phases_out) begin
      read_phases_q <= '0;
    end else if (read_phases_in - read_phases_out > 9'd255) begin
      read_phases_q <= 8'd255;
    end else begin
      read_phases_q <= 8'(read_phases_in - read_phases_out);
    end
  end

  // CLOCK ENABLES
  // Each enable is decided a cycle ahead from registers or from inputs that
  // reach the region one register later. Read data and normal RDs keep the
  // tile region running for the owner queue, also while the fence is released.
  logic fetch_on_q;
  logic tracker_on_q;
  logic tile_on_q;

  assign tile_trigger = north_rd_in || (|out_rd) || (read_phases_q != '0) || (|dfi_rddata_valid) ||
                        tile_work || tile_busy || pim_reads_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || peer_rst) begin
      fetch_on_q    <= 1'b1;
      tracker_on_q  <= 1'b1;
      tile_on_q     <= 1'b1;
      tile_linger_q <= 2'd3;
    end else begin
      fetch_on_q    <= next.fetch_on;
      tracker_on_q  <= next.tracker_on;
      tile_on_q     <= next.tile_on;
      tile_linger_q <= tile_trigger ? 2'd3 : ((tile_linger_q != '0) ? tile_linger_q - 2'd1 : 2'd0);
    end
  end

  // The enables are the flops themselves, placed beside their gates. A reset
  // opens the gates from its second edge on, which the minimum reset length
  // allows for.
  assign gate_en_fetch   = fetch_on_q;
  assign gate_en_tracker = tracker_on_q;
  assign gate_en_tile    = tile_on_q;

  // HANDSHAKE RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_q && grant_q && !yield_q)) else $error("grant without a yield");
      if (fence_row_take) assert (fence_row_valid_q) else $error("take of an empty fence command");
      if (col_issue) assert (pim_mode_q && expand_enable_q) else $error("column outside the PIM mode");
      assert (!(grant_q && !req_q)) else $error("grant without req");
    end
  end

endmodule
