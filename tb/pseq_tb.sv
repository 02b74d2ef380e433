`timescale 1ns / 1ps

module pseq_tb;
  import pseq_tb_pkg::*;
  import pseq_scoreboard_pkg::*;
  import pseq_tests_pkg::*;

  pseq_tests tests;
  int noc_reset_edges = 0;
  int apb_reset_edges = 0;

  // CYCLE COUNT
  always @(posedge clk_dfi) begin
    cycle <= cycle + 1;
    if (record_times) cycle_time[cycle + 1] = $realtime;
  end

  // CLOCKS AND RESETS
  // The PHY and the scheduler share rst_dfi_n, so their models ignore the DFI until its first release. The DFI slots come
  // from registers without reset and carry power-up values until the second clk_dfi edge.
  always @(posedge reset_strobe) begin
    rst_dfi_n = reset_level[0];
    rst_noc_n = reset_level[1];
    rst_apb_n = reset_level[2];
    if (rst_dfi_n) dfi_powered_up = 1;
  end

  task automatic run_clocks();
    realtime dfi_phase = $urandom_range(1, 999) * dfi_period / 1000.0;
    realtime noc_phase = $urandom_range(1, 999) * noc_period / 1000.0;
    realtime apb_phase = $urandom_range(1, 999) * apb_period / 1000.0;
    fork
      begin
        #(dfi_phase);
        forever #(dfi_period / 2.0) clk_dfi = !clk_dfi;
      end
      begin
        #(noc_phase);
        forever #(noc_period / 2.0) clk_noc = !clk_noc;
      end
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) pclk = !pclk;
      end
    join_none
  endtask

  // DUT PORTS
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  logic [21:0] sch_row_ph0[2];
  logic [21:0] sch_row_ph1[2];
  logic [12:0] sch_col_ph0[2];
  logic [12:0] sch_col_ph1[2];
  logic [255:0] sch_wrdata[2];
  logic [1:0] sch_wrdata_en[2];
  logic sch_fence_ack[2];
  logic sch_yield_req[2];
  logic [255:0] dfi_rddata[2];
  logic [1:0] dfi_rddata_valid[2];

  wire [21:0] dfi_p0_row_ph0, dfi_p0_row_ph1, dfi_p1_row_ph0, dfi_p1_row_ph1;
  wire [12:0] dfi_p0_col_ph0, dfi_p0_col_ph1, dfi_p1_col_ph0, dfi_p1_col_ph1;
  wire [255:0] dfi_p0_wrdata, dfi_p1_wrdata;
  wire [1:0] dfi_p0_wrdata_en, dfi_p1_wrdata_en;
  wire fence_p0_req, fence_p0_grant, fence_p1_req, fence_p1_grant;

  wire [21:0] dfi_row_ph0[2];
  wire [21:0] dfi_row_ph1[2];
  wire [12:0] dfi_col_ph0[2];
  wire [12:0] dfi_col_ph1[2];
  wire [255:0] dfi_wrdata[2];
  wire [1:0] dfi_wrdata_en[2];
  wire fence_req[2];
  wire fence_grant[2];

  assign dfi_row_ph0[0] = dfi_p0_row_ph0;
  assign dfi_row_ph1[0] = dfi_p0_row_ph1;
  assign dfi_col_ph0[0] = dfi_p0_col_ph0;
  assign dfi_col_ph1[0] = dfi_p0_col_ph1;
  assign dfi_wrdata[0] = dfi_p0_wrdata;
  assign dfi_wrdata_en[0] = dfi_p0_wrdata_en;
  assign fence_req[0] = fence_p0_req;
  assign fence_grant[0] = fence_p0_grant;
  assign dfi_row_ph0[1] = dfi_p1_row_ph0;
  assign dfi_row_ph1[1] = dfi_p1_row_ph1;
  assign dfi_col_ph0[1] = dfi_p1_col_ph0;
  assign dfi_col_ph1[1] = dfi_p1_col_ph1;
  assign dfi_wrdata[1] = dfi_p1_wrdata;
  assign dfi_wrdata_en[1] = dfi_p1_wrdata_en;
  assign fence_req[1] = fence_p1_req;
  assign fence_grant[1] = fence_p1_grant;

  logic [3:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  wire axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  wire axi_wready;
  wire [3:0] axi_bid;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  wire axi_arready;
  wire [3:0] axi_rid;
  wire [255:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  wire axi_rvalid;
  logic axi_rready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  pseq dut (
    .clk_dfi(clk_dfi),
    .clk_noc(clk_noc),
    .pclk(pclk),
    .rst_dfi_n(rst_dfi_n),
    .rst_noc_n(rst_noc_n),
    .rst_apb_n(rst_apb_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dfi_p0_row_ph0(dfi_p0_row_ph0),
    .dfi_p0_row_ph1(dfi_p0_row_ph1),
    .dfi_p0_col_ph0(dfi_p0_col_ph0),
    .dfi_p0_col_ph1(dfi_p0_col_ph1),
    .dfi_p0_wrdata(dfi_p0_wrdata),
    .dfi_p0_wrdata_en(dfi_p0_wrdata_en),
    .dfi_p0_rddata(dfi_rddata[0]),
    .dfi_p0_rddata_valid(dfi_rddata_valid[0]),
    .dfi_p1_row_ph0(dfi_p1_row_ph0),
    .dfi_p1_row_ph1(dfi_p1_row_ph1),
    .dfi_p1_col_ph0(dfi_p1_col_ph0),
    .dfi_p1_col_ph1(dfi_p1_col_ph1),
    .dfi_p1_wrdata(dfi_p1_wrdata),
    .dfi_p1_wrdata_en(dfi_p1_wrdata_en),
    .dfi_p1_rddata(dfi_rddata[1]),
    .dfi_p1_rddata_valid(dfi_rddata_valid[1]),
    .sch_p0_row_ph0(sch_row_ph0[0]),
    .sch_p0_row_ph1(sch_row_ph1[0]),
    .sch_p0_col_ph0(sch_col_ph0[0]),
    .sch_p0_col_ph1(sch_col_ph1[0]),
    .sch_p0_wrdata(sch_wrdata[0]),
    .sch_p0_wrdata_en(sch_wrdata_en[0]),
    .sch_p0_fence_ack(sch_fence_ack[0]),
    .sch_p0_yield_req(sch_yield_req[0]),
    .sch_p1_row_ph0(sch_row_ph0[1]),
    .sch_p1_row_ph1(sch_row_ph1[1]),
    .sch_p1_col_ph0(sch_col_ph0[1]),
    .sch_p1_col_ph1(sch_col_ph1[1]),
    .sch_p1_wrdata(sch_wrdata[1]),
    .sch_p1_wrdata_en(sch_wrdata_en[1]),
    .sch_p1_fence_ack(sch_fence_ack[1]),
    .sch_p1_yield_req(sch_yield_req[1]),
    .fence_p0_req(fence_p0_req),
    .fence_p0_grant(fence_p0_grant),
    .fence_p1_req(fence_p1_req),
    .fence_p1_grant(fence_p1_grant),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // BENCH MODELS
  for (genvar pc = 0; pc < 2; pc++) begin : gen_pc
    sch_model #(.PC(pc)) u_sch (
      .clk(clk_dfi),
      .cycle(cycle),
      .fence_req(fence_req[pc]),
      .fence_grant(fence_grant[pc]),
      .row_ph0(sch_row_ph0[pc]),
      .row_ph1(sch_row_ph1[pc]),
      .col_ph0(sch_col_ph0[pc]),
      .col_ph1(sch_col_ph1[pc]),
      .wrdata(sch_wrdata[pc]),
      .wrdata_en(sch_wrdata_en[pc]),
      .fence_ack(sch_fence_ack[pc]),
      .yield_req(sch_yield_req[pc])
    );

    phy_model #(.PC(pc)) u_phy (
      .clk(clk_dfi),
      .cycle(cycle),
      .dfi_col_ph0(dfi_col_ph0[pc]),
      .dfi_col_ph1(dfi_col_ph1[pc]),
      .rddata(dfi_rddata[pc]),
      .rddata_valid(dfi_rddata_valid[pc])
    );

    dfi_monitor #(.PC(pc)) u_monitor (
      .clk(clk_dfi),
      .rst_n(rst_dfi_n),
      .cycle(cycle),
      .sch_row_ph0(sch_row_ph0[pc]),
      .sch_row_ph1(sch_row_ph1[pc]),
      .sch_col_ph0(sch_col_ph0[pc]),
      .sch_col_ph1(sch_col_ph1[pc]),
      .sch_wrdata(sch_wrdata[pc]),
      .sch_wrdata_en(sch_wrdata_en[pc]),
      .sch_fence_ack(sch_fence_ack[pc]),
      .sch_yield_req(sch_yield_req[pc]),
      .dfi_row_ph0(dfi_row_ph0[pc]),
      .dfi_row_ph1(dfi_row_ph1[pc]),
      .dfi_col_ph0(dfi_col_ph0[pc]),
      .dfi_col_ph1(dfi_col_ph1[pc]),
      .dfi_wrdata(dfi_wrdata[pc]),
      .dfi_wrdata_en(dfi_wrdata_en[pc]),
      .dfi_rddata(dfi_rddata[pc]),
      .dfi_rddata_valid(dfi_rddata_valid[pc]),
      .fence_req(fence_req[pc]),
      .fence_grant(fence_grant[pc])
    );
  end

  axi_host u_axi (
    .clk(clk_noc),
    .rst_n(rst_noc_n),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  apb_host u_apb (
    .clk(pclk),
    .rst_n(rst_apb_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // PORT GUARDS DURING RESETS
  // rst_dfi_n reaches the clk_noc side through a synchronizer whose latency interface.rst does not give, so the AXI
  // guard for it starts after four clk_noc edges. rst_noc_n returns the AXI slave to its reset state from its own first
  // clk_noc edge on: AWREADY and ARREADY low (they rise only after the reset ends), and BVALID and RVALID low (AXI:
  // a slave drives them low during reset). Each edge judges the values registered on the edge before it.
  int noc_own_reset_edges = 0;

  always @(posedge clk_noc) begin
    if (!rst_dfi_n || !rst_noc_n) noc_reset_edges++;
    else noc_reset_edges = 0;
    if (!rst_noc_n) noc_own_reset_edges++;
    else noc_own_reset_edges = 0;
    if (checks_on && noc_reset_edges > 4) begin
      if (axi_awvalid && axi_awready) fail("AXI: AWREADY accepted an address while a reset is asserted");
      if (axi_arvalid && axi_arready) fail("AXI: ARREADY accepted an address while a reset is asserted");
    end
    if (checks_on && noc_own_reset_edges > 1 && (axi_awready || axi_arready || axi_bvalid || axi_rvalid))
      fail($sformatf("AXI: AWREADY=%0d ARREADY=%0d BVALID=%0d RVALID=%0d on clk_noc edge %0d of rst_noc_n, after the first",
                     axi_awready, axi_arready, axi_bvalid, axi_rvalid, noc_own_reset_edges));
  end

  always @(posedge pclk) begin
    if (!rst_apb_n) apb_reset_edges++;
    else apb_reset_edges = 0;
    if (checks_on && apb_reset_edges > 1 && apb_pready) fail("APB: PREADY high during rst_apb_n");
  end

  // COPIES FOR THE TESTS
  always_comb begin
    for (int pc = 0; pc < 2; pc++) begin
      seen_fence_req[pc] = fence_req[pc];
      seen_fence_grant[pc] = fence_grant[pc];
      seen_fence_ack[pc] = sch_fence_ack[pc];
      seen_yield_req[pc] = sch_yield_req[pc];
    end
    seen_axi_bvalid = axi_bvalid;
    seen_axi_rvalid = axi_rvalid;
  end

  // MAIN
  initial begin
    string test = "workload";
    int seed = 1;
    real period;
    int watchdog_us = 400;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period)) dfi_period = period;
    void'($value$plusargs("rl=%d", read_latency));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    trace_on = $test$plusargs("trace");
    verbose = $test$plusargs("verbose");
    strict = $test$plusargs("strict");
    void'($urandom(seed));
    board[0] = new(0);
    board[1] = new(1);
    $display("pseq_tb: test %s seed %0d clk_dfi %.3f ns, read latency %0d", test, seed, dfi_period, read_latency);
    tests = new();

    fork
      run_clocks();
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: the run did not end within %0d us of simulated time (AXI idle %0d, APB queue %0d, fences %0d%0d)",
                       watchdog_us, axi_idle(), apb_queue.size(), fence_p0_req, fence_p1_req));
        stop_run();
      end
    join_none
    tests.run(test);
  end

endmodule
