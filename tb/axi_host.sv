`timescale 1ns / 1ps

module axi_host (
  input logic clk,
  input logic rst_n,
  output logic [3:0] awid,
  output logic [31:0] awaddr,
  output logic [7:0] awlen,
  output logic [2:0] awsize,
  output logic [1:0] awburst,
  output logic awvalid,
  input logic awready,
  output logic [255:0] wdata,
  output logic [31:0] wstrb,
  output logic wlast,
  output logic wvalid,
  input logic wready,
  input logic [3:0] bid,
  input logic [1:0] bresp,
  input logic bvalid,
  output logic bready,
  output logic [3:0] arid,
  output logic [31:0] araddr,
  output logic [7:0] arlen,
  output logic [2:0] arsize,
  output logic [1:0] arburst,
  output logic arvalid,
  input logic arready,
  input logic [3:0] rid,
  input logic [255:0] rdata,
  input logic [1:0] rresp,
  input logic rlast,
  input logic rvalid,
  output logic rready
);
  import pseq_tb_pkg::*;

  int w_beat = 0;

  initial begin
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    wvalid = 0;
    bready = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void lose(axi_job job);
    if (job != null && !job.done) begin
      job.lost = 1;
      job.done = 1;
    end
  endfunction

  // rst_noc_n drops every transfer in flight, on the bench side as well.
  function automatic void flush();
    foreach (axi_write_queue[i]) lose(axi_write_queue[i]);
    foreach (axi_read_queue[i]) lose(axi_read_queue[i]);
    foreach (axi_w_queue[i]) lose(axi_w_queue[i]);
    foreach (axi_b_wait[i]) lose(axi_b_wait[i]);
    foreach (axi_r_wait[i]) lose(axi_r_wait[i]);
    lose(axi_aw_job);
    lose(axi_w_job);
    lose(axi_ar_job);
    axi_write_queue.delete();
    axi_read_queue.delete();
    axi_w_queue.delete();
    axi_b_wait.delete();
    axi_r_wait.delete();
    axi_aw_job = null;
    axi_w_job = null;
    axi_ar_job = null;
    w_beat = 0;
  endfunction

  function automatic string response_name(int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      1: return "EXOKAY";
      RESP_SLVERR: return "SLVERR";
      3: return "DECERR";
      default: return "OKAY or SLVERR";
    endcase
  endfunction

  function automatic void check_b(axi_job job, logic [3:0] id, logic [1:0] resp);
    job.resp = int'(resp);
    job.done = 1;
    axi_writes_done++;
    if (id != 4'(job.id)) fail($sformatf("AXI %s: BID %0d, AWID was %0d", job.what, id, job.id));
    if (job.expect_resp == RESP_EITHER) begin
      if (!(resp inside {2'd0, 2'd2})) fail($sformatf("AXI %s: BRESP %s", job.what, response_name(resp)));
    end else if (int'(resp) != job.expect_resp) begin
      fail($sformatf("AXI %s: BRESP %s, expected %s", job.what, response_name(resp), response_name(job.expect_resp)));
    end
    if (resp == 0 && job.expect_resp != RESP_SLVERR && trace_on)
      foreach (job.trace_lines[i]) $display("%s", job.trace_lines[i]);
  endfunction

  function automatic void check_r(axi_job job, logic [3:0] id, logic [255:0] data, logic [1:0] resp, logic last);
    int beat = job.beats_seen;
    int wanted = (beat < job.beat_resp.size()) ? job.beat_resp[beat] : job.expect_resp;
    bit compare = (beat < job.beat_check.size()) ? job.beat_check[beat] : 0;
    job.got_data.push_back(data);
    job.got_resp.push_back(int'(resp));
    job.got_time.push_back($realtime);
    job.beats_seen++;
    if (id != 4'(job.id)) fail($sformatf("AXI %s: RID %0d on beat %0d, ARID was %0d", job.what, id, beat, job.id));
    if (last != (beat == job.len)) fail($sformatf("AXI %s: RLAST=%0d on beat %0d of %0d", job.what, last, beat, job.len + 1));
    if (wanted == RESP_EITHER) begin
      if (!(resp inside {2'd0, 2'd2})) fail($sformatf("AXI %s: RRESP %s on beat %0d", job.what, response_name(resp), beat));
    end else if (int'(resp) != wanted) begin
      fail($sformatf("AXI %s: RRESP %s on beat %0d, expected %s", job.what, response_name(resp), beat, response_name(wanted)));
    end
    if (resp == 2'd2 && data != 0) fail($sformatf("AXI %s: refused beat %0d carries data %h", job.what, beat, data));
    if (resp == 2'd0 && compare && data !== job.data[beat])
      fail($sformatf("AXI %s: beat %0d read %h, expected %h", job.what, beat, data, job.data[beat]));
    if (last || beat >= job.len) begin
      job.done = 1;
      job.resp = int'(resp);
      axi_reads_done++;
    end
  endfunction

  always @(posedge clk) begin
    automatic bit reset = !rst_n;
    automatic bit aw_fire = awvalid && awready;
    automatic bit w_fire = wvalid && wready;
    automatic bit b_fire = bvalid && bready;
    automatic bit ar_fire = arvalid && arready;
    automatic bit r_fire = rvalid && rready;
    automatic logic [3:0] b_id = bid;
    automatic logic [1:0] b_resp = bresp;
    automatic logic [3:0] r_id = rid;
    automatic logic [255:0] r_data = rdata;
    automatic logic [1:0] r_resp = rresp;
    automatic logic r_last = rlast;
    automatic bit aw_next;
    automatic bit w_next;
    automatic bit ar_next;

    if (verbose && (aw_fire || w_fire || b_fire || ar_fire || r_fire))
      $display("AXI %0t aw %0d w %0d b %0d (id %0d resp %0d) ar %0d r %0d (resp %0d last %0d)", $realtime, aw_fire, w_fire,
               b_fire, b_id, b_resp, ar_fire, r_fire, r_resp, r_last);
    if (reset) begin
      flush();
    end else begin

      // WRITE ADDRESS
      if (aw_fire && axi_aw_job != null) begin
        if (verbose) $display("AXI %0t write %s at %h, %0d beats", $realtime, axi_aw_job.what, axi_aw_job.addr, axi_aw_job.len + 1);
        axi_aw_job.accepted_at = $realtime;
        axi_b_wait.push_back(axi_aw_job);
        axi_aw_job = null;
      end
      if (axi_aw_job == null && axi_write_queue.size() > 0) begin
        axi_aw_job = axi_write_queue.pop_front();
        axi_aw_job.issued_at = $realtime;
        axi_w_queue.push_back(axi_aw_job);
      end

      // WRITE DATA
      if (w_fire && axi_w_job != null) begin
        w_beat++;
        axi_w_job.beats_sent++;
        if (w_beat > axi_w_job.len) begin
          axi_w_job = null;
          w_beat = 0;
        end
      end
      if (axi_w_job == null && axi_w_queue.size() > 0) axi_w_job = axi_w_queue.pop_front();

      // WRITE RESPONSE
      if (b_fire) begin
        if (axi_b_wait.size() == 0) fail($sformatf("AXI: write response (BID %0d) with no burst outstanding", b_id));
        else check_b(axi_b_wait.pop_front(), b_id, b_resp);
      end

      // READ ADDRESS
      if (ar_fire && axi_ar_job != null) begin
        axi_ar_job.accepted_at = $realtime;
        axi_r_wait.push_back(axi_ar_job);
        axi_ar_job = null;
      end
      if (axi_ar_job == null && axi_read_queue.size() > 0) begin
        axi_ar_job = axi_read_queue.pop_front();
        axi_ar_job.issued_at = $realtime;
      end

      // READ DATA
      if (r_fire) begin
        if (axi_r_wait.size() == 0) fail($sformatf("AXI: read beat (RID %0d) with no burst outstanding", r_id));
        else begin
          check_r(axi_r_wait[0], r_id, r_data, r_resp, r_last);
          if (axi_r_wait[0].done) void'(axi_r_wait.pop_front());
        end
      end
    end

    aw_next = !reset && axi_aw_job != null;
    w_next = !reset && axi_w_job != null && (wvalid && !w_fire || $urandom_range(0, 99) < axi_wvalid_pct);
    ar_next = !reset && axi_ar_job != null;

    #0.1;
    awvalid = aw_next;
    if (aw_next) begin
      awid = 4'(axi_aw_job.id);
      awaddr = axi_aw_job.addr;
      awlen = 8'(axi_aw_job.len);
      awsize = axi_aw_job.size;
      awburst = axi_aw_job.burst;
    end
    wvalid = w_next;
    if (w_next) begin
      wdata = axi_w_job.data[w_beat];
      wstrb = axi_w_job.strb[w_beat];
      wlast = (w_beat == axi_w_job.len);
    end else begin
      wlast = 0;
    end
    arvalid = ar_next;
    if (ar_next) begin
      arid = 4'(axi_ar_job.id);
      araddr = axi_ar_job.addr;
      arlen = 8'(axi_ar_job.len);
      arsize = axi_ar_job.size;
      arburst = axi_ar_job.burst;
    end
    bready = !reset && $urandom_range(0, 99) < axi_bready_pct;
    rready = !reset && $urandom_range(0, 99) < axi_rready_pct;
  end


endmodule
