// Expands microinstructions into registered row and column command candidates.
module pseq_expand (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,

  input  logic         instr_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  instr,          // opcode and [22:0] only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   instr_row,
  output logic         instr_ready,

  input  logic         rl_wr_valid,
  input  logic [4:0]   rl_wr_beat,
  input  logic [255:0] rl_wr_data,

  output logic         cand_row_valid,
  output logic [21:0]  cand_row,
  input  logic         row_take,
  output logic         cand_col_valid,
  output logic [12:0]  cand_col,
  output logic [6:0]   cand_col_line,
  input  logic         col_take,

  output logic         open_row_valid,
  output logic [14:0]  open_row,
  output logic         done,
  output logic         busy
);

  // OPCODES AND COMMAND CODES
  localparam logic [3:0] OP_ACT   = 4'd1;
  localparam logic [3:0] OP_WR    = 4'd2;
  localparam logic [3:0] OP_RD    = 4'd3;
  localparam logic [3:0] OP_PRE   = 4'd4;
  localparam logic [3:0] OP_REGW  = 4'd5;
  localparam logic [2:0] ROW_ACT  = 3'd1;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_MRS  = 3'd6;
  localparam logic [1:0] COL_RD   = 2'd1;
  localparam logic [1:0] COL_WR   = 2'd2;

  // INSTRUCTION SLOT
  logic        slot_valid_q;
  logic [3:0]  slot_op_q;
  logic [22:0] slot_field_q;
  logic [7:0]  slot_row_q;
  logic        slot_load;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_valid_q <= 1'b0;
    end else if (instr_ready) begin
      slot_valid_q <= instr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (instr_ready) begin
      slot_op_q    <= instr[63:60];
      slot_field_q <= instr[22:0];
      slot_row_q   <= instr_row;
    end
  end

  // GENERATOR
  // One instruction at a time is turned into commands. A column burst keeps
  // its column, tile line and remaining count here and steps once per push.
  logic        gen_busy_q;
  logic        gen_act_q;
  logic        gen_col_q;
  logic [21:0] gen_cmd_q;        // row command, or column code in [12:7]
  logic [6:0]  gen_column_q;
  logic [6:0]  gen_line_q;
  logic [6:0]  gen_left_q;       // columns after the current one
  logic [7:0]  gen_entry_q;      // row-list entry of an ACT
  logic        gen_asked_q;
  logic        gen_row_ready_q;
  logic [14:0] row_address_q;
  logic        end_q;

  logic        next_valid_q;
  logic        gen_valid;
  logic        gen_push;
  logic        gen_free;
  logic [22:0] gen_command;      // {is_row, payload}

  assign gen_valid = gen_busy_q && (!gen_act_q || gen_row_ready_q);
  assign gen_push  = gen_valid && !next_valid_q;
  assign gen_free  = !gen_busy_q || (gen_push && (!gen_col_q || gen_left_q == 7'd0));
  assign slot_load = slot_valid_q && gen_free;

  assign instr_ready = !slot_valid_q || gen_free;

  assign gen_command = gen_col_q ? {1'b0, 2'b00, gen_line_q, gen_cmd_q[12:7], gen_column_q}
                               : {1'b1, gen_cmd_q[21:15], gen_act_q ? row_address_q : gen_cmd_q[14:0]};

  // Fetch hands over only commands and END, so any other code here is END.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      gen_busy_q <= 1'b0;
      end_q      <= 1'b0;
    end else if (slot_load) begin
      gen_busy_q <= slot_op_q >= OP_ACT && slot_op_q <= OP_REGW;
      end_q      <= slot_op_q > OP_REGW;
    end else if (gen_free) begin
      gen_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      gen_act_q    <= slot_op_q == OP_ACT;
      gen_col_q    <= slot_op_q == OP_WR || slot_op_q == OP_RD;
      gen_column_q <= slot_field_q[6:0];
      gen_line_q   <= slot_field_q[14:8];
      gen_left_q   <= slot_field_q[22:16];
      gen_entry_q  <= slot_row_q;
      case (slot_op_q)
        OP_ACT:  gen_cmd_q <= {ROW_ACT, 19'd0};
        OP_WR:   gen_cmd_q <= {9'd0, COL_WR, 11'd0};
        OP_RD:   gen_cmd_q <= {9'd0, COL_RD, 11'd0};
        OP_PRE:  gen_cmd_q <= {ROW_PREA, 19'd0};
        default: gen_cmd_q <= {ROW_MRS, slot_field_q[18:0]};
      endcase
    end else if (gen_push) begin
      gen_column_q <= gen_column_q + 7'd1;
      gen_line_q   <= gen_line_q + 7'd1;
      gen_left_q   <= gen_left_q - 7'd1;
    end
  end

  // ROW LIST
  // A beat of eight entries is written over eight cycles. An ACT read waits
  // behind those writes, so a descriptor started right after a row-list fill
  // still reads the new entries.
  logic         rl_ce_q;
  logic         rl_we_q;
  logic [7:0]   rl_addr_q;
  logic [14:0]  rl_wdata_q;
  logic [104:0] rl_pending_q;    // entries 1 to 7 of the beat
  logic [2:0]   rl_left_q;
  logic         rl_read_q;       // macro output valid
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  rl_rdata;        // entries keep [14:0]
  /* verilator lint_on UNUSEDSIGNAL */
  logic         rl_writing;
  logic         rl_ask;

  assign rl_writing = rl_wr_valid || rl_left_q != 3'd0;
  assign rl_ask     = gen_busy_q && gen_act_q && !gen_asked_q && !rl_writing;

  pseq_sram_256x32 u_rowlist (
    .clk   (clk),
    .ce    (rl_ce_q),
    .we    (rl_we_q),
    .addr  (rl_addr_q),
    .wdata ({17'd0, rl_wdata_q}),
    .rdata (rl_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rl_ce_q   <= 1'b0;
      rl_we_q   <= 1'b0;
      rl_left_q <= 3'd0;
      rl_read_q <= 1'b0;
    end else begin
      rl_ce_q   <= rl_writing || rl_ask;
      rl_we_q   <= rl_writing;
      rl_left_q <= rl_wr_valid ? 3'd7 : rl_left_q - {2'd0, rl_left_q != 3'd0};
      rl_read_q <= rl_ce_q && !rl_we_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rl_wr_valid) begin
      rl_addr_q  <= {rl_wr_beat, 3'd0};
      rl_wdata_q <= rl_wr_data[14:0];
      for (int k = 1; k < 8; k++) begin
        rl_pending_q[15*(k-1) +: 15] <= rl_wr_data[32*k +: 15];
      end
    end else if (rl_left_q != 3'd0) begin
      rl_addr_q    <= rl_addr_q + 8'd1;
      rl_wdata_q   <= rl_pending_q[14:0];
      rl_pending_q <= rl_pending_q >> 15;
    end else begin
      rl_addr_q <= gen_entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rl_read_q) begin
      row_address_q <= rl_rdata[14:0];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      gen_asked_q     <= 1'b0;
      gen_row_ready_q <= 1'b0;
    end else begin
      gen_asked_q     <= gen_asked_q || rl_ask;
      gen_row_ready_q <= gen_row_ready_q || rl_read_q;
    end
  end

  // CANDIDATES
  // The head is what the tracker sees. The second entry is filled by the
  // generator without looking at the takes, so a take in one cycle finds the
  // following command ready in the next cycle.
  logic        cand_valid_q;
  logic        cand_is_row_q;
  logic [21:0] cand_data_q;
  logic        next_is_row_q;
  logic [21:0] next_data_q;
  logic        take;
  logic        advance;

  assign take    = row_take || col_take;
  assign advance = !cand_valid_q || take;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cand_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else if (advance) begin
      cand_valid_q <= next_valid_q || gen_push;
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= next_valid_q || gen_push;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      {cand_is_row_q, cand_data_q} <= next_valid_q ? {next_is_row_q, next_data_q} : gen_command;
    end
    if (gen_push) begin
      {next_is_row_q, next_data_q} <= gen_command;
    end
  end

  assign cand_row_valid = cand_valid_q && cand_is_row_q;
  assign cand_row       = cand_data_q;
  assign cand_col_valid = cand_valid_q && !cand_is_row_q;
  assign cand_col       = cand_data_q[12:0];
  assign cand_col_line  = cand_data_q[19:13];

  // OPEN ROW
  logic        open_row_valid_q;
  logic [14:0] open_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      open_row_valid_q <= 1'b0;
    end else if (row_take && cand_data_q[21:19] == ROW_ACT) begin
      open_row_valid_q <= 1'b1;
    end else if (row_take && cand_data_q[21:19] == ROW_PREA) begin
      open_row_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_take && cand_data_q[21:19] == ROW_ACT) begin
      open_row_q <= cand_data_q[14:0];
    end
  end

  assign open_row_valid = open_row_valid_q;
  assign open_row       = open_row_q;
  assign done           = end_q && !cand_valid_q;
  assign busy           = rl_left_q != 3'd0 || rl_ce_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (row_take) assert (cand_row_valid) else $error("row take without a row candidate");
      if (col_take) assert (cand_col_valid) else $error("column take without a column candidate");
      if (next_valid_q) assert (cand_valid_q) else $error("second candidate without a head");
      if (rl_wr_valid) assert (rl_left_q == 3'd0) else $error("row-list beats closer than eight cycles");
    end
  end

endmodule
