// Timing windows of one pseudo-channel and the one-cycle issue decision.
module pseq_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_enable,     // low from the first edge of a reset

  // TIMING REGISTERS
  input  logic [5:0]  cfg_trcd,
  input  logic [5:0]  cfg_trp,
  input  logic [5:0]  cfg_tras,
  input  logic [5:0]  cfg_trrd,
  input  logic [5:0]  cfg_tccd,
  input  logic [5:0]  cfg_tfaw,
  input  logic [5:0]  cfg_twr,
  input  logic [5:0]  cfg_trtp,
  input  logic [5:0]  cfg_twtr,
  input  logic [5:0]  cfg_trtw,
  input  logic [5:0]  cfg_tmrd,
  input  logic [3:0]  cfg_twl,
  input  logic [8:0]  cfg_trfc,

  // CANDIDATES
  input  logic        fence_row_valid,
  input  logic [21:0] fence_row,
  output logic        fence_row_take,
  input  logic        expand_enable,
  input  logic        cand_row_valid,
  input  logic [21:0] cand_row,
  output logic        row_take,
  input  logic        cand_col_valid,
  input  logic [12:0] cand_col,
  input  logic [6:0]  cand_col_line,
  output logic        col_take,
  input  logic        reads_full,

  // SLOTS AND CLASSES FROM THE MERGE
  input  logic        north_row0_busy,
  input  logic        north_col_busy,
  input  logic        last_col1_busy,
  input  logic        north_blocks_pre,
  input  logic        north_blocks_col,
  input  logic [1:0]  next_act,
  input  logic [1:0]  next_pre,
  input  logic [1:0]  next_mrs,
  input  logic [1:0]  next_ref,
  input  logic [1:0]  next_rd,
  input  logic [1:0]  next_wr,
  input  logic [1:0]  out_act,
  input  logic [1:0]  out_pre,
  input  logic [1:0]  out_mrs,
  input  logic [1:0]  out_ref,
  input  logic [1:0]  out_rd,
  input  logic [1:0]  out_wr,

  // ISSUE
  output logic        row_issue,
  output logic [21:0] row_issue_cmd,
  output logic        col_issue,
  output logic [12:0] col_issue_cmd,
  output logic [6:0]  col_issue_line,
  output logic        issue_act,
  output logic        issue_pre,
  output logic        issue_mrs,
  output logic        issue_rd,
  output logic        issue_wr,
  output logic        windows_open
);

  // WINDOW LENGTHS
  logic [6:0] write_recovery;   // WR to PRE
  logic [6:0] write_to_read;    // WR to RD
  logic [5:0] act_to_act;       // tRRD and tFAW, since every sequencer ACT counts as four

  // A register value of 0 acts as 1 inside the sums as well.
  assign write_recovery = 7'(cfg_twl) + 7'd1 + ((cfg_twr == '0) ? 7'd1 : 7'(cfg_twr));
  assign write_to_read  = 7'(cfg_twl) + 7'd1 + ((cfg_twtr == '0) ? 7'd1 : 7'(cfg_twtr));
  assign act_to_act     = (cfg_tfaw > cfg_trrd) ? cfg_tfaw : cfg_trrd;

  // WINDOW COUNTERS
  // Sequencer commands are broadcast, so the largest per-bank count is the
  // only one that matters and each window is kept once for all 16 banks.
  logic open_rcd, open_ras, open_rp, open_wr, open_rtp, open_act;
  logic open_ccd, open_wtr, open_rtw, open_mrd, open_rfc;
  logic clear_rcd, clear_ras, clear_rp, clear_wr, clear_rtp, clear_act;
  logic clear_ccd, clear_wtr, clear_rtw, clear_mrd, clear_rfc;
  logic [1:0] out_column;
  logic [1:0] next_column;

  assign out_column  = out_rd | out_wr;
  assign next_column = next_rd | next_wr;

  pseq_window #(.WIDTH(6)) u_rcd (.clk, .rst_n, .window(cfg_trcd), .out_class(out_act), .next_class(next_act), .open(open_rcd), .clear(clear_rcd));
  pseq_window #(.WIDTH(6)) u_ras (.clk, .rst_n, .window(cfg_tras), .out_class(out_act), .next_class(next_act), .open(open_ras), .clear(clear_ras));
  pseq_window #(.WIDTH(6)) u_rp  (.clk, .rst_n, .window(cfg_trp), .out_class(out_pre), .next_class(next_pre), .open(open_rp), .clear(clear_rp));
  pseq_window #(.WIDTH(7)) u_wr  (.clk, .rst_n, .window(write_recovery), .out_class(out_wr), .next_class(next_wr), .open(open_wr), .clear(clear_wr));
  pseq_window #(.WIDTH(6)) u_rtp (.clk, .rst_n, .window(cfg_trtp), .out_class(out_rd), .next_class(next_rd), .open(open_rtp), .clear(clear_rtp));
  pseq_window #(.WIDTH(6)) u_act (.clk, .rst_n, .window(act_to_act), .out_class(out_act), .next_class(next_act), .open(open_act), .clear(clear_act));
  pseq_window #(.WIDTH(6)) u_ccd (.clk, .rst_n, .window(cfg_tccd), .out_class(out_column), .next_class(next_column), .open(open_ccd), .clear(clear_ccd));
  pseq_window #(.WIDTH(7)) u_wtr (.clk, .rst_n, .window(write_to_read), .out_class(out_wr), .next_class(next_wr), .open(open_wtr), .clear(clear_wtr));
  pseq_window #(.WIDTH(6)) u_rtw (.clk, .rst_n, .window(cfg_trtw), .out_class(out_rd), .next_class(next_rd), .open(open_rtw), .clear(clear_rtw));
  pseq_window #(.WIDTH(6)) u_mrd (.clk, .rst_n, .window(cfg_tmrd), .out_class(out_mrs), .next_class(next_mrs), .open(open_mrd), .clear(clear_mrd));
  pseq_window #(.WIDTH(9)) u_rfc (.clk, .rst_n, .window(cfg_trfc), .out_class(out_ref), .next_class(next_ref), .open(open_rfc), .clear(clear_rfc));

  assign windows_open = open_rcd || open_ras || open_rp || open_wr || open_rtp || open_act ||
                        open_ccd || open_wtr || open_rtw || open_mrd || open_rfc;

  // PERMITS
  // Loaded on the same edge as the counters, from their next state and the
  // command entering the DFI output register. Bit set means a command of
  // that class may leave in the cycle after the next edge.
  logic permit_act_q;
  logic permit_pre_q;
  logic permit_mrs_q;
  logic permit_rd_q;
  logic permit_wr_q;
  logic clear_any;

  assign clear_any = clear_mrd && clear_rfc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit_act_q <= 1'b0;
      permit_pre_q <= 1'b0;
      permit_mrs_q <= 1'b0;
      permit_rd_q  <= 1'b0;
      permit_wr_q  <= 1'b0;
    end else begin
      permit_act_q <= clear_any && clear_rp && clear_act;
      permit_pre_q <= clear_any && clear_ras && clear_wr && clear_rtp;
      permit_mrs_q <= clear_any && clear_rp;
      permit_rd_q  <= clear_any && clear_rcd && clear_ccd && clear_wtr;
      permit_wr_q  <= clear_any && clear_rcd && clear_ccd && clear_rtw;
    end
  end

  // DECISION
  // Every input here is a register. A column candidate holds back a row
  // candidate of the same stream, so a row that follows a column in the
  // program never overtakes it.
  logic        expand_col;
  logic        expand_row;
  logic [21:0] row_cmd;
  logic        row_valid;
  logic        row_is_act;
  logic        row_is_pre;
  logic        row_is_mrs;
  logic        col_is_rd;
  logic        col_is_wr;
  logic        row_permit;
  logic        col_permit;

  assign expand_col = expand_enable && cand_col_valid;
  assign expand_row = expand_enable && cand_row_valid && !cand_col_valid;
  assign row_cmd    = fence_row_valid ? fence_row : cand_row;
  assign row_valid  = fence_row_valid || expand_row;
  assign row_is_act = row_cmd[21:19] == 3'd1;
  assign row_is_pre = (row_cmd[21:19] == 3'd2) || (row_cmd[21:19] == 3'd3);
  assign row_is_mrs = row_cmd[21:19] == 3'd6;
  assign col_is_rd  = cand_col[12:11] == 2'd1;
  assign col_is_wr  = cand_col[12:11] == 2'd2;

  assign row_permit = (row_is_act && permit_act_q) || (row_is_pre && permit_pre_q) || (row_is_mrs && permit_mrs_q);
  assign col_permit = (col_is_rd && permit_rd_q && !reads_full) || (col_is_wr && permit_wr_q);

  assign row_issue = issue_enable && row_valid && row_permit && !north_row0_busy &&
                     !(row_is_pre && north_blocks_pre);
  assign col_issue = issue_enable && expand_col && !fence_row_valid && col_permit &&
                     !north_col_busy && !last_col1_busy && !north_blocks_col;

  assign row_issue_cmd  = row_cmd;
  assign col_issue_cmd  = cand_col;
  assign col_issue_line = cand_col_line;
  assign fence_row_take = row_issue && fence_row_valid;
  assign row_take       = row_issue && !fence_row_valid;
  assign col_take       = col_issue;
  assign issue_act      = row_issue && row_is_act;
  assign issue_pre      = row_issue && row_is_pre;
  assign issue_mrs      = row_issue && row_is_mrs;
  assign issue_rd       = col_issue && col_is_rd;
  assign issue_wr       = col_issue && col_is_wr;

  // CANDIDATE RULES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fence_row_valid && expand_enable)) else $error("fence command while the stream is enabled");
      if (row_valid) assert (row_is_act || row_is_pre || row_is_mrs) else $error("row candidate with no sequencer op");
      if (expand_col) assert (col_is_rd || col_is_wr) else $error("column candidate with no op");
      assert (!(row_issue && col_issue)) else $error("row and column in one cycle");
    end
  end

endmodule
