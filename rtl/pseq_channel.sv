// One pseudo-channel of the sequencer, from the scheduler and host to the DFI.
module pseq_channel #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PC = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         clk_fetch,
  input  logic         clk_tracker,
  input  logic         clk_tile,
  input  logic         rst_n,
  input  logic         peer_rst,

  // SCHEDULER
  input  logic [21:0]  sch_row_ph0,
  input  logic [21:0]  sch_row_ph1,
  input  logic [12:0]  sch_col_ph0,
  input  logic [12:0]  sch_col_ph1,
  input  logic [255:0] sch_wrdata,
  input  logic [1:0]   sch_wrdata_en,
  input  logic         sch_fence_ack,
  input  logic         sch_yield_req,
  output logic         fence_req,
  output logic         fence_grant,

  // DFI
  output logic [21:0]  dfi_row_ph0,
  output logic [21:0]  dfi_row_ph1,
  output logic [12:0]  dfi_col_ph0,
  output logic [12:0]  dfi_col_ph1,
  output logic [255:0] dfi_wrdata,
  output logic [1:0]   dfi_wrdata_en,
  input  logic [255:0] dfi_rddata,
  input  logic [1:0]   dfi_rddata_valid,

  // CONFIGURATION
  input  logic         cfg_run,
  input  logic [5:0]   cfg_trcd,
  input  logic [5:0]   cfg_trp,
  input  logic [5:0]   cfg_tras,
  input  logic [5:0]   cfg_trrd,
  input  logic [5:0]   cfg_tccd,
  input  logic [5:0]   cfg_tfaw,
  input  logic [5:0]   cfg_twr,
  input  logic [5:0]   cfg_trtp,
  input  logic [5:0]   cfg_twtr,
  input  logic [5:0]   cfg_trtw,
  input  logic [5:0]   cfg_tmrd,
  input  logic [3:0]   cfg_twl,
  input  logic [8:0]   cfg_trfc,
  input  logic [18:0]  cfg_mrs_enter,
  input  logic [18:0]  cfg_mrs_exit,
  input  logic [1:0]   result_release,
  input  logic         fence_errors_clear,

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
  input  logic [63:0]  desc_data,
  output logic         desc_take,

  // FILL
  input  logic         fill_ahead_valid,
  input  logic [1:0]   fill_ahead_region,
  input  logic         fill_valid,
  input  logic [1:0]   fill_region,
  input  logic [6:0]   fill_line,
  input  logic [255:0] fill_data,
  output logic         fill_verdict_valid,
  output logic         fill_verdict_refused,

  // RESULT READ
  input  logic         rd_req_valid,
  input  logic [5:0]   rd_req_line,
  output logic         rd_req_ready,
  output logic         rd_resp_valid,
  output logic         rd_resp_refused,
  output logic [255:0] rd_resp_data,

  // CLOCK ENABLES
  output logic         gate_en_fetch,
  output logic         gate_en_tracker,
  output logic         gate_en_tile
);

  // RESET STAGE
  // The units take their reset from a register of their own, placed with
  // them, so that the synchronizer at the west end drives one flop per
  // pseudo-channel. The units therefore enter and leave reset one cycle after
  // the intake. The issue decision, the fence outputs and the PIM write data
  // still stop on the synchronizer's own output, so the ports see the reset
  // from its first edge.
  logic unit_rst_n;
  logic unit_peer_rst;
  logic issue_enable;

  pseq_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .peer_rst_in (peer_rst),
    .rst_n       (unit_rst_n),
    .peer_rst    (unit_peer_rst)
  );

  assign issue_enable = rst_n && unit_rst_n;

  // DESCRIPTOR START
  logic         unit_start;
  logic [7:0]   start_pc;
  logic [7:0]   start_row;
  logic [7:0]   row_count_m1;
  logic         start_half;
  logic         start_results;
  logic         start_result_half;

  // FETCH TO EXPAND
  logic         instr_valid;
  logic [63:0]  instr;
  logic [7:0]   instr_row;
  logic         instr_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         fetch_busy;         // expand done already implies it is low
  /* verilator lint_on UNUSEDSIGNAL */

  // CANDIDATES
  logic         cand_row_valid;
  logic [21:0]  cand_row;
  logic         row_take;
  logic         cand_col_valid;
  logic [12:0]  cand_col;
  logic [6:0]   cand_col_line;
  logic         col_take;
  logic         open_row_valid;
  logic [14:0]  open_row;
  logic         expand_done;
  logic         expand_busy;
  logic         fence_row_valid;
  logic [21:0]  fence_row;
  logic         fence_row_take;
  logic         expand_enable;

  // ISSUE
  logic         row_issue;
  logic [21:0]  row_issue_cmd;
  logic         col_issue;
  logic [12:0]  col_issue_cmd;
  logic [6:0]   col_issue_line;
  logic         issue_act;
  logic         issue_pre;
  logic         issue_mrs;
  logic         issue_rd;
  logic         issue_wr;
  logic         windows_open;

  // SLOTS AND CLASSES
  logic         north_row0_busy;
  logic         north_col_busy;
  logic         last_col1_busy;
  logic         north_blocks_pre;
  logic         north_blocks_col;
  logic         north_any;
  logic         north_rd_in;
  logic [3:0]   north_cmd;
  logic         data_collision;
  logic [1:0]   next_act;
  logic [1:0]   next_pre;
  logic [1:0]   next_mrs;
  logic [1:0]   next_ref;
  logic [1:0]   next_rd;
  logic [1:0]   next_wr;
  logic [1:0]   out_act;
  logic [1:0]   out_pre;
  logic [1:0]   out_mrs;
  logic [1:0]   out_ref;
  logic [1:0]   out_rd;
  logic [1:0]   out_wr;
  logic         out_any;

  // TILE
  logic         pim_wrdata_valid;
  logic [255:0] pim_wrdata;
  logic         pim_data_valid;
  logic [1:0]   rdcap_valid;
  logic [255:0] rdcap_data;
  logic         reads_full;
  logic         pim_reads_pending;
  logic         pim_writes_pending;
  logic         results_pending;
  logic         tile_busy;
  logic         read_overflow;

  // FILL AND RESULT READ TO THE UNITS
  logic         tile_fill_valid;
  logic         tile_fill_half;
  logic [6:0]   tile_fill_line;
  logic         store_wr_valid;
  logic [5:0]   store_wr_line;
  logic         rl_wr_valid;
  logic [4:0]   rl_wr_beat;
  logic [255:0] tile_a_fill_data;
  logic [255:0] tile_b_fill_data;
  logic [255:0] program_fill_data;
  logic         tile_rd_req_valid;
  logic [5:0]   tile_rd_req_line;
  logic         tile_rd_req_ready;
  logic         tile_rd_resp_valid;
  logic [255:0] tile_rd_resp_data;

  pseq_fetch u_fetch (
    .clk            (clk_fetch),
    .rst_n          (unit_rst_n),
    .start          (unit_start),
    .start_pc,
    .start_row,
    .row_count_m1,
    .store_wr_valid,
    .store_wr_line,
    .store_wr_data  (program_fill_data),
    .instr_valid,
    .instr,
    .instr_row,
    .instr_ready,
    .busy           (fetch_busy)
  );

  pseq_expand u_expand (
    .clk            (clk_fetch),
    .rst_n          (unit_rst_n),
    .start          (unit_start),
    .instr_valid,
    .instr,
    .instr_row,
    .instr_ready,
    .rl_wr_valid,
    .rl_wr_beat,
    .rl_wr_data     (program_fill_data),
    .cand_row_valid,
    .cand_row,
    .row_take,
    .cand_col_valid,
    .cand_col,
    .cand_col_line,
    .col_take,
    .open_row_valid,
    .open_row,
    .done           (expand_done),
    .busy           (expand_busy)
  );

  pseq_tracker u_tracker (
    .clk            (clk_tracker),
    .rst_n          (unit_rst_n),
    .issue_enable,
    .cfg_trcd,
    .cfg_trp,
    .cfg_tras,
    .cfg_trrd,
    .cfg_tccd,
    .cfg_tfaw,
    .cfg_twr,
    .cfg_trtp,
    .cfg_twtr,
    .cfg_trtw,
    .cfg_tmrd,
    .cfg_twl,
    .cfg_trfc,
    .fence_row_valid,
    .fence_row,
    .fence_row_take,
    .expand_enable,
    .cand_row_valid,
    .cand_row,
    .row_take,
    .cand_col_valid,
    .cand_col,
    .cand_col_line,
    .col_take,
    .reads_full,
    .north_row0_busy,
    .north_col_busy,
    .last_col1_busy,
    .north_blocks_pre,
    .north_blocks_col,
    .next_act,
    .next_pre,
    .next_mrs,
    .next_ref,
    .next_rd,
    .next_wr,
    .out_act,
    .out_pre,
    .out_mrs,
    .out_ref,
    .out_rd,
    .out_wr,
    .row_issue,
    .row_issue_cmd,
    .col_issue,
    .col_issue_cmd,
    .col_issue_line,
    .issue_act,
    .issue_pre,
    .issue_mrs,
    .issue_rd,
    .issue_wr,
    .windows_open
  );

  pseq_tile u_tile (
    .clk                (clk_tile),
    .clk_free           (clk),
    .rst_n              (unit_rst_n),
    .start              (unit_start),
    .start_half,
    .start_results,
    .start_result_half,
    .fill_valid         (tile_fill_valid),
    .fill_half          (tile_fill_half),
    .fill_line          (tile_fill_line),
    .fill_a_data        (tile_a_fill_data),
    .fill_b_data        (tile_b_fill_data),
    .wr_issue           (issue_wr),
    .wr_issue_line      (col_issue_line),
    .cfg_twl,
    .pim_wrdata_valid,
    .pim_wrdata,
    .rd_issue           (|next_rd),
    .rd_issue_pim       (issue_rd),
    .rdcap_valid,
    .rdcap_data,
    .reads_full,
    .pim_reads_pending,
    .read_overflow,
    .rd_req_valid       (tile_rd_req_valid),
    .rd_req_line        (tile_rd_req_line),
    .rd_req_ready       (tile_rd_req_ready),
    .rd_resp_valid      (tile_rd_resp_valid),
    .rd_resp_data       (tile_rd_resp_data),
    .pim_writes_pending,
    .results_pending,
    .busy               (tile_busy)
  );

  pseq_fence u_fence (
    .clk,
    .clk_fetch,
    .clk_tile,
    .rst_n              (unit_rst_n),
    .peer_rst           (unit_peer_rst),
    .port_rst_n         (issue_enable),
    .cfg_run,
    .cfg_twl,
    .cfg_mrs_enter,
    .cfg_mrs_exit,
    .result_release,
    .fence_errors_clear,
    .sch_fence_ack,
    .sch_yield_req,
    .fence_req,
    .fence_grant,
    .st_running,
    .st_fence_req,
    .st_pim_mode,
    .st_fence_grant,
    .st_fence_released,
    .st_result0,
    .st_result1,
    .st_done_count,
    .st_last_tag,
    .st_fence_errors,
    .desc_valid,
    .desc_data,
    .desc_take,
    .unit_start,
    .start_pc,
    .start_row,
    .row_count_m1,
    .start_half,
    .start_results,
    .start_result_half,
    .expand_done,
    .expand_busy,
    .open_row_valid,
    .open_row,
    .pim_reads_pending,
    .pim_writes_pending,
    .results_pending,
    .tile_busy,
    .read_overflow,
    .fence_row_valid,
    .fence_row,
    .fence_row_take,
    .expand_enable,
    .row_issue,
    .col_issue,
    .windows_open,
    .north_any,
    .north_rd_in,
    .north_cmd,
    .data_collision,
    .out_any,
    .out_rd,
    .dfi_rddata_valid,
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
    .gate_en_fetch,
    .gate_en_tracker,
    .gate_en_tile
  );

  assign pim_data_valid = pim_wrdata_valid && issue_enable;

  pseq_merge u_merge (
    .clk,
    .sch_row_ph0,
    .sch_row_ph1,
    .sch_col_ph0,
    .sch_col_ph1,
    .sch_wrdata,
    .sch_wrdata_en,
    .row_issue,
    .row_issue_cmd,
    .col_issue,
    .col_issue_cmd,
    .issue_act,
    .issue_pre,
    .issue_mrs,
    .issue_rd,
    .issue_wr,
    .pim_wrdata_valid (pim_data_valid),
    .pim_wrdata,
    .dfi_row_ph0,
    .dfi_row_ph1,
    .dfi_col_ph0,
    .dfi_col_ph1,
    .dfi_wrdata,
    .dfi_wrdata_en,
    .dfi_rddata,
    .dfi_rddata_valid,
    .rdcap_valid,
    .rdcap_data,
    .north_row0_busy,
    .north_col_busy,
    .last_col1_busy,
    .north_blocks_pre,
    .north_blocks_col,
    .north_any,
    .north_rd_in,
    .next_act,
    .next_pre,
    .next_mrs,
    .next_ref,
    .next_rd,
    .next_wr,
    .out_act,
    .out_pre,
    .out_mrs,
    .out_ref,
    .out_rd,
    .out_wr,
    .out_any,
    .north_cmd,
    .data_collision
  );

  // ISSUE RULES
  // A sequencer command must find the tracker clock running on the edge
  // before, or its permits were never loaded.
  logic tracker_ran_q;

  always_ff @(posedge clk) begin
    tracker_ran_q <= gate_en_tracker;
  end

  always_ff @(posedge clk) begin
    if (rst_n && (row_issue || col_issue)) assert (tracker_ran_q) else $error("issue with the tracker clock stopped");
  end

endmodule
