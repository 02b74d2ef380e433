// Nunlet-PSEQ all-bank PIM command sequencer for one HBM channel.
module pseq #(
  parameter int FIFO_ENTRIES = 4
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_dfi,
  input  logic         clk_noc,
  input  logic         pclk,
  input  logic         rst_dfi_n,
  input  logic         rst_noc_n,
  input  logic         rst_apb_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  // DFI PSEUDO-CHANNEL 0
  output logic [21:0]  dfi_p0_row_ph0,
  output logic [21:0]  dfi_p0_row_ph1,
  output logic [12:0]  dfi_p0_col_ph0,
  output logic [12:0]  dfi_p0_col_ph1,
  output logic [255:0] dfi_p0_wrdata,
  output logic [1:0]   dfi_p0_wrdata_en,
  input  logic [255:0] dfi_p0_rddata,
  input  logic [1:0]   dfi_p0_rddata_valid,

  // DFI PSEUDO-CHANNEL 1
  output logic [21:0]  dfi_p1_row_ph0,
  output logic [21:0]  dfi_p1_row_ph1,
  output logic [12:0]  dfi_p1_col_ph0,
  output logic [12:0]  dfi_p1_col_ph1,
  output logic [255:0] dfi_p1_wrdata,
  output logic [1:0]   dfi_p1_wrdata_en,
  input  logic [255:0] dfi_p1_rddata,
  input  logic [1:0]   dfi_p1_rddata_valid,

  // SCHEDULER PSEUDO-CHANNEL 0
  input  logic [21:0]  sch_p0_row_ph0,
  input  logic [21:0]  sch_p0_row_ph1,
  input  logic [12:0]  sch_p0_col_ph0,
  input  logic [12:0]  sch_p0_col_ph1,
  input  logic [255:0] sch_p0_wrdata,
  input  logic [1:0]   sch_p0_wrdata_en,
  input  logic         sch_p0_fence_ack,
  input  logic         sch_p0_yield_req,
  output logic         fence_p0_req,
  output logic         fence_p0_grant,

  // SCHEDULER PSEUDO-CHANNEL 1
  input  logic [21:0]  sch_p1_row_ph0,
  input  logic [21:0]  sch_p1_row_ph1,
  input  logic [12:0]  sch_p1_col_ph0,
  input  logic [12:0]  sch_p1_col_ph1,
  input  logic [255:0] sch_p1_wrdata,
  input  logic [1:0]   sch_p1_wrdata_en,
  input  logic         sch_p1_fence_ack,
  input  logic         sch_p1_yield_req,
  output logic         fence_p1_req,
  output logic         fence_p1_grant,

  // AXI
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int PC0 = 0;
  localparam int PC1 = 1;

  // RESET SYNCHRONIZERS
  logic dfi_rst_n;
  logic noc_rst_n;
  logic apb_rst_n;

  pseq_reset_sync u_rst_dfi (
    .clk       (clk_dfi),
    .rst_n_in  (rst_dfi_n),
    .test_mode (test_mode),
    .rst_n_out (dfi_rst_n)
  );

  pseq_reset_sync u_rst_noc (
    .clk       (clk_noc),
    .rst_n_in  (rst_noc_n),
    .test_mode (test_mode),
    .rst_n_out (noc_rst_n)
  );

  pseq_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (rst_apb_n),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // PEER RESETS
  // pclk and clk_noc share no crossing, so neither reset is passed between
  // those two domains.
  logic noc_rst_n_on_dfi;
  logic apb_rst_n_on_dfi;
  logic dfi_rst_n_on_noc;
  logic dfi_rst_n_on_apb;
  logic dfi_noc_rst;
  logic dfi_apb_rst;
  logic dfi_peer_rst;

  pseq_sync u_sync_noc_rst_dfi (
    .clk (clk_dfi),
    .d   (noc_rst_n),
    .q   (noc_rst_n_on_dfi)
  );

  pseq_sync u_sync_apb_rst_dfi (
    .clk (clk_dfi),
    .d   (apb_rst_n),
    .q   (apb_rst_n_on_dfi)
  );

  pseq_sync u_sync_dfi_rst_noc (
    .clk (clk_noc),
    .d   (dfi_rst_n),
    .q   (dfi_rst_n_on_noc)
  );

  pseq_sync u_sync_dfi_rst_apb (
    .clk (pclk),
    .d   (dfi_rst_n),
    .q   (dfi_rst_n_on_apb)
  );

  assign dfi_noc_rst  = !noc_rst_n_on_dfi;
  assign dfi_apb_rst  = !apb_rst_n_on_dfi;
  assign dfi_peer_rst = dfi_noc_rst || dfi_apb_rst;

  // CLOCK GATES
  logic       gate_en_intake;
  logic [1:0] gate_en_fetch;
  logic [1:0] gate_en_tracker;
  logic [1:0] gate_en_tile;
  logic       clk_intake;
  logic       clk_pc0_fetch;
  logic       clk_pc0_tracker;
  logic       clk_pc0_tile;
  logic       clk_pc1_fetch;
  logic       clk_pc1_tracker;
  logic       clk_pc1_tile;

  pseq_clock_gate u_cg_intake (
    .clk     (clk_dfi),
    .enable  (gate_en_intake),
    .scan_en (scan_en),
    .gclk    (clk_intake)
  );

  pseq_clock_gate u_cg_pc0_fetch (
    .clk     (clk_dfi),
    .enable  (gate_en_fetch[0]),
    .scan_en (scan_en),
    .gclk    (clk_pc0_fetch)
  );

  pseq_clock_gate u_cg_pc0_tracker (
    .clk     (clk_dfi),
    .enable  (gate_en_tracker[0]),
    .scan_en (scan_en),
    .gclk    (clk_pc0_tracker)
  );

  pseq_clock_gate u_cg_pc0_tile (
    .clk     (clk_dfi),
    .enable  (gate_en_tile[0]),
    .scan_en (scan_en),
    .gclk    (clk_pc0_tile)
  );

  pseq_clock_gate u_cg_pc1_fetch (
    .clk     (clk_dfi),
    .enable  (gate_en_fetch[1]),
    .scan_en (scan_en),
    .gclk    (clk_pc1_fetch)
  );

  pseq_clock_gate u_cg_pc1_tracker (
    .clk     (clk_dfi),
    .enable  (gate_en_tracker[1]),
    .scan_en (scan_en),
    .gclk    (clk_pc1_tracker)
  );

  pseq_clock_gate u_cg_pc1_tile (
    .clk     (clk_dfi),
    .enable  (gate_en_tile[1]),
    .scan_en (scan_en),
    .gclk    (clk_pc1_tile)
  );

  // INTAKE
  logic [1:0]        intake_fill_valid;
  logic [1:0]        intake_fill_region;
  logic [6:0]        intake_fill_line;
  logic [255:0]      intake_fill_data;
  logic [1:0]        intake_verdict_valid;
  logic [1:0]        intake_verdict_refused;
  logic              intake_rd_req_valid;
  logic              intake_rd_req_pc;
  logic [5:0]        intake_rd_req_line;
  logic              intake_rd_resp_valid;
  logic              intake_rd_resp_refused;
  logic [255:0]      intake_rd_resp_data;
  logic [1:0]        desc_valid;
  logic [1:0][63:0]  desc_data;
  logic [1:0]        desc_take;
  logic [1:0][6:0]   queue_level;

  pseq_intake #(
    .FIFO_ENTRIES (FIFO_ENTRIES)
  ) u_intake (
    .clk_noc              (clk_noc),
    .noc_rst_n            (noc_rst_n),
    .noc_peer_rst         (!dfi_rst_n_on_noc),
    .scan_en              (scan_en),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .clk_dfi              (clk_dfi),
    .clk_intake           (clk_intake),
    .dfi_rst_n            (dfi_rst_n),
    .dfi_noc_rst          (dfi_noc_rst),
    .dfi_apb_rst          (dfi_apb_rst),
    .gate_en_intake       (gate_en_intake),
    .fill_valid           (intake_fill_valid),
    .fill_region          (intake_fill_region),
    .fill_line            (intake_fill_line),
    .fill_data            (intake_fill_data),
    .fill_verdict_valid   (intake_verdict_valid),
    .fill_verdict_refused (intake_verdict_refused),
    .rd_req_valid         (intake_rd_req_valid),
    .rd_req_pc            (intake_rd_req_pc),
    .rd_req_line          (intake_rd_req_line),
    .rd_resp_valid        (intake_rd_resp_valid),
    .rd_resp_refused      (intake_rd_resp_refused),
    .rd_resp_data         (intake_rd_resp_data),
    .desc_valid           (desc_valid),
    .desc_data0           (desc_data[0]),
    .desc_data1           (desc_data[1]),
    .desc_take            (desc_take),
    .queue_level0         (queue_level[0]),
    .queue_level1         (queue_level[1])
  );

  // CLOCK ENTRY REGISTERS
  logic [1:0]        fill_valid;
  logic [1:0]        fill_region;
  logic [6:0]        fill_line;
  logic [255:0]      fill_data;
  logic [1:0]        verdict_valid;
  logic [1:0]        verdict_refused;
  logic [1:0]        rd_req_valid;
  logic [5:0]        rd_req_line;
  logic [1:0]        rd_req_ready;
  logic [1:0]        rd_resp_valid;
  logic [1:0]        rd_resp_refused;
  logic [1:0][255:0] rd_resp_data;

  pseq_entry u_entry (
    .clk                (clk_intake),
    .rst_n              (dfi_rst_n),
    .fill_valid_in      (intake_fill_valid),
    .fill_region_in     (intake_fill_region),
    .fill_line_in       (intake_fill_line),
    .fill_data_in       (intake_fill_data),
    .fill_valid         (fill_valid),
    .fill_region        (fill_region),
    .fill_line          (fill_line),
    .fill_data          (fill_data),
    .verdict_valid_in   (verdict_valid),
    .verdict_refused_in (verdict_refused),
    .verdict_valid      (intake_verdict_valid),
    .verdict_refused    (intake_verdict_refused),
    .rd_req_valid_in    (intake_rd_req_valid),
    .rd_req_pc_in       (intake_rd_req_pc),
    .rd_req_line_in     (intake_rd_req_line),
    .rd_req_valid       (rd_req_valid),
    .rd_req_line        (rd_req_line),
    .rd_req_ready       (rd_req_ready),
    .rd_resp_valid_in   (rd_resp_valid),
    .rd_resp_refused_in (rd_resp_refused),
    .rd_resp_data0_in   (rd_resp_data[0]),
    .rd_resp_data1_in   (rd_resp_data[1]),
    .rd_resp_valid      (intake_rd_resp_valid),
    .rd_resp_refused    (intake_rd_resp_refused),
    .rd_resp_data       (intake_rd_resp_data)
  );

  // REGISTERS
  logic [1:0]        cfg_run;
  logic [5:0]        cfg_trcd;
  logic [5:0]        cfg_trp;
  logic [5:0]        cfg_tras;
  logic [5:0]        cfg_trrd;
  logic [5:0]        cfg_tccd;
  logic [5:0]        cfg_tfaw;
  logic [5:0]        cfg_twr;
  logic [5:0]        cfg_trtp;
  logic [5:0]        cfg_twtr;
  logic [5:0]        cfg_trtw;
  logic [5:0]        cfg_tmrd;
  logic [3:0]        cfg_twl;
  logic [8:0]        cfg_trfc;
  logic [1:0][18:0]  cfg_mrs_enter;
  logic [1:0][18:0]  cfg_mrs_exit;
  logic [1:0][1:0]   result_release;
  logic [1:0]        fence_errors_clear;
  logic [1:0]        st_running;
  logic [1:0]        st_fence_req;
  logic [1:0]        st_pim_mode;
  logic [1:0]        st_fence_grant;
  logic [1:0]        st_fence_released;
  logic [1:0][1:0]   st_result0;
  logic [1:0][1:0]   st_result1;
  logic [1:0][31:0]  st_done_count;
  logic [1:0][15:0]  st_last_tag;
  logic [1:0][31:0]  st_fence_errors;

  pseq_csr u_csr (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_peer_rst       (!dfi_rst_n_on_apb),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk_dfi),
    .rst_n              (dfi_rst_n),
    .peer_rst           (dfi_apb_rst),
    .cfg_run            (cfg_run),
    .cfg_trcd           (cfg_trcd),
    .cfg_trp            (cfg_trp),
    .cfg_tras           (cfg_tras),
    .cfg_trrd           (cfg_trrd),
    .cfg_tccd           (cfg_tccd),
    .cfg_tfaw           (cfg_tfaw),
    .cfg_twr            (cfg_twr),
    .cfg_trtp           (cfg_trtp),
    .cfg_twtr           (cfg_twtr),
    .cfg_trtw           (cfg_trtw),
    .cfg_tmrd           (cfg_tmrd),
    .cfg_twl            (cfg_twl),
    .cfg_trfc           (cfg_trfc),
    .cfg_mrs_enter      (cfg_mrs_enter),
    .cfg_mrs_exit       (cfg_mrs_exit),
    .result_release     (result_release),
    .fence_errors_clear (fence_errors_clear),
    .st_running         (st_running),
    .st_fence_req       (st_fence_req),
    .st_pim_mode        (st_pim_mode),
    .st_fence_grant     (st_fence_grant),
    .st_fence_released  (st_fence_released),
    .st_result0         (st_result0),
    .st_result1         (st_result1),
    .st_done_count      (st_done_count),
    .st_last_tag        (st_last_tag),
    .st_fence_errors    (st_fence_errors),
    .st_queue_level     (queue_level)
  );

  // PSEUDO-CHANNELS

  pseq_channel #(
    .PC (PC0)
  ) u_pc0 (
    .clk                  (clk_dfi),
    .clk_fetch            (clk_pc0_fetch),
    .clk_tracker          (clk_pc0_tracker),
    .clk_tile             (clk_pc0_tile),
    .rst_n                (dfi_rst_n),
    .peer_rst             (dfi_peer_rst),
    .sch_row_ph0          (sch_p0_row_ph0),
    .sch_row_ph1          (sch_p0_row_ph1),
    .sch_col_ph0          (sch_p0_col_ph0),
    .sch_col_ph1          (sch_p0_col_ph1),
    .sch_wrdata           (sch_p0_wrdata),
    .sch_wrdata_en        (sch_p0_wrdata_en),
    .sch_fence_ack        (sch_p0_fence_ack),
    .sch_yield_req        (sch_p0_yield_req),
    .fence_req            (fence_p0_req),
    .fence_grant          (fence_p0_grant),
    .dfi_row_ph0          (dfi_p0_row_ph0),
    .dfi_row_ph1          (dfi_p0_row_ph1),
    .dfi_col_ph0          (dfi_p0_col_ph0),
    .dfi_col_ph1          (dfi_p0_col_ph1),
    .dfi_wrdata           (dfi_p0_wrdata),
    .dfi_wrdata_en        (dfi_p0_wrdata_en),
    .dfi_rddata           (dfi_p0_rddata),
    .dfi_rddata_valid     (dfi_p0_rddata_valid),
    .cfg_run              (cfg_run[0]),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_trrd             (cfg_trrd),
    .cfg_tccd             (cfg_tccd),
    .cfg_tfaw             (cfg_tfaw),
    .cfg_twr              (cfg_twr),
    .cfg_trtp             (cfg_trtp),
    .cfg_twtr             (cfg_twtr),
    .cfg_trtw             (cfg_trtw),
    .cfg_tmrd             (cfg_tmrd),
    .cfg_twl              (cfg_twl),
    .cfg_trfc             (cfg_trfc),
    .cfg_mrs_enter        (cfg_mrs_enter[0]),
    .cfg_mrs_exit         (cfg_mrs_exit[0]),
    .result_release       (result_release[0]),
    .fence_errors_clear   (fence_errors_clear[0]),
    .st_running           (st_running[0]),
    .st_fence_req         (st_fence_req[0]),
    .st_pim_mode          (st_pim_mode[0]),
    .st_fence_grant       (st_fence_grant[0]),
    .st_fence_released    (st_fence_released[0]),
    .st_result0           (st_result0[0]),
    .st_result1           (st_result1[0]),
    .st_done_count        (st_done_count[0]),
    .st_last_tag          (st_last_tag[0]),
    .st_fence_errors      (st_fence_errors[0]),
    .desc_valid           (desc_valid[0]),
    .desc_data            (desc_data[0]),
    .desc_take            (desc_take[0]),
    .fill_ahead_valid     (intake_fill_valid[0]),
    .fill_ahead_region    (intake_fill_region),
    .fill_valid           (fill_valid[0]),
    .fill_region          (fill_region),
    .fill_line            (fill_line),
    .fill_data            (fill_data),
    .fill_verdict_valid   (verdict_valid[0]),
    .fill_verdict_refused (verdict_refused[0]),
    .rd_req_valid         (rd_req_valid[0]),
    .rd_req_line          (rd_req_line),
    .rd_req_ready         (rd_req_ready[0]),
    .rd_resp_valid        (rd_resp_valid[0]),
    .rd_resp_refused      (rd_resp_refused[0]),
    .rd_resp_data         (rd_resp_data[0]),
    .gate_en_fetch        (gate_en_fetch[0]),
    .gate_en_tracker      (gate_en_tracker[0]),
    .gate_en_tile         (gate_en_tile[0])
  );

  pseq_channel #(
    .PC (PC1)
  ) u_pc1 (
    .clk                  (clk_dfi),
    .clk_fetch            (clk_pc1_fetch),
    .clk_tracker          (clk_pc1_tracker),
    .clk_tile             (clk_pc1_tile),
    .rst_n                (dfi_rst_n),
    .peer_rst             (dfi_peer_rst),
    .sch_row_ph0          (sch_p1_row_ph0),
    .sch_row_ph1          (sch_p1_row_ph1),
    .sch_col_ph0          (sch_p1_col_ph0),
    .sch_col_ph1          (sch_p1_col_ph1),
    .sch_wrdata           (sch_p1_wrdata),
    .sch_wrdata_en        (sch_p1_wrdata_en),
    .sch_fence_ack        (sch_p1_fence_ack),
    .sch_yield_req        (sch_p1_yield_req),
    .fence_req            (fence_p1_req),
    .fence_grant          (fence_p1_grant),
    .dfi_row_ph0          (dfi_p1_row_ph0),
    .dfi_row_ph1          (dfi_p1_row_ph1),
    .dfi_col_ph0          (dfi_p1_col_ph0),
    .dfi_col_ph1          (dfi_p1_col_ph1),
    .dfi_wrdata           (dfi_p1_wrdata),
    .dfi_wrdata_en        (dfi_p1_wrdata_en),
    .dfi_rddata           (dfi_p1_rddata),
    .dfi_rddata_valid     (dfi_p1_rddata_valid),
    .cfg_run              (cfg_run[1]),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_trrd             (cfg_trrd),
    .cfg_tccd             (cfg_tccd),
    .cfg_tfaw             (cfg_tfaw),
    .cfg_twr              (cfg_twr),
    .cfg_trtp             (cfg_trtp),
    .cfg_twtr             (cfg_twtr),
    .cfg_trtw             (cfg_trtw),
    .cfg_tmrd             (cfg_tmrd),
    .cfg_twl              (cfg_twl),
    .cfg_trfc             (cfg_trfc),
    .cfg_mrs_enter        (cfg_mrs_enter[1]),
    .cfg_mrs_exit         (cfg_mrs_exit[1]),
    .result_release       (result_release[1]),
    .fence_errors_clear   (fence_errors_clear[1]),
    .st_running           (st_running[1]),
    .st_fence_req         (st_fence_req[1]),
    .st_pim_mode          (st_pim_mode[1]),
    .st_fence_grant       (st_fence_grant[1]),
    .st_fence_released    (st_fence_released[1]),
    .st_result0           (st_result0[1]),
    .st_result1           (st_result1[1]),
    .st_done_count        (st_done_count[1]),
    .st_last_tag          (st_last_tag[1]),
    .st_fence_errors      (st_fence_errors[1]),
    .desc_valid           (desc_valid[1]),
    .desc_data            (desc_data[1]),
    .desc_take            (desc_take[1]),
    .fill_ahead_valid     (intake_fill_valid[1]),
    .fill_ahead_region    (intake_fill_region),
    .fill_valid           (fill_valid[1]),
    .fill_region          (fill_region),
    .fill_line            (fill_line),
    .fill_data            (fill_data),
    .fill_verdict_valid   (verdict_valid[1]),
    .fill_verdict_refused (verdict_refused[1]),
    .rd_req_valid         (rd_req_valid[1]),
    .rd_req_line          (rd_req_line),
    .rd_req_ready         (rd_req_ready[1]),
    .rd_resp_valid        (rd_resp_valid[1]),
    .rd_resp_refused      (rd_resp_refused[1]),
    .rd_resp_data         (rd_resp_data[1]),
    .gate_en_fetch        (gate_en_fetch[1]),
    .gate_en_tracker      (gate_en_tracker[1]),
    .gate_en_tile         (gate_en_tile[1])
  );

  // SCAN
  // The chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
