`timescale 1ns / 1ps

module dfi_monitor #(
  parameter int PC = 0
) (
  input logic clk,
  input logic rst_n,
  input int cycle,
  input logic [21:0] sch_row_ph0,
  input logic [21:0] sch_row_ph1,
  input logic [12:0] sch_col_ph0,
  input logic [12:0] sch_col_ph1,
  input logic [255:0] sch_wrdata,
  input logic [1:0] sch_wrdata_en,
  input logic sch_fence_ack,
  input logic sch_yield_req,
  input logic [21:0] dfi_row_ph0,
  input logic [21:0] dfi_row_ph1,
  input logic [12:0] dfi_col_ph0,
  input logic [12:0] dfi_col_ph1,
  input logic [255:0] dfi_wrdata,
  input logic [1:0] dfi_wrdata_en,
  input logic [255:0] dfi_rddata,
  input logic [1:0] dfi_rddata_valid,
  input logic fence_req,
  input logic fence_grant
);
  import pseq_tb_pkg::*;
  import pseq_scoreboard_pkg::*;

  localparam int M_OUT = 0;
  localparam int M_PREA = 1;
  localparam int M_ENTER = 2;
  localparam int M_REOPEN = 3;
  localparam int M_RUN = 4;
  localparam int M_EXITED = 5;
  localparam int M_GRANTED = 6;
  localparam int M_STOPPED = 7;

  typedef struct {
    bit valid;
    longint tck;
    timing_t t;
  } stamp_t;

  typedef struct {
    int cycle;
    int wr_cycle;
    logic [255:0] data;
    bit known;
  } data_slot_t;

  typedef struct {
    bit seq;
    int desc;
    int line;
  } read_owner_t;

  // HISTORY
  sch_slot_t sch_d1;
  sch_slot_t sch_d2;
  int history = 0;
  logic [12:0] dfi_col_ph1_prev = '0;
  bit reset_prev_edge = 1;
  stamp_t last_any[KINDS];
  stamp_t last_seq[KINDS];
  data_slot_t data_slots[$];
  read_owner_t reads[$];
  bit half_beat = 0;
  logic [127:0] first_beat;

  // FENCE STATE
  int mode = M_OUT;
  int mode_before_stop = M_OUT;
  int stop_cycle = 0;
  bit prea_pending = 0;
  bit row_open = 0;
  logic [14:0] open_row = '0;
  bit saved_open = 0;
  bit pending_reopen = 0;
  bit reopen_optional = 0;
  int rd_desc = -1;
  int release_cycle = -1;
  int rd_line = -1;
  bit req_prev = 0;
  bit grant_prev = 0;
  bit ack_prev = 0;
  bit yield_prev = 0;
  int yield_start = -1;
  bit yield_late_reported = 0;

  // A command registered just before rst_dfi_n asserts stays on the outputs until the first edge of the reset, while the
  // bench has already taken the reset values. That one cycle (reset_cut) is judged against the MRS values held before
  // and matched against the scoreboard, which the monitor empties only after it (dfi_reset_at_edge). From the first edge
  // of the reset on, a sequencer command or a high fence_req or fence_grant fails (interface.rst, Resets, rst_dfi_n).
  bit reset_cut = 0;
  logic [18:0] enter_before = '0;
  logic [18:0] exit_before = '0;
  logic [18:0] enter_value;
  logic [18:0] exit_value;

  // TRACE STATE
  sch_slot_t sch_traced;
  logic [21:0] dfi_traced_row_ph0 = '0;
  logic [21:0] dfi_traced_row_ph1 = '0;
  logic [12:0] dfi_traced_col_ph0 = '0;
  logic [12:0] dfi_traced_col_ph1 = '0;
  logic [255:0] dfi_traced_wrdata = '0;
  logic [1:0] dfi_traced_wrdata_en = '0;
  bit dfi_traced_req = 0;
  bit dfi_traced_grant = 0;
  bit sch_traced_ack = 0;
  bit sch_traced_yield = 0;

  initial begin
    sch_d1 = empty_slot();
    sch_d2 = empty_slot();
    sch_traced = empty_slot();
    for (int kind = 0; kind < KINDS; kind++) begin
      last_any[kind].valid = 0;
      last_seq[kind].valid = 0;
    end
  end

  function automatic stamp_t stamp(longint tck);
    stamp_t value;
    value.valid = 1;
    value.tck = tck;
    value.t = cfg;
    return value;
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // WINDOW CHECKS
  function automatic void check_windows(int kind, int at_cycle, string what);
    for (int from = 0; from < KINDS; from++) begin
      if (last_any[from].valid) begin
        int needed = smaller(window(from, kind, last_any[from].t), window(from, kind, cfg));
        if (needed > 0 && 2 * longint'(at_cycle) < last_any[from].tck + 2 * needed)
          fail($sformatf("pc%0d timing: %s at cycle %0d comes %0d tCK after %s at cycle %0d phase %0d, window needs %0d cycles",
                         PC, what, at_cycle, 2 * longint'(at_cycle) - last_any[from].tck, kind_name(from),
                         last_any[from].tck / 2, last_any[from].tck % 2, needed));
      end
    end
  endfunction

  function automatic void check_same_cycle(int kind, int other_kind, int at_cycle, string what, string other);
    if (other_kind >= 0 && window(other_kind, kind, cfg) > 0)
      fail($sformatf("pc%0d timing: %s at cycle %0d shares phase 0 with %s", PC, what, at_cycle, other));
  endfunction

  function automatic void windows_expired(int at_cycle, string event_name);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (last_seq[kind].valid) begin
        int needed = longest_window(kind, last_seq[kind].t);
        if (2 * longint'(at_cycle) < last_seq[kind].tck + 2 * needed)
          fail($sformatf("pc%0d fence: %s at cycle %0d while the window of the sequencer %s at cycle %0d (%0d cycles) is open",
                         PC, event_name, at_cycle, kind_name(kind), last_seq[kind].tck / 2, needed));
      end
    end
  endfunction

  function automatic int sequencer_reads_owed();
    int owed = 0;
    foreach (reads[i]) if (reads[i].seq) owed++;
    return owed;
  endfunction

  // SCOREBOARD DELIVERY
  function automatic void deliver(bit is_row, logic [21:0] row, logic [12:0] col, int at_cycle);
    expected_t hit;
    bit matched = 0;
    hit.data = '0;
    hit.result_line = -1;
    hit.desc = -1;
    if (board[PC].enabled) begin
      string problem = board[PC].match(is_row, row, col, hit);
      if (problem != "") begin
        fail($sformatf("pc%0d scoreboard: %s", PC, problem));
        board[PC].enabled = 0;
      end else begin
        matched = 1;
        if (reset_cut) reset_cut_matched[PC]++;
      end
    end
    if (is_row) begin
      if (row[21:19] == ROW_ACT) begin
        row_open = 1;
        open_row = row[14:0];
      end
      if (row[21:19] == ROW_PREA) row_open = 0;
    end else if (col[12:11] == COL_RD) begin
      rd_desc = hit.desc;
      rd_line = hit.result_line;
    end else if (col[12:11] == COL_WR) begin
      data_slot_t slot;
      slot.cycle = at_cycle + cfg.twl;
      slot.wr_cycle = at_cycle;
      slot.data = hit.data;
      slot.known = matched;
      data_slots.push_back(slot);
      if (record_wr) good_wr[PC][at_cycle] = 0;
    end
  endfunction

  // FENCE SEQUENCE
  function automatic void classify(bit is_row, logic [21:0] row, logic [12:0] col, int at_cycle);
    string what = is_row ? row_text(row) : col_text(col);
    int state = mode;
    if (mode == M_STOPPED) begin
      // A command decided before the sequencer saw sch_fence_ack fall still goes out. It is judged in the state the
      // sequencer had reached, which moves on, while the monitor stays stopped until sch_fence_ack rises again.
      if (at_cycle <= stop_cycle + 3) begin
        mode = mode_before_stop;
        classify(is_row, row, col, at_cycle);
        if (mode != M_STOPPED) begin
          mode_before_stop = mode;
          mode = M_STOPPED;
        end
      end else begin
        fail($sformatf("pc%0d fence: %s at cycle %0d after sch_fence_ack fell at cycle %0d", PC, what, at_cycle, stop_cycle));
      end
      return;
    end
    case (state)
      M_PREA: begin
        if (is_row && row[21:19] == ROW_PREA) mode = M_ENTER;
        else fail($sformatf("pc%0d fence: first command after taking the DRAM must be PREA, got %s at cycle %0d", PC, what, at_cycle));
      end
      M_ENTER: begin
        // A yield that arrives while the DRAM is being taken or taken back may be answered at once with PREA and MRS_EXIT.
        if (yield_start >= 0 && is_row && row[21:19] == ROW_PREA) mode = M_ENTER;
        else if (yield_start >= 0 && is_row && row == {ROW_MRS, exit_value}) begin
          mode = M_EXITED;
          saved_open = pending_reopen;
        end else if (is_row && row == {ROW_MRS, enter_value}) mode = pending_reopen ? M_REOPEN : M_RUN;
        else fail($sformatf("pc%0d fence: PREA must be followed by MRS_ENTER (%s), got %s at cycle %0d",
                            PC, row_text({ROW_MRS, enter_value}), what, at_cycle));
      end
      M_REOPEN: begin
        if (yield_start >= 0 && is_row && row[21:19] == ROW_PREA) begin
          row_open = 1;
          mode = M_RUN;
          prea_pending = 1;
        end else if (is_row && row == row_cmd(ROW_ACT, 4'd0, open_row)) begin
          mode = M_RUN;
          row_open = 1;
        end else if (reopen_optional) begin
          mode = M_RUN;
          classify(is_row, row, col, at_cycle);
        end else fail($sformatf("pc%0d fence: resumption must reopen row %h before anything else, got %s at cycle %0d",
                                PC, open_row, what, at_cycle));
      end
      M_RUN: begin
        if (is_row && row[21:19] == ROW_PREA) begin
          if (prea_pending) deliver(1, row_cmd(ROW_PREA, 4'd0, 15'd0), '0, at_cycle);
          prea_pending = 1;
        end else if (is_row && row == {ROW_MRS, exit_value} && prea_pending) begin
          prea_pending = 0;
          mode = M_EXITED;
          saved_open = row_open;
          row_open = 0;
        end else begin
          if (prea_pending) begin
            deliver(1, row_cmd(ROW_PREA, 4'd0, 15'd0), '0, at_cycle);
            prea_pending = 0;
          end
          deliver(is_row, row, col, at_cycle);
        end
      end
      M_EXITED: fail($sformatf("pc%0d fence: %s at cycle %0d after MRS_EXIT", PC, what, at_cycle));
      M_GRANTED: fail($sformatf("pc%0d fence: %s at cycle %0d while fence_grant is high", PC, what, at_cycle));
      default: fail($sformatf("pc%0d fence: %s at cycle %0d before sch_fence_ack was seen", PC, what, at_cycle));
    endcase
  endfunction

  // PER CYCLE
  always @(posedge clk) begin
    automatic int c = cycle;
    automatic bit in_reset = reset_prev_edge;
    automatic sch_slot_t sch_now;
    automatic bit seq_row_valid = 0;
    automatic bit seq_col_valid = 0;
    automatic int seq_row_kind = -1;
    automatic int seq_col_kind = -1;
    automatic int normal_row_kind = -1;
    automatic int normal_col_kind = -1;
    automatic data_slot_t slot;
    automatic bit slot_valid = 0;
    automatic int owed_before = sequencer_reads_owed();  // bursts not complete by the previous edge

    reset_cut = !rst_n && !reset_prev_edge;
    enter_value = reset_cut ? enter_before : mrs_enter[PC];
    exit_value = reset_cut ? exit_before : mrs_exit[PC];

    sch_now.row_ph0 = sch_row_ph0;
    sch_now.row_ph1 = sch_row_ph1;
    sch_now.col_ph0 = sch_col_ph0;
    sch_now.col_ph1 = sch_col_ph1;
    sch_now.wrdata = sch_wrdata;
    sch_now.wrdata_en = sch_wrdata_en;

    // After the first edge of the power-up reset the DFI slots still hold power-up values, but the fence is already low.
    if (history == 1 && in_reset && (fence_req || fence_grant))
      fail($sformatf("pc%0d reset: fence_req=%0d fence_grant=%0d at cycle %0d during rst_dfi_n", PC, fence_req, fence_grant, c));

    if (history >= 2) begin

      // PASS-THROUGH
      if (dfi_row_ph1 !== sch_d2.row_ph1)
        fail($sformatf("pc%0d pass-through: dfi row_ph1 %h at cycle %0d, sch gave %h", PC, dfi_row_ph1, c, sch_d2.row_ph1));
      if (dfi_col_ph1 !== sch_d2.col_ph1)
        fail($sformatf("pc%0d pass-through: dfi col_ph1 %h at cycle %0d, sch gave %h", PC, dfi_col_ph1, c, sch_d2.col_ph1));
      if (sch_d2.row_ph0 != 0 && dfi_row_ph0 !== sch_d2.row_ph0)
        fail($sformatf("pc%0d pass-through: normal row %s replaced by %s at cycle %0d", PC, row_text(sch_d2.row_ph0), row_text(dfi_row_ph0), c));
      if (sch_d2.col_ph0 != 0 && dfi_col_ph0 !== sch_d2.col_ph0)
        fail($sformatf("pc%0d pass-through: normal column %s replaced by %s at cycle %0d", PC, col_text(sch_d2.col_ph0), col_text(dfi_col_ph0), c));
      seq_row_valid = sch_d2.row_ph0 == 0 && dfi_row_ph0 != 0;
      seq_col_valid = sch_d2.col_ph0 == 0 && dfi_col_ph0 != 0;
      if (sch_d2.row_ph0 != 0) normal_row_kind = row_kind(sch_d2.row_ph0);
      if (sch_d2.col_ph0 != 0) normal_col_kind = col_kind(sch_d2.col_ph0);

      // SEQUENCER COMMANDS
      if (seq_row_valid || seq_col_valid) begin
        automatic string what = seq_row_valid ? row_text(dfi_row_ph0) : col_text(dfi_col_ph0);
        seq_commands[PC]++;
        if (release_cycle >= 0 && first_command_after_reset[PC] < 0) first_command_after_reset[PC] = c - release_cycle;
        if (in_reset) fail($sformatf("pc%0d reset: sequencer command %s at cycle %0d during rst_dfi_n", PC, what, c));
        if (!fence_req || fence_grant)
          fail($sformatf("pc%0d fence: sequencer command %s at cycle %0d with fence_req=%0d fence_grant=%0d", PC, what, c, fence_req, fence_grant));
      end
      if (seq_row_valid) begin
        automatic string what = row_text(dfi_row_ph0);
        seq_row_kind = row_kind(dfi_row_ph0);
        if (!(dfi_row_ph0[21:19] inside {ROW_ACT, ROW_PREA, ROW_MRS}))
          fail($sformatf("pc%0d sequencer row command of a kind it never issues: %s at cycle %0d", PC, what, c));
        if (dfi_row_ph0[21:19] == ROW_ACT && dfi_row_ph0[18:15] != 0)
          fail($sformatf("pc%0d sequencer ACT with bank %0d at cycle %0d", PC, dfi_row_ph0[18:15], c));
        if (dfi_row_ph0[21:19] == ROW_ACT) act_count[PC]++;
        if (seq_row_kind >= 0) begin
          check_windows(seq_row_kind, c, {"sequencer ", what});
          check_same_cycle(seq_row_kind, normal_row_kind, c, {"sequencer ", what}, "a normal row command");
          check_same_cycle(seq_row_kind, normal_col_kind, c, {"sequencer ", what}, "a normal column command");
        end
      end
      if (seq_col_valid) begin
        automatic string what = col_text(dfi_col_ph0);
        seq_col_kind = col_kind(dfi_col_ph0);
        if (seq_col_kind < 0) fail($sformatf("pc%0d reserved column op from the sequencer at cycle %0d", PC, c));
        if (dfi_col_ph0[10:7] != 0) fail($sformatf("pc%0d sequencer %s with a bank field at cycle %0d", PC, what, c));
        if (sch_d2.col_ph1 != 0)
          fail($sformatf("pc%0d merge: sequencer %s at cycle %0d beside a normal phase-1 column", PC, what, c));
        if (dfi_col_ph1_prev != 0)
          fail($sformatf("pc%0d merge: sequencer %s at cycle %0d right after a normal phase-1 column", PC, what, c));
        if (seq_col_kind == K_RD && reads.size() >= 32)
          fail($sformatf("pc%0d reads: sequencer RD at cycle %0d with %0d reads outstanding", PC, c, reads.size()));
        if (seq_col_kind == K_RD) rd_count[PC]++;
        if (seq_col_kind == K_WR) wr_count[PC]++;
        if (seq_col_kind >= 0) begin
          check_windows(seq_col_kind, c, {"sequencer ", what});
          check_same_cycle(seq_col_kind, seq_row_kind, c, {"sequencer ", what}, "a sequencer row command");
          check_same_cycle(seq_col_kind, normal_row_kind, c, {"sequencer ", what}, "a normal row command");
          if (seq_row_kind >= 0) check_same_cycle(seq_row_kind, seq_col_kind, c, "sequencer row command", {"sequencer ", what});
        end
        if (record_wr && seq_col_kind == K_WR) begin
          if (first_wr_cycle[PC] < 0) first_wr_cycle[PC] = c;
          last_wr_cycle[PC] = c;
        end
      end

      // FENCE SEQUENCE AND SCOREBOARD
      rd_desc = -1;
      rd_line = -1;
      if (!in_reset) begin
        if (seq_row_valid && seq_col_valid && !board[PC].head_is_row() && mode == M_RUN && !prea_pending) begin
          classify(0, '0, dfi_col_ph0, c);
          classify(1, dfi_row_ph0, '0, c);
        end else begin
          if (seq_row_valid) classify(1, dfi_row_ph0, '0, c);
          if (seq_col_valid) classify(0, '0, dfi_col_ph0, c);
        end
      end
      if (dfi_powered_up && seq_col_valid && seq_col_kind == K_RD) begin
        automatic read_owner_t owner;
        owner.seq = !in_reset;
        owner.desc = rd_desc;
        owner.line = rd_line;
        reads.push_back(owner);
      end

      // WRITE DATA
      while (data_slots.size() > 0 && data_slots[0].cycle < c) void'(data_slots.pop_front());
      if (data_slots.size() > 0 && data_slots[0].cycle == c) begin
        slot = data_slots.pop_front();
        slot_valid = 1;
      end
      if (sch_d2.wrdata_en != 0) begin
        if (dfi_wrdata_en !== sch_d2.wrdata_en || dfi_wrdata !== sch_d2.wrdata)
          fail($sformatf("pc%0d pass-through: normal write data (enable %b) at cycle %0d came out changed (enable %b)",
                         PC, sch_d2.wrdata_en, c, dfi_wrdata_en));
        if (slot_valid && !in_reset) begin
          fail($sformatf("pc%0d merge: sequencer write data for the WR at cycle %0d meets normal write data at cycle %0d",
                         PC, slot.wr_cycle, c));
        end
      end else if (slot_valid) begin
        if (dfi_wrdata_en === 2'b11 && (!slot.known || dfi_wrdata === slot.data)) begin
          if (record_wr) good_wr[PC][slot.wr_cycle] = 1;
        end else if (in_reset && dfi_wrdata_en === 2'b00 && dfi_wrdata === sch_d2.wrdata) begin
          // data of a WR cut off by rst_dfi_n may be dropped
        end else if (dfi_wrdata_en !== 2'b11) begin
          fail($sformatf("pc%0d write data: sequencer WR at cycle %0d needs wrdata_en=3 at cycle %0d (tWL %0d), got %b",
                         PC, slot.wr_cycle, c, cfg.twl, dfi_wrdata_en));
        end else begin
          fail($sformatf("pc%0d write data: sequencer WR at cycle %0d sent %h, tile line holds %h",
                         PC, slot.wr_cycle, dfi_wrdata, slot.data));
        end
      end else if (dfi_wrdata_en !== 2'b00 || dfi_wrdata !== sch_d2.wrdata) begin
        fail($sformatf("pc%0d write data: wrdata_en=%b at cycle %0d with no WR tWL (%0d) cycles before and no normal data",
                       PC, dfi_wrdata_en, c, cfg.twl));
      end

      // READ DATA OWNERSHIP
      for (int phase = 0; phase < 2; phase++) begin
        if (dfi_rddata_valid[phase]) begin
          automatic logic [127:0] beat = dfi_rddata[128 * phase +: 128];
          if (!half_beat) begin
            first_beat = beat;
            half_beat = 1;
          end else begin
            half_beat = 0;
            if (reads.size() == 0) begin
              fail($sformatf("pc%0d reads: a read burst returned at cycle %0d with no RD outstanding", PC, c));
            end else begin
              automatic read_owner_t owner = reads.pop_front();
              if (owner.seq && owner.line >= 0) board[PC].capture(owner.desc, owner.line, {beat, first_beat});
            end
          end
        end
      end
      if (dfi_powered_up && normal_col_kind == K_RD) begin
        automatic read_owner_t owner;
        owner.seq = 0;
        owner.desc = -1;
        owner.line = -1;
        reads.push_back(owner);
      end
      if (dfi_powered_up && sch_d2.col_ph1 != 0 && col_kind(sch_d2.col_ph1) == K_RD) begin
        automatic read_owner_t owner;
        owner.seq = 0;
        owner.desc = -1;
        owner.line = -1;
        reads.push_back(owner);
      end
      if (reads.size() > max_outstanding[PC]) max_outstanding[PC] = reads.size();

      // WINDOW HISTORY
      if (normal_row_kind >= 0) last_any[normal_row_kind] = stamp(2 * longint'(c));
      if (normal_col_kind >= 0) last_any[normal_col_kind] = stamp(2 * longint'(c));
      if (seq_row_kind >= 0) begin
        last_any[seq_row_kind] = stamp(2 * longint'(c));
        last_seq[seq_row_kind] = stamp(2 * longint'(c));
      end
      if (seq_col_kind >= 0) begin
        last_any[seq_col_kind] = stamp(2 * longint'(c));
        last_seq[seq_col_kind] = stamp(2 * longint'(c));
      end
      if (sch_d2.row_ph1 != 0 && row_kind(sch_d2.row_ph1) >= 0) last_any[row_kind(sch_d2.row_ph1)] = stamp(2 * longint'(c) + 1);
      if (sch_d2.col_ph1 != 0 && col_kind(sch_d2.col_ph1) >= 0) last_any[col_kind(sch_d2.col_ph1)] = stamp(2 * longint'(c) + 1);

      // FENCE HANDSHAKE
      if (in_reset) begin
        if (fence_req || fence_grant)
          fail($sformatf("pc%0d reset: fence_req=%0d fence_grant=%0d at cycle %0d during rst_dfi_n", PC, fence_req, fence_grant, c));
        mode = M_OUT;
        prea_pending = 0;
        row_open = 0;
        yield_start = -1;
        for (int kind = 0; kind < KINDS; kind++) last_seq[kind].valid = 0;
        foreach (reads[i]) begin
          reads[i].seq = 0;
          reads[i].line = -1;
        end
      end else begin
        if (fence_grant && !fence_req)
          fail($sformatf("pc%0d fence: fence_grant high without fence_req at cycle %0d", PC, c));
        if (fence_req && !req_prev) begin
          if (ack_prev)
            fail($sformatf("pc%0d fence: fence_req rose at cycle %0d while sch_fence_ack was still high", PC, c));
          mode = M_OUT;
          pending_reopen = 0;
          fence_entries[PC]++;
          if (release_cycle >= 0 && first_rise_after_reset[PC] < 0) first_rise_after_reset[PC] = c - release_cycle;
        end
        if (!fence_req && req_prev) begin
          if (prea_pending || !(mode inside {M_OUT, M_PREA, M_EXITED}))
            fail($sformatf("pc%0d fence: fence_req fell at cycle %0d without PREA and MRS_EXIT", PC, c));
          windows_expired(c, "fence_req fell");
          if (owed_before > 0)
            fail($sformatf("pc%0d fence: fence_req fell at cycle %0d with the data of %0d sequencer RDs still to return",
                           PC, c, owed_before));
          mode = M_OUT;
          if (yield_start >= 0) sch_yields_refused[PC]++;
          yield_start = -1;
        end
        if (fence_grant && !grant_prev) begin
          if (!yield_prev) fail($sformatf("pc%0d fence: fence_grant rose at cycle %0d with no yield request", PC, c));
          if (prea_pending || mode != M_EXITED)
            fail($sformatf("pc%0d fence: fence_grant rose at cycle %0d without PREA and MRS_EXIT", PC, c));
          windows_expired(c, "fence_grant rose");
          if (owed_before > 0)
            fail($sformatf("pc%0d fence: fence_grant rose at cycle %0d with the data of %0d sequencer RDs still to return",
                           PC, c, owed_before));
          if (yield_start >= 0) last_yield_cycles[PC] = c - yield_start;
          mode = M_GRANTED;
          grant_count[PC]++;
          yield_start = -1;
        end
        if (!fence_grant && grant_prev) begin
          if (yield_prev) fail($sformatf("pc%0d fence: fence_grant fell at cycle %0d while sch_yield_req was high", PC, c));
          if (fence_req) begin
            mode = M_PREA;
            pending_reopen = saved_open;
            reopen_optional = 0;
          end
        end
        if (fence_req && !fence_grant && ack_prev && !sch_fence_ack && mode inside {M_PREA, M_ENTER, M_REOPEN, M_RUN}) begin
          mode_before_stop = mode;
          mode = M_STOPPED;
          stop_cycle = c;
        end
        if (fence_req && !fence_grant && sch_fence_ack && mode == M_OUT) mode = M_PREA;
        if (sch_fence_ack && !ack_prev && mode == M_STOPPED) begin
          mode = M_PREA;
          pending_reopen = row_open;
          reopen_optional = 1;
        end
        if (sch_yield_req && !yield_prev && sch_fence_ack && fence_req && !fence_grant) begin
          yield_start = c;
          yield_late_reported = 0;
        end
        // sch_yield_req is sampled on the edge of yield_start, and a grant registered T_yield edges later shows a cycle on
        if (yield_start >= 0 && !yield_late_reported && c >= yield_start + 1 + yield_bound(cfg)) begin
          fail($sformatf("pc%0d yield: fence_grant still low at cycle %0d, sch_yield_req sampled high at cycle %0d (T_yield %0d)",
                         PC, c, yield_start, yield_bound(cfg)));
          yield_late_reported = 1;
        end
      end

      // RESET RELEASE
      if (in_reset && rst_n) begin
        release_cycle = c + 1;
        first_rise_after_reset[PC] = -1;
        first_command_after_reset[PC] = -1;
        for (int kind = 0; kind < KINDS; kind++) begin
          last_any[kind].valid = 1;
          last_any[kind].tck = 2 * longint'(c + 1);
          last_any[kind].t = timing_reset();
        end
      end
    end

    // The scoreboard forgets the descriptors on the first edge of rst_dfi_n, after this cycle has been matched.
    if (!rst_n) board[PC].dfi_reset_at_edge();

    // TRACE
    if (trace_on && history >= 2) begin
      if (sch_now != sch_traced || sch_fence_ack != sch_traced_ack || sch_yield_req != sch_traced_yield || sch_now != '0
          || sch_fence_ack || sch_yield_req)
        $display("T SCH %0d %0d %h %h %h %h %h %h %0d %0d", c, PC, sch_row_ph0, sch_row_ph1, sch_col_ph0, sch_col_ph1,
                 sch_wrdata_en, sch_wrdata, sch_fence_ack, sch_yield_req);
      if (dfi_row_ph0 != dfi_traced_row_ph0 || dfi_row_ph1 != dfi_traced_row_ph1 || dfi_col_ph0 != dfi_traced_col_ph0
          || dfi_col_ph1 != dfi_traced_col_ph1 || dfi_wrdata != dfi_traced_wrdata || dfi_wrdata_en != dfi_traced_wrdata_en
          || fence_req != dfi_traced_req || fence_grant != dfi_traced_grant || dfi_row_ph0 != 0 || dfi_row_ph1 != 0
          || dfi_col_ph0 != 0 || dfi_col_ph1 != 0 || dfi_wrdata != 0 || dfi_wrdata_en != 0 || fence_req || fence_grant)
        $display("T DFI %0d %0d %h %h %h %h %h %h %0d %0d", c, PC, dfi_row_ph0, dfi_row_ph1, dfi_col_ph0, dfi_col_ph1,
                 dfi_wrdata_en, dfi_wrdata, fence_req, fence_grant);
      if (dfi_rddata_valid != 0) $display("T RD %0d %0d %h %h", c, PC, dfi_rddata_valid, dfi_rddata);
    end
    sch_traced = sch_now;
    sch_traced_ack = sch_fence_ack;
    sch_traced_yield = sch_yield_req;
    dfi_traced_row_ph0 = dfi_row_ph0;
    dfi_traced_row_ph1 = dfi_row_ph1;
    dfi_traced_col_ph0 = dfi_col_ph0;
    dfi_traced_col_ph1 = dfi_col_ph1;
    dfi_traced_wrdata = dfi_wrdata;
    dfi_traced_wrdata_en = dfi_wrdata_en;
    dfi_traced_req = fence_req;
    dfi_traced_grant = fence_grant;

    // SHIFT
    dfi_col_ph1_prev = dfi_col_ph1;
    sch_d2 = sch_d1;
    sch_d1 = sch_now;
    if (history < 2) history++;
    req_prev = fence_req;
    grant_prev = fence_grant;
    ack_prev = sch_fence_ack;
    yield_prev = sch_yield_req;
    reset_prev_edge = !rst_n;
    enter_before = mrs_enter[PC];
    exit_before = mrs_exit[PC];
  end

endmodule
