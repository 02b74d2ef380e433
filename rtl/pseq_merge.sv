// Normal-command pass-through and the slot merge into the DFI output register.
module pseq_merge (
  input  logic         clk,

  // SCHEDULER
  input  logic [21:0]  sch_row_ph0,
  input  logic [21:0]  sch_row_ph1,
  input  logic [12:0]  sch_col_ph0,
  input  logic [12:0]  sch_col_ph1,
  input  logic [255:0] sch_wrdata,
  input  logic [1:0]   sch_wrdata_en,

  // SEQUENCER COMMANDS
  input  logic         row_issue,
  input  logic [21:0]  row_issue_cmd,
  input  logic         col_issue,
  input  logic [12:0]  col_issue_cmd,
  input  logic         issue_act,
  input  logic         issue_pre,
  input  logic         issue_mrs,
  input  logic         issue_rd,
  input  logic         issue_wr,
  input  logic         pim_wrdata_valid,
  input  logic [255:0] pim_wrdata,

  // DFI
  output logic [21:0]  dfi_row_ph0,
  output logic [21:0]  dfi_row_ph1,
  output logic [12:0]  dfi_col_ph0,
  output logic [12:0]  dfi_col_ph1,
  output logic [255:0] dfi_wrdata,
  output logic [1:0]   dfi_wrdata_en,
  input  logic [255:0] dfi_rddata,
  input  logic [1:0]   dfi_rddata_valid,
  output logic [1:0]   rdcap_valid,
  output logic [255:0] rdcap_data,

  // SLOTS FOR THE DECISION
  output logic         north_row0_busy,   // phase-0 row slot of the next cycle
  output logic         north_col_busy,    // either column slot of the next cycle
  output logic         last_col1_busy,    // phase-1 column on the DFI now
  output logic         north_blocks_pre,  // phase-0 RD or WR in the next cycle
  output logic         north_blocks_col,  // phase-0 ACT, MRS or REF in the next cycle
  output logic         north_any,         // any normal command captured
  output logic         north_rd_in,       // normal RD on the scheduler inputs now

  // CLASSES, BIT K FOR PHASE K
  output logic [1:0]   next_act,          // entering the DFI output register
  output logic [1:0]   next_pre,
  output logic [1:0]   next_mrs,
  output logic [1:0]   next_ref,
  output logic [1:0]   next_rd,
  output logic [1:0]   next_wr,
  output logic [1:0]   out_act,           // held in the DFI output register
  output logic [1:0]   out_pre,
  output logic [1:0]   out_mrs,
  output logic [1:0]   out_ref,
  output logic [1:0]   out_rd,
  output logic [1:0]   out_wr,
  output logic         out_any,

  // NORMAL TRAFFIC FOR THE ERROR COUNTS
  output logic [3:0]   north_cmd,         // non-zero row ph0, row ph1, col ph0, col ph1
  output logic         data_collision
);

  // NORTH CAPTURE
  logic [21:0]  north_row_ph0_q;
  logic [21:0]  north_row_ph1_q;
  logic [12:0]  north_col_ph0_q;
  logic [12:0]  north_col_ph1_q;
  logic [255:0] north_wrdata_q;
  logic [1:0]   north_wrdata_en_q;
  logic         north_row0_busy_q;
  logic         north_row1_busy_q;
  logic         north_col0_busy_q;
  logic         north_col1_busy_q;
  logic [1:0]   north_act_q;
  logic [1:0]   north_pre_q;
  logic [1:0]   north_mrs_q;
  logic [1:0]   north_ref_q;
  logic [1:0]   north_rd_q;
  logic [1:0]   north_wr_q;

  logic [2:0] sch_row_op [2];
  logic [1:0] sch_col_op [2];

  assign sch_row_op[0] = sch_row_ph0[21:19];
  assign sch_row_op[1] = sch_row_ph1[21:19];
  assign sch_col_op[0] = sch_col_ph0[12:11];
  assign sch_col_op[1] = sch_col_ph1[12:11];
  assign north_rd_in   = (sch_col_op[0] == 2'd1) || (sch_col_op[1] == 2'd1);

  // Slots count as taken on any non-zero bit, so a sequencer command never
  // overwrites a field even when its op is zero.
  always_ff @(posedge clk) begin
    north_row_ph0_q   <= sch_row_ph0;
    north_row_ph1_q   <= sch_row_ph1;
    north_col_ph0_q   <= sch_col_ph0;
    north_col_ph1_q   <= sch_col_ph1;
    north_wrdata_q    <= sch_wrdata;
    north_wrdata_en_q <= sch_wrdata_en;
    north_row0_busy_q <= |sch_row_ph0;
    north_row1_busy_q <= |sch_row_ph1;
    north_col0_busy_q <= |sch_col_ph0;
    north_col1_busy_q <= |sch_col_ph1;
    for (int phase = 0; phase < 2; phase++) begin
      north_act_q[phase] <= sch_row_op[phase] == 3'd1;
      north_pre_q[phase] <= (sch_row_op[phase] == 3'd2) || (sch_row_op[phase] == 3'd3);
      north_ref_q[phase] <= (sch_row_op[phase] == 3'd4) || (sch_row_op[phase] == 3'd5);
      north_mrs_q[phase] <= sch_row_op[phase] == 3'd6;
      north_rd_q[phase]  <= sch_col_op[phase] == 2'd1;
      north_wr_q[phase]  <= sch_col_op[phase] == 2'd2;
    end
  end

  // A normal command in phase 0 of the next cycle shares the phase with a
  // sequencer command, so it counts as earlier when it opens a window on it.
  assign north_row0_busy  = north_row0_busy_q;
  assign north_col_busy   = north_col0_busy_q || north_col1_busy_q;
  assign north_blocks_pre = north_rd_q[0] || north_wr_q[0];
  assign north_blocks_col = north_act_q[0] || north_mrs_q[0] || north_ref_q[0];
  assign north_cmd        = {north_col1_busy_q, north_col0_busy_q, north_row1_busy_q, north_row0_busy_q};
  assign north_any        = |north_cmd;

  // NEXT CLASSES
  // Sequencer commands are phase 0 only.
  assign next_act = {north_act_q[1], north_act_q[0] || issue_act};
  assign next_pre = {north_pre_q[1], north_pre_q[0] || issue_pre};
  assign next_mrs = {north_mrs_q[1], north_mrs_q[0] || issue_mrs};
  assign next_ref = north_ref_q;
  assign next_rd  = {north_rd_q[1], north_rd_q[0] || issue_rd};
  assign next_wr  = {north_wr_q[1], north_wr_q[0] || issue_wr};

  // DFI OUTPUT
  logic [21:0]  dfi_row_ph0_q;
  logic [21:0]  dfi_row_ph1_q;
  logic [12:0]  dfi_col_ph0_q;
  logic [12:0]  dfi_col_ph1_q;
  logic [255:0] dfi_wrdata_q;
  logic [1:0]   dfi_wrdata_en_q;
  logic         pim_data_wins;

  assign pim_data_wins  = pim_wrdata_valid && (north_wrdata_en_q == 2'b00);
  assign data_collision = pim_wrdata_valid && (north_wrdata_en_q != 2'b00);

  always_ff @(posedge clk) begin
    dfi_row_ph0_q   <= row_issue ? row_issue_cmd : north_row_ph0_q;
    dfi_row_ph1_q   <= north_row_ph1_q;
    dfi_col_ph0_q   <= col_issue ? col_issue_cmd : north_col_ph0_q;
    dfi_col_ph1_q   <= north_col_ph1_q;
    dfi_wrdata_q    <= pim_data_wins ? pim_wrdata : north_wrdata_q;
    dfi_wrdata_en_q <= pim_data_wins ? 2'b11 : north_wrdata_en_q;
  end

  assign dfi_row_ph0   = dfi_row_ph0_q;
  assign dfi_row_ph1   = dfi_row_ph1_q;
  assign dfi_col_ph0   = dfi_col_ph0_q;
  assign dfi_col_ph1   = dfi_col_ph1_q;
  assign dfi_wrdata    = dfi_wrdata_q;
  assign dfi_wrdata_en = dfi_wrdata_en_q;

  // CLASS COPY
  // A decoded twin of the DFI output register that loads the window
  // counters. It has no reset, like the register it mirrors, so a normal
  // command that leaves during the last reset cycle is still counted.
  logic [1:0] out_act_q;
  logic [1:0] out_pre_q;
  logic [1:0] out_mrs_q;
  logic [1:0] out_ref_q;
  logic [1:0] out_rd_q;
  logic [1:0] out_wr_q;
  logic       out_col1_busy_q;

  always_ff @(posedge clk) begin
    out_act_q       <= next_act;
    out_pre_q       <= next_pre;
    out_mrs_q       <= next_mrs;
    out_ref_q       <= next_ref;
    out_rd_q        <= next_rd;
    out_wr_q        <= next_wr;
    out_col1_busy_q <= north_col1_busy_q;
  end

  assign out_act        = out_act_q;
  assign out_pre        = out_pre_q;
  assign out_mrs        = out_mrs_q;
  assign out_ref        = out_ref_q;
  assign out_rd         = out_rd_q;
  assign out_wr         = out_wr_q;
  assign out_any        = |{out_act_q, out_pre_q, out_mrs_q, out_ref_q, out_rd_q, out_wr_q};
  assign last_col1_busy = out_col1_busy_q;

  // READ DATA CAPTURE
  logic [1:0]   rdcap_valid_q;
  logic [255:0] rdcap_data_q;

  always_ff @(posedge clk) begin
    rdcap_valid_q <= dfi_rddata_valid;
    rdcap_data_q  <= dfi_rddata;
  end

  assign rdcap_valid = rdcap_valid_q;
  assign rdcap_data  = rdcap_data_q;

  // SLOT RULES
  always_ff @(posedge clk) begin
    if (row_issue) assert (!north_row0_busy_q) else $error("sequencer row over a normal row");
    if (col_issue) assert (!north_col0_busy_q && !north_col1_busy_q && !out_col1_busy_q)
      else $error("sequencer column over a normal column");
    if (issue_pre) assert (!north_blocks_pre) else $error("PREA beside a normal column");
    if (col_issue) assert (!north_blocks_col) else $error("column beside a normal row that opens a window");
  end

endmodule
