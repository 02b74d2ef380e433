`timescale 1ns / 1ps

package pseq_scoreboard_pkg;
  import pseq_tb_pkg::*;

  typedef struct {
    bit is_row;
    logic [21:0] row;
    logic [12:0] col;
    logic [255:0] data;
    int tile_line;
    int result_line;
    int desc;
    bit marker;
  } expected_t;

  class scoreboard;
    int pc;
    bit enabled;

    // SHADOW OF THE HOST WRITES
    logic [255:0] store[64];
    bit store_known[64];
    logic [255:0] rows[32];
    bit rows_known[32];
    logic [255:0] tile[2][128];
    bit tile_known[2][128];

    // RESULT HALVES
    logic [255:0] result[2][32];
    bit result_known[2][32];
    logic [255:0] loose[int];
    int next_half;
    bit half_known;

    // DESCRIPTORS
    expected_t expected[$];
    int desc_half[int];
    int desc_tag[int];
    int pushed;
    int ended;
    int last_tag;
    int commands_matched;

    function new(int channel);
      pc = channel;
      enabled = 1;
      pushed = 0;
      ended = 0;
      last_tag = 0;
      commands_matched = 0;
      forget_memories();
      forget_results();
      next_half = 0;
      half_known = 1;
    endfunction

    function void forget_memories();
      foreach (store_known[line]) store_known[line] = 0;
      foreach (rows_known[beat]) rows_known[beat] = 0;
      for (int half = 0; half < 2; half++)
        for (int line = 0; line < 128; line++) tile_known[half][line] = 0;
    endfunction

    function void forget_results();
      for (int half = 0; half < 2; half++)
        for (int line = 0; line < 32; line++) result_known[half][line] = 0;
      loose.delete();
    endfunction

    // rst_dfi_n empties the queue and frees both halves. SRAM contents are not relied on afterwards. The tests only mark
    // the reset as due when they assert rst_dfi_n; the monitor applies it on the first clk_dfi edge of the reset, after it
    // has matched the command that was registered before that edge (interface.rst, Resets: nothing of the sequencer goes
    // out from that edge on, so the cycle before it still belongs to the running descriptor).
    bit reset_due = 0;
    bit chaos_due = 0;

    function void dfi_reset_at_edge();
      if (!reset_due) return;
      dfi_reset();
      if (chaos_due) chaos();
      reset_due = 0;
      chaos_due = 0;
    endfunction

    function void dfi_reset();
      expected.delete();
      forget_memories();
      forget_results();
      next_half = 0;
      half_known = 1;
      ended = pushed;
      last_tag = 0;
    endfunction

    function void chaos();
      enabled = 0;
      expected.delete();
      forget_memories();
      forget_results();
      half_known = 0;
    endfunction

    function void resume();
      expected.delete();
      ended = pushed;
      enabled = 1;
    endfunction

    // HOST WRITES
    function void write_store(int line, logic [255:0] data);
      store[line] = data;
      store_known[line] = 1;
    endfunction

    function void write_rows(int beat, logic [255:0] data);
      rows[beat] = data;
      rows_known[beat] = 1;
    endfunction

    function void write_tile(int half, int line, logic [255:0] data);
      tile[half][line] = data;
      tile_known[half][line] = 1;
    endfunction

    function logic [63:0] instruction(int address);
      logic [255:0] line = store[address / 4];
      return line[64 * (address % 4) +: 64];
    endfunction

    function logic [14:0] row_entry(int entry);
      logic [255:0] beat = rows[entry / 8];
      return beat[32 * (entry % 8) +: 15];
    endfunction

    function void add_row(logic [21:0] row, int desc);
      expected_t item;
      item.is_row = 1;
      item.row = row;
      item.col = '0;
      item.data = '0;
      item.tile_line = -1;
      item.result_line = -1;
      item.desc = desc;
      item.marker = 0;
      expected.push_back(item);
    endfunction

    function void add_col(logic [12:0] col, int tile_half, int line, int result_line, int desc);
      expected_t item;
      item.is_row = 0;
      item.row = '0;
      item.col = col;
      item.data = (line >= 0) ? tile[tile_half][line] : '0;
      item.tile_line = line;
      item.result_line = result_line;
      item.desc = desc;
      item.marker = 0;
      expected.push_back(item);
    endfunction

    // DESCRIPTOR EXPANSION
    function string push(logic [63:0] word);
      int id = pushed;
      int address = int'(word[7:0]);
      int entry = int'(word[15:8]);
      int rows_m1 = int'(word[23:16]);
      int tile_half = int'(word[24]);
      bit results = word[25];
      int counters[4] = '{0, 0, 0, 0};
      int nextrow_jumps = 0;
      int read_index = 0;
      int steps = 0;
      bit finished = 0;
      expected_t item;

      pushed++;
      desc_tag[id] = int'(word[47:32]);
      desc_half[id] = -2;
      if (results) begin
        desc_half[id] = half_known ? next_half : -1;
        next_half ^= 1;
      end

      while (!finished) begin
        logic [63:0] instr;
        int jump = -1;
        if (!store_known[address / 4]) return $sformatf("descriptor %0d uses store line %0d before it was written", id, address / 4);
        instr = instruction(address);
        case (instr[63:60])
          4'd1: begin
            if (!rows_known[entry / 8]) return $sformatf("descriptor %0d uses row-list entry %0d before it was written", id, entry);
            add_row(row_cmd(ROW_ACT, 4'd0, row_entry(entry)), id);
          end
          4'd2: begin
            for (int i = 0; i <= int'(instr[22:16]); i++) begin
              int line = (int'(instr[14:8]) + i) % 128;
              if (!tile_known[tile_half][line]) return $sformatf("descriptor %0d writes tile line %0d before it was filled", id, line);
              add_col(col_cmd(COL_WR, 4'd0, 7'((int'(instr[6:0]) + i) % 128)), tile_half, line, -1, id);
            end
          end
          4'd3: begin
            for (int i = 0; i <= int'(instr[22:16]); i++) begin
              add_col(col_cmd(COL_RD, 4'd0, 7'((int'(instr[6:0]) + i) % 128)), tile_half, -1, results ? read_index % 32 : -1, id);
              read_index++;
            end
          end
          4'd4: add_row(row_cmd(ROW_PREA, 4'd0, 15'd0), id);
          4'd5: add_row(row_cmd(ROW_MRS, instr[18:15], instr[14:0]), id);
          4'd6: counters[instr[33:32]] = int'(instr[7:0]);
          4'd7: begin
            if (counters[instr[33:32]] != 0) begin
              counters[instr[33:32]]--;
              jump = int'(instr[47:40]);
            end
          end
          4'd8: begin
            entry = (entry + 1) % 256;
            nextrow_jumps++;
            if (nextrow_jumps <= rows_m1) jump = int'(instr[47:40]);
          end
          4'd15: finished = 1;
          default: ;
        endcase
        address = (jump >= 0) ? jump : (address + 1) % 256;
        steps++;
        if (steps > 100000) return $sformatf("descriptor %0d does not reach END", id);
      end

      item.is_row = 0;
      item.row = '0;
      item.col = '0;
      item.data = '0;
      item.tile_line = -1;
      item.result_line = -1;
      item.desc = id;
      item.marker = 1;
      expected.push_back(item);
      retire_markers();
      return "";
    endfunction

    function void retire_markers();
      while (expected.size() > 0 && expected[0].marker) begin
        ended++;
        last_tag = desc_tag[expected[0].desc];
        void'(expected.pop_front());
      end
    endfunction

    function int commands_left();
      int count = 0;
      foreach (expected[i]) if (!expected[i].marker) count++;
      return count;
    endfunction

    function int commands_left_through(int desc);
      int count = 0;
      foreach (expected[i]) if (!expected[i].marker && expected[i].desc <= desc) count++;
      return count;
    endfunction

    function bit head_is_row();
      retire_markers();
      return expected.size() > 0 && expected[0].is_row;
    endfunction

    // COMMAND MATCHING
    function string match(bit is_row, logic [21:0] row, logic [12:0] col, output expected_t hit);
      expected_t head;
      retire_markers();
      if (expected.size() == 0)
        return is_row ? $sformatf("sequencer command %s matches no descriptor", row_text(row))
                      : $sformatf("sequencer command %s matches no descriptor", col_text(col));
      head = expected[0];
      if (head.is_row != is_row || (is_row && !((head.row[21:19] == ROW_PREA) ? row[21:19] == ROW_PREA : row == head.row))
          || (!is_row && col != head.col)) begin
        string got = is_row ? row_text(row) : col_text(col);
        string want = head.is_row ? row_text(head.row) : col_text(head.col);
        return $sformatf("descriptor %0d: expected %s, got %s (%0d commands matched so far)", head.desc, want, got, commands_matched);
      end
      hit = head;
      void'(expected.pop_front());
      commands_matched++;
      retire_markers();
      return "";
    endfunction

    // RESULT LINES
    function void capture(int desc, int line, logic [255:0] data);
      int half = desc_half.exists(desc) ? desc_half[desc] : -2;
      if (half >= 0) begin
        result[half][line] = data;
        result_known[half][line] = 1;
      end else if (half == -1) begin
        loose[desc * 32 + line] = data;
      end
    endfunction

    // The half of a descriptor pushed while the alternation was unknown is read back from STATUS.
    function void resolve_half(int half);
      int half_now = half;
      foreach (desc_half[desc]) begin
        if (desc_half[desc] == -1) begin
          desc_half[desc] = half_now;
          for (int line = 0; line < 32; line++) begin
            if (loose.exists(desc * 32 + line)) begin
              result[half_now][line] = loose[desc * 32 + line];
              result_known[half_now][line] = 1;
            end
          end
          half_now ^= 1;
        end
      end
      loose.delete();
      next_half = half_now;
      half_known = 1;
    endfunction
  endclass

  scoreboard board[2];

endpackage
