// Microinstruction fetch and sequencing through a predictive line buffer.
module pseq_fetch (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [7:0]   start_pc,
  input  logic [7:0]   start_row,
  input  logic [7:0]   row_count_m1,

  input  logic         store_wr_valid,
  input  logic [5:0]   store_wr_line,
  input  logic [255:0] store_wr_data,

  output logic         instr_valid,
  output logic [63:0]  instr,
  output logic [7:0]   instr_row,
  input  logic         instr_ready,

  output logic         busy
);

  // OPCODES
  localparam logic [3:0] OP_ACT     = 4'd1;
  localparam logic [3:0] OP_REGW    = 4'd5;
  localparam logic [3:0] OP_SETL    = 4'd6;
  localparam logic [3:0] OP_LOOP    = 4'd7;
  localparam logic [3:0] OP_NEXTROW = 4'd8;
  localparam logic [3:0] OP_END     = 4'd15;

  // STORE
  logic         store_read_q;      // drives the macro read
  logic [5:0]   store_line_q;
  logic         line_load_q;       // macro output is valid
  logic [255:0] store_rdata;

  pseq_sram_64x256 u_store (
    .clk   (clk),
    .ce    (store_read_q || store_wr_valid),
    .we    (store_wr_valid),
    .addr  (store_wr_valid ? store_wr_line : store_line_q),
    .wdata (store_wr_data),
    .rdata (store_rdata)
  );

  // LINE BUFFER
  logic [255:0] line_q;
  logic [5:0]   line_tag_q;
  logic         line_valid_q;

  always_ff @(posedge clk) begin
    if (line_load_q) begin
      line_q     <= store_rdata;
      line_tag_q <= store_line_q;
    end
  end

  // A host write can change any line, so it drops the buffer whatever its tag.
  always_ff @(posedge clk) begin
    if (!rst_n || start || store_wr_valid) begin
      line_valid_q <= 1'b0;
    end else if (line_load_q) begin
      line_valid_q <= 1'b1;
    end
  end

  // CURRENT INSTRUCTION
  logic [7:0]  pc_q;
  logic [7:0]  row_q;
  logic [7:0]  rows_left_q;
  logic [7:0]  loop_q [4];
  logic        run_q;

  logic [63:0] current;
  logic [3:0]  opcode;
  logic [1:0]  counter;
  logic [7:0]  target;

  assign current = line_q[pc_q[1:0]*64 +: 64];
  assign opcode  = current[63:60];
  assign counter = current[33:32];
  assign target  = current[47:40];

  // STEERING
  // Each fetch is steered to the store or to the buffer before it is made, as
  // in the predictive line buffer paper, Section III. Loop and row counts are
  // exact here, so the steering never mispredicts.
  logic       fetch_ready;
  logic       is_command;
  logic       is_end;
  logic       execute;
  logic       loop_taken;
  logic       row_taken;
  logic       taken;
  logic [7:0] next_pc;
  logic       leave_line;

  assign fetch_ready = run_q && line_valid_q && !store_read_q && !line_load_q;
  assign is_end      = opcode == OP_END;
  assign is_command  = (opcode >= OP_ACT && opcode <= OP_REGW) || is_end;
  assign execute     = fetch_ready && (!is_command || !instr_valid || instr_ready);

  assign loop_taken = opcode == OP_LOOP && loop_q[counter] != 8'd0;
  assign row_taken  = opcode == OP_NEXTROW && rows_left_q != 8'd0;
  assign taken      = loop_taken || row_taken;
  assign next_pc    = taken ? target : pc_q + 8'd1;
  assign leave_line = taken ? (target[7:2] != line_tag_q) : (pc_q[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q        <= 1'b0;
      store_read_q <= 1'b0;
      line_load_q  <= 1'b0;
    end else if (start) begin
      run_q        <= 1'b1;
      store_read_q <= 1'b1;
      line_load_q  <= 1'b0;
    end else begin
      run_q        <= run_q && !(execute && is_end);
      store_read_q <= execute && leave_line && !is_end;
      line_load_q  <= store_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store_line_q <= start_pc[7:2];
    end else if (execute) begin
      store_line_q <= next_pc[7:2];
    end
  end

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (start) begin
      pc_q        <= start_pc;
      row_q       <= start_row;
      rows_left_q <= row_count_m1;
    end else if (execute) begin
      pc_q <= next_pc;
      if (opcode == OP_NEXTROW) begin
        row_q <= row_q + 8'd1;
      end
      if (row_taken) begin
        rows_left_q <= rows_left_q - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || start) begin
        loop_q[i] <= 8'd0;
      end else if (execute && counter == 2'(i) && opcode == OP_SETL) begin
        loop_q[i] <= current[7:0];
      end else if (execute && counter == 2'(i) && loop_taken) begin
        loop_q[i] <= loop_q[i] - 8'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic        instr_valid_q;
  logic [63:0] instr_q;
  logic [7:0]  instr_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      instr_valid_q <= 1'b0;
    end else if (execute && is_command) begin
      instr_valid_q <= 1'b1;
    end else if (instr_ready) begin
      instr_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute && is_command) begin
      instr_q     <= current;
      instr_row_q <= row_q;
    end
  end

  assign instr_valid = instr_valid_q;
  assign instr       = instr_q;
  assign instr_row   = instr_row_q;
  assign busy        = run_q || instr_valid_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_read_q && execute))
        else $error("fetch reads the store and the line buffer together");
      if (execute) assert (line_tag_q == pc_q[7:2])
        else $error("line buffer served another line");
      if (store_read_q) assert (!line_valid_q || line_tag_q != store_line_q)
        else $error("store read of the line already buffered");
      assert (!(store_wr_valid && busy))
        else $error("store write while a descriptor fetches");
    end
  end

endmodule
