`timescale 1ns / 1ps

module sch_model #(
  parameter int PC = 0
) (
  input logic clk,
  input int cycle,
  input logic fence_req,
  input logic fence_grant,
  output logic [21:0] row_ph0,
  output logic [21:0] row_ph1,
  output logic [12:0] col_ph0,
  output logic [12:0] col_ph1,
  output logic [255:0] wrdata,
  output logic [1:0] wrdata_en,
  output logic fence_ack,
  output logic yield_req
);
  import pseq_tb_pkg::*;

  localparam int S_OWN = 0;
  localparam int S_DRAIN = 1;
  localparam int S_HELD = 2;
  localparam int S_YIELD_WAIT = 3;
  localparam int S_GRANTED = 4;
  localparam int S_RETURN = 5;
  localparam int S_RELEASE = 6;
  localparam int S_ACK_DROP = 7;

  int state = S_OWN;
  int ready_cycle = 0;
  int release_cycle = 0;
  int work_left = 0;
  int stray_left = 0;
  bit refresh_due = 0;
  logic [127:0] write_beats[longint];
  bit read_busy[longint];
  longint last_data_tck = -1;

  initial begin
    row_ph0 = '0;
    row_ph1 = '0;
    col_ph0 = '0;
    col_ph1 = '0;
    wrdata = '0;
    wrdata_en = '0;
    fence_ack = 0;
    yield_req = 0;
  end

  function automatic logic [127:0] random_beat();
    return {PC[3:0], 28'($urandom), $urandom, $urandom, $urandom};
  endfunction

  // OWN DATA BOOKKEEPING
  function automatic bit write_free(int at_cycle, int phase);
    longint tck = 2 * longint'(at_cycle + cfg.twl) + phase;
    return !write_beats.exists(tck) && !write_beats.exists(tck + 1);
  endfunction

  function automatic bit read_free(int at_cycle, int phase);
    longint tck = 2 * longint'(at_cycle + read_latency) + phase;
    return !read_busy.exists(tck) && !read_busy.exists(tck + 1);
  endfunction

  function automatic void book(logic [12:0] col, int at_cycle, int phase);
    longint tck;
    if (col[12:11] == COL_WR) begin
      tck = 2 * longint'(at_cycle + cfg.twl) + phase;
      write_beats[tck] = random_beat();
      write_beats[tck + 1] = random_beat();
      if (tck + 1 > last_data_tck) last_data_tck = tck + 1;
    end
    if (col[12:11] == COL_RD) begin
      tck = 2 * longint'(at_cycle + read_latency) + phase;
      read_busy[tck] = 1;
      read_busy[tck + 1] = 1;
    end
  endfunction

  function automatic logic [21:0] random_row();
    int pick = $urandom_range(0, 99);
    logic [2:0] op;
    if (pick < 45) op = ROW_ACT;
    else if (pick < 80) op = ROW_PRE;
    else if (pick < 88) op = ROW_PREA;
    else if (pick < 93) op = ROW_MRS;
    else if (pick < 97) op = ROW_REFPB;
    else op = ROW_REFAB;
    return row_cmd(op, 4'($urandom), 15'($urandom));
  endfunction

  function automatic sch_slot_t random_traffic(int at_cycle);
    sch_slot_t slot = '0;
    for (int phase = 0; phase < 2; phase++) begin
      if ($urandom_range(0, 99) < sch_traffic_pct[PC]) begin
        logic [21:0] row = random_row();
        if (phase == 0) slot.row_ph0 = row;
        else slot.row_ph1 = row;
      end
      if ($urandom_range(0, 99) < sch_traffic_pct[PC]) begin
        bit write = $urandom_range(0, 1);
        logic [12:0] col = col_cmd(write ? COL_WR : COL_RD, 4'($urandom), 7'($urandom));
        if (write ? write_free(at_cycle, phase) : read_free(at_cycle, phase)) begin
          if (phase == 0) slot.col_ph0 = col;
          else slot.col_ph1 = col;
          book(col, at_cycle, phase);
        end
      end
    end
    return slot;
  endfunction

  function automatic sch_slot_t noise_slot();
    sch_slot_t slot;
    slot.row_ph0 = 22'($urandom);
    slot.row_ph1 = 22'($urandom);
    slot.col_ph0 = 13'($urandom);
    slot.col_ph1 = 13'($urandom);
    if (slot.col_ph0[12:11] == COL_RD) slot.col_ph0[12:11] = COL_WR;
    if (slot.col_ph1[12:11] == COL_RD) slot.col_ph1[12:11] = COL_WR;
    slot.wrdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    slot.wrdata_en = 2'($urandom);
    return slot;
  endfunction

  // A yield request while sch_fence_ack is low, high for sch_stray_hold cycles
  function automatic bit stray_yield_level();
    if (!yield_req) begin
      stray_left = sch_stray_hold[PC] - 1;
      return 1;
    end
    if (stray_left > 0) begin
      stray_left--;
      return 1;
    end
    sch_stray_yield[PC] = 0;
    return 0;
  endfunction

  // PER CYCLE
  always @(posedge clk) begin
    automatic int next = cycle + 1;
    automatic sch_slot_t slot = '0;
    automatic bit ack_next = fence_ack;
    automatic bit yield_next = yield_req;
    automatic bit may_issue = 0;
    automatic logic [12:0] extra_col[2] = '{13'd0, 13'd0};

    // Fence handshake, reacting to the outputs of the cycle that just ended
    if (dfi_powered_up) case (state)
      S_OWN: begin
        if (fence_req) begin
          state = S_DRAIN;
          ready_cycle = int'((last_data_tck + 2) / 2) + 1;
          ready_cycle = larger(ready_cycle, next) + ((sch_ack_delay[PC] >= 0) ? sch_ack_delay[PC] : $urandom_range(0, 3));
        end else if (sch_stray_yield[PC]) begin
          yield_next = stray_yield_level();
        end else begin
          may_issue = 1;
        end
      end
      S_DRAIN: begin
        if (!fence_req) state = S_OWN;
        else if (sch_stray_yield[PC]) yield_next = stray_yield_level();
        else if (next >= ready_cycle) begin
          if (sch_pre_ack[PC].size() > 0) begin
            slot = sch_pre_ack[PC].pop_front();
            if (slot.col_ph0 != 0) book(slot.col_ph0, next, 0);
            if (slot.col_ph1 != 0) book(slot.col_ph1, next, 1);
          end
          else begin
            ack_next = 1;
            state = S_HELD;
            if (sch_yield_at_ack[PC]) begin
              sch_yield_at_ack[PC] = 0;
              yield_next = 1;
              state = S_YIELD_WAIT;
            end
          end
        end
      end
      S_HELD: begin
        if (!fence_req) begin
          state = S_RELEASE;
          release_cycle = next + $urandom_range(0, 2);
        end else if (sch_ack_drop[PC] > 0) begin
          ack_next = 0;
          release_cycle = next + sch_ack_drop[PC];
          sch_ack_drop[PC] = 0;
          state = S_ACK_DROP;
        end else if (sch_yield_go[PC]) begin
          sch_yield_go[PC] = 0;
          yield_next = 1;
          state = S_YIELD_WAIT;
        end
      end
      S_ACK_DROP: begin
        if (!fence_req) state = S_OWN;
        else if (sch_stray_yield[PC]) yield_next = stray_yield_level();
        else if (next >= release_cycle) begin
          ack_next = 1;
          state = S_HELD;
          if (sch_yield_at_ack[PC]) begin
            sch_yield_at_ack[PC] = 0;
            yield_next = 1;
            state = S_YIELD_WAIT;
          end
        end
      end
      S_YIELD_WAIT: begin
        if (fence_grant) begin
          state = S_GRANTED;
          work_left = sch_yield_hold[PC];
          refresh_due = sch_yield_refresh[PC];
        end else if (!fence_req) begin
          yield_next = 0;
          state = S_RELEASE;
          release_cycle = next + $urandom_range(0, 2);
        end
      end
      S_GRANTED: begin
        if (refresh_due) begin
          slot.row_ph0 = row_cmd(ROW_REFAB, 4'd0, 15'd0);
          refresh_due = 0;
        end else if (work_left > 0) begin
          may_issue = 1;
          work_left--;
        end else if (2 * longint'(next) > last_data_tck) begin
          yield_next = 0;
          state = S_RETURN;
        end
      end
      S_RETURN: begin
        if (!fence_grant) begin
          state = S_HELD;
          sch_yields_done[PC]++;
        end
      end
      S_RELEASE: begin
        yield_next = 0;
        if (next >= release_cycle) begin
          ack_next = 0;
          state = S_OWN;
        end
      end
      default: state = S_OWN;
    endcase

    // Commands
    if (sch_noise[PC]) begin
      slot = noise_slot();
    end else begin
      if (may_issue && sch_traffic_pct[PC] > 0) slot = random_traffic(next);
      if (sch_inject[PC].size() > 0) begin
        automatic sch_slot_t extra = sch_inject[PC].pop_front();
        if (extra.row_ph0 != 0) slot.row_ph0 = extra.row_ph0;
        if (extra.row_ph1 != 0) slot.row_ph1 = extra.row_ph1;
        if (extra.col_ph0 != 0) slot.col_ph0 = extra.col_ph0;
        if (extra.col_ph1 != 0) slot.col_ph1 = extra.col_ph1;
        extra_col[0] = extra.col_ph0;
        extra_col[1] = extra.col_ph1;
      end

      // Normal commands in every slot
      if (sch_flood[PC] > 0) begin
        slot.row_ph0 = row_cmd(ROW_PRE, 4'($urandom), 15'd0);
        slot.row_ph1 = row_cmd(ROW_PRE, 4'($urandom), 15'd0);
        slot.col_ph0 = col_cmd(COL_WR, 4'($urandom), 7'($urandom));
        slot.col_ph1 = col_cmd(COL_WR, 4'($urandom), 7'($urandom));
        extra_col[0] = slot.col_ph0;
        extra_col[1] = slot.col_ph1;
        sch_flood[PC]--;
      end
      if (extra_col[0] != 0) book(extra_col[0], next, 0);
      if (extra_col[1] != 0) book(extra_col[1], next, 1);

      // Write data of earlier WR commands
      for (int phase = 0; phase < 2; phase++) begin
        automatic longint tck = 2 * longint'(next) + phase;
        if (write_beats.exists(tck)) begin
          slot.wrdata[128 * phase +: 128] = write_beats[tck];
          slot.wrdata_en[phase] = 1;
          write_beats.delete(tck);
        end
        if (read_busy.exists(tck)) read_busy.delete(tck);
      end
    end

    #0.1;
    row_ph0 = slot.row_ph0;
    row_ph1 = slot.row_ph1;
    col_ph0 = slot.col_ph0;
    col_ph1 = slot.col_ph1;
    wrdata = slot.wrdata;
    wrdata_en = slot.wrdata_en;
    fence_ack = ack_next;
    yield_req = yield_next;
  end

endmodule
