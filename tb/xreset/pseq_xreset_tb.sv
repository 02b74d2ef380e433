`timescale 1ns / 1ps

module pseq_xreset_tb;

  // CLOCKS
  logic clk_dfi = 0;
  logic clk_noc = 0;
  logic pclk = 0;

  initial begin
    #0.30;
    forever #0.588 clk_dfi = !clk_dfi;
  end

  initial begin
    #0.17;
    forever #0.5 clk_noc = !clk_noc;
  end

  initial begin
    #2.41;
    forever #5.0 pclk = !pclk;
  end

  // RESETS
  // The pins start unknown and fall before the first clock edge, so the synchronizers clear on that fall and no
  // register sees an unknown reset at its first edge. No register is initialised, so every one starts at X.
  logic rst_dfi_n;
  logic rst_noc_n;
  logic rst_apb_n;

  initial begin
    #0.01;
    rst_dfi_n = 0;
    rst_noc_n = 0;
    rst_apb_n = 0;
  end

  // OUTPUTS
  wire [19:0]  scan_out;
  wire [21:0]  dfi_p0_row_ph0;
  wire [21:0]  dfi_p0_row_ph1;
  wire [12:0]  dfi_p0_col_ph0;
  wire [12:0]  dfi_p0_col_ph1;
  wire [255:0] dfi_p0_wrdata;
  wire [1:0]   dfi_p0_wrdata_en;
  wire [21:0]  dfi_p1_row_ph0;
  wire [21:0]  dfi_p1_row_ph1;
  wire [12:0]  dfi_p1_col_ph0;
  wire [12:0]  dfi_p1_col_ph1;
  wire [255:0] dfi_p1_wrdata;
  wire [1:0]   dfi_p1_wrdata_en;
  wire         fence_p0_req;
  wire         fence_p0_grant;
  wire         fence_p1_req;
  wire         fence_p1_grant;
  wire         axi_awready;
  wire         axi_wready;
  wire [3:0]   axi_bid;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire [3:0]   axi_rid;
  wire [255:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;
  wire         axi_rvalid;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // DUT WITH IDLE INPUTS
  // No transfer on any port: every valid and select low, the host ready for responses, no scheduler command, fence
  // acknowledge or yield request, and no read data from the PHY.
  pseq dut (
    .clk_dfi             (clk_dfi),
    .clk_noc             (clk_noc),
    .pclk                (pclk),
    .rst_dfi_n           (rst_dfi_n),
    .rst_noc_n           (rst_noc_n),
    .rst_apb_n           (rst_apb_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (20'd0),
    .scan_out            (scan_out),
    .dfi_p0_row_ph0      (dfi_p0_row_ph0),
    .dfi_p0_row_ph1      (dfi_p0_row_ph1),
    .dfi_p0_col_ph0      (dfi_p0_col_ph0),
    .dfi_p0_col_ph1      (dfi_p0_col_ph1),
    .dfi_p0_wrdata       (dfi_p0_wrdata),
    .dfi_p0_wrdata_en    (dfi_p0_wrdata_en),
    .dfi_p0_rddata       (256'd0),
    .dfi_p0_rddata_valid (2'b00),
    .dfi_p1_row_ph0      (dfi_p1_row_ph0),
    .dfi_p1_row_ph1      (dfi_p1_row_ph1),
    .dfi_p1_col_ph0      (dfi_p1_col_ph0),
    .dfi_p1_col_ph1      (dfi_p1_col_ph1),
    .dfi_p1_wrdata       (dfi_p1_wrdata),
    .dfi_p1_wrdata_en    (dfi_p1_wrdata_en),
    .dfi_p1_rddata       (256'd0),
    .dfi_p1_rddata_valid (2'b00),
    .sch_p0_row_ph0      (22'd0),
    .sch_p0_row_ph1      (22'd0),
    .sch_p0_col_ph0      (13'd0),
    .sch_p0_col_ph1      (13'd0),
    .sch_p0_wrdata       (256'd0),
    .sch_p0_wrdata_en    (2'b00),
    .sch_p0_fence_ack    (1'b0),
    .sch_p0_yield_req    (1'b0),
    .fence_p0_req        (fence_p0_req),
    .fence_p0_grant      (fence_p0_grant),
    .sch_p1_row_ph0      (22'd0),
    .sch_p1_row_ph1      (22'd0),
    .sch_p1_col_ph0      (13'd0),
    .sch_p1_col_ph1      (13'd0),
    .sch_p1_wrdata       (256'd0),
    .sch_p1_wrdata_en    (2'b00),
    .sch_p1_fence_ack    (1'b0),
    .sch_p1_yield_req    (1'b0),
    .fence_p1_req        (fence_p1_req),
    .fence_p1_grant      (fence_p1_grant),
    .axi_awid            (4'd0),
    .axi_awaddr          (32'd0),
    .axi_awlen           (8'd0),
    .axi_awsize          (3'd0),
    .axi_awburst         (2'd0),
    .axi_awvalid         (1'b0),
    .axi_awready         (axi_awready),
    .axi_wdata           (256'd0),
    .axi_wstrb           (32'd0),
    .axi_wlast           (1'b0),
    .axi_wvalid          (1'b0),
    .axi_wready          (axi_wready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (1'b1),
    .axi_arid            (4'd0),
    .axi_araddr          (32'd0),
    .axi_arlen           (8'd0),
    .axi_arsize          (3'd0),
    .axi_arburst         (2'd0),
    .axi_arvalid         (1'b0),
    .axi_arready         (axi_arready),
    .axi_rid             (axi_rid),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rlast           (axi_rlast),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (1'b1),
    .apb_psel            (1'b0),
    .apb_penable         (1'b0),
    .apb_pwrite          (1'b0),
    .apb_paddr           (12'd0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // OUTPUT CHECKS
  string case_name = "all";
  bit checking = 0;
  int samples = 0;
  int outputs = 0;
  int unknowns = 0;
  int stage = 0;                // after the power-on reset, during the second reset, after it
  int stage_unknowns[3] = '{0, 0, 0};

  task automatic expect_known(string name, logic [255:0] value);
    if (samples == 1) outputs++;
    if ($isunknown(value)) begin
      unknowns++;
      stage_unknowns[stage]++;
      if (unknowns <= 20) $display("XRESET FAIL [%s] %s = %0h at %0.3f ns", case_name, name, value, $realtime);
    end
  endtask

  // The specification calls no output value undefined after a reset, so the data buses are checked with the rest.
  // dfi_pN_wrdata carries the sch_ write data of two cycles before at all times, and the AXI and APB data and IDs have
  // no exception either.
  task automatic check_outputs();
    samples++;

    // Command slots and write-data enables
    expect_known("dfi_p0_row_ph0", dfi_p0_row_ph0);
    expect_known("dfi_p0_row_ph1", dfi_p0_row_ph1);
    expect_known("dfi_p0_col_ph0", dfi_p0_col_ph0);
    expect_known("dfi_p0_col_ph1", dfi_p0_col_ph1);
    expect_known("dfi_p0_wrdata_en", dfi_p0_wrdata_en);
    expect_known("dfi_p0_wrdata", dfi_p0_wrdata);
    expect_known("dfi_p1_row_ph0", dfi_p1_row_ph0);
    expect_known("dfi_p1_row_ph1", dfi_p1_row_ph1);
    expect_known("dfi_p1_col_ph0", dfi_p1_col_ph0);
    expect_known("dfi_p1_col_ph1", dfi_p1_col_ph1);
    expect_known("dfi_p1_wrdata_en", dfi_p1_wrdata_en);
    expect_known("dfi_p1_wrdata", dfi_p1_wrdata);

    // Fence
    expect_known("fence_p0_req", fence_p0_req);
    expect_known("fence_p0_grant", fence_p0_grant);
    expect_known("fence_p1_req", fence_p1_req);
    expect_known("fence_p1_grant", fence_p1_grant);

    // AXI ready, valid and response
    expect_known("axi_awready", axi_awready);
    expect_known("axi_wready", axi_wready);
    expect_known("axi_arready", axi_arready);
    expect_known("axi_bvalid", axi_bvalid);
    expect_known("axi_bresp", axi_bresp);
    expect_known("axi_bid", axi_bid);
    expect_known("axi_rvalid", axi_rvalid);
    expect_known("axi_rresp", axi_rresp);
    expect_known("axi_rlast", axi_rlast);
    expect_known("axi_rid", axi_rid);
    expect_known("axi_rdata", axi_rdata);

    // APB ready and response
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    expect_known("apb_prdata", apb_prdata);

    // Scan, tied low until the chains are stitched
    expect_known("scan_out", scan_out);
  endtask

  // The outputs change only on clock and reset edges, so a sample just after each of them sees every value they take.
  task automatic sample();
    #0.01;
    if (checking) check_outputs();
  endtask

  always @(clk_dfi) sample();
  always @(clk_noc) sample();
  always @(pclk) sample();
  always @(rst_dfi_n or rst_noc_n or rst_apb_n) sample();

  // The pass-through registers (north capture and DFI output) have no reset, so the dfi_ outputs are known only after
  // the idle inputs have passed both, two clk_dfi edges. The inputs are idle from time zero and the reset lasts about
  // 68 clk_dfi cycles, so the count is reached long before the first release.
  int dfi_edges = 0;

  always @(posedge clk_dfi) dfi_edges++;

  // MAIN
  initial begin
    realtime checks_from;

    void'($value$plusargs("case=%s", case_name));
    if (case_name != "all" && case_name != "dfi" && case_name != "noc" && case_name != "apb")
      $fatal(1, "XRESET FAIL unknown case %s", case_name);

    // Power-on reset, held for 80 ns once every clock runs
    fork
      @(posedge clk_dfi);
      @(posedge clk_noc);
      @(posedge pclk);
    join
    #80;
    rst_dfi_n = 1;
    rst_noc_n = 1;
    rst_apb_n = 1;
    wait (dfi_edges >= 2);
    checks_from = $realtime;
    checking = 1;
    check_outputs();

    // One reset alone, 80 ns long, with the other two domains running
    if (case_name != "all") begin
      #200.3;
      if (case_name == "dfi") rst_dfi_n = 0;
      if (case_name == "noc") rst_noc_n = 0;
      if (case_name == "apb") rst_apb_n = 0;
      stage = 1;
      #80;
      rst_dfi_n = 1;
      rst_noc_n = 1;
      rst_apb_n = 1;
      stage = 2;
    end

    #500;
    checking = 0;
    if (case_name == "all")
      $display("xreset all: %0d outputs checked at %0d samples from %0.1f to %0.1f ns, %0d unknown values after the reset",
               outputs, samples, checks_from, $realtime, stage_unknowns[0]);
    else
      $display("xreset %s: %0d outputs checked at %0d samples from %0.1f to %0.1f ns, %0d unknown values after the power-on reset, %0d during rst_%s_n, %0d after it",
               case_name, outputs, samples, checks_from, $realtime, stage_unknowns[0], stage_unknowns[1], case_name,
               stage_unknowns[2]);
    if (samples < 100 || outputs == 0) $fatal(1, "XRESET FAIL [%s] the checks did not run", case_name);
    if (unknowns != 0) $fatal(1, "XRESET FAIL [%s] %0d unknown output values", case_name, unknowns);
    $display("XRESET PASS");
    $finish;
  end

endmodule
