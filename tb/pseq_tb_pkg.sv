`timescale 1ns / 1ps

package pseq_tb_pkg;

  // COMMAND LAYOUT
  localparam logic [2:0] ROW_NONE = 3'd0;
  localparam logic [2:0] ROW_ACT = 3'd1;
  localparam logic [2:0] ROW_PRE = 3'd2;
  localparam logic [2:0] ROW_PREA = 3'd3;
  localparam logic [2:0] ROW_REFAB = 3'd4;
  localparam logic [2:0] ROW_REFPB = 3'd5;
  localparam logic [2:0] ROW_MRS = 3'd6;
  localparam logic [1:0] COL_NONE = 2'd0;
  localparam logic [1:0] COL_RD = 2'd1;
  localparam logic [1:0] COL_WR = 2'd2;

  function automatic logic [21:0] row_cmd(logic [2:0] op, logic [3:0] bank, logic [14:0] addr);
    return {op, bank, addr};
  endfunction

  function automatic logic [12:0] col_cmd(logic [1:0] op, logic [3:0] bank, logic [6:0] column);
    return {op, bank, column};
  endfunction

  // MICROINSTRUCTIONS
  function automatic logic [63:0] mi_nop();
    return 64'd0;
  endfunction

  function automatic logic [63:0] mi_act();
    return {4'd1, 60'd0};
  endfunction

  function automatic logic [63:0] mi_wr(int count, int column, int line);
    logic [63:0] instr = {4'd2, 60'd0};
    instr[22:16] = 7'(count - 1);
    instr[14:8] = 7'(line);
    instr[6:0] = 7'(column);
    return instr;
  endfunction

  function automatic logic [63:0] mi_rd(int count, int column);
    logic [63:0] instr = {4'd3, 60'd0};
    instr[22:16] = 7'(count - 1);
    instr[6:0] = 7'(column);
    return instr;
  endfunction

  function automatic logic [63:0] mi_pre();
    return {4'd4, 60'd0};
  endfunction

  function automatic logic [63:0] mi_regw(int register, int value);
    logic [63:0] instr = {4'd5, 60'd0};
    instr[18:15] = 4'(register);
    instr[14:0] = 15'(value);
    return instr;
  endfunction

  function automatic logic [63:0] mi_setl(int counter, int value);
    logic [63:0] instr = {4'd6, 60'd0};
    instr[33:32] = 2'(counter);
    instr[7:0] = 8'(value);
    return instr;
  endfunction

  function automatic logic [63:0] mi_loop(int counter, int target);
    logic [63:0] instr = {4'd7, 60'd0};
    instr[33:32] = 2'(counter);
    instr[47:40] = 8'(target);
    return instr;
  endfunction

  function automatic logic [63:0] mi_nextrow(int target);
    logic [63:0] instr = {4'd8, 60'd0};
    instr[47:40] = 8'(target);
    return instr;
  endfunction

  function automatic logic [63:0] mi_end();
    return {4'd15, 60'd0};
  endfunction

  function automatic logic [63:0] descriptor(int first_instr, int first_row, int rows, int half,
                                             bit results, int tag);
    logic [63:0] word = 64'd0;
    word[7:0] = 8'(first_instr);
    word[15:8] = 8'(first_row);
    word[23:16] = 8'(rows - 1);
    word[24] = half[0];
    word[25] = results;
    word[47:32] = 16'(tag);
    return word;
  endfunction

  // HOST MAP
  localparam int REGION_TILE_A = 0;
  localparam int REGION_TILE_B = 1;
  localparam int REGION_STORE = 2;
  localparam int REGION_ROWS = 3;
  localparam int REGION_RESULT = 4;
  localparam int REGION_QUEUE = 5;

  function automatic logic [31:0] axi_addr(int pc, int region, int line);
    return (32'(pc) << 16) | (32'(region) << 12) | (32'(line) << 5);
  endfunction

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TIMING0 = 12'h010;
  localparam logic [11:0] REG_TIMING1 = 12'h014;
  localparam logic [11:0] REG_TIMING2 = 12'h018;
  localparam logic [11:0] REG_TIMING3 = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h00;
  localparam logic [11:0] REG_RESULT_RELEASE = 12'h04;
  localparam logic [11:0] REG_DONE_COUNT = 12'h08;
  localparam logic [11:0] REG_LAST_TAG = 12'h0C;
  localparam logic [11:0] REG_FENCE_ERRORS = 12'h10;
  localparam logic [11:0] REG_MRS_ENTER = 12'h14;
  localparam logic [11:0] REG_MRS_EXIT = 12'h18;

  function automatic logic [11:0] pc_reg(int pc, logic [11:0] offset);
    return 12'h100 + 12'(pc) * 12'h100 + offset;
  endfunction

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_EITHER = -1;

  // TIMING REGISTERS
  typedef struct {
    int trcd;
    int trp;
    int tras;
    int trrd;
    int tccd;
    int tfaw;
    int twr;
    int trtp;
    int twtr;
    int trtw;
    int tmrd;
    int twl;
    int trfc;
  } timing_t;

  function automatic timing_t timing_reset();
    timing_t value;
    value.trcd = 12;
    value.trp = 12;
    value.tras = 29;
    value.trrd = 2;
    value.tccd = 1;
    value.tfaw = 14;
    value.twr = 14;
    value.trtp = 4;
    value.twtr = 4;
    value.trtw = 6;
    value.tmrd = 8;
    value.twl = 4;
    value.trfc = 298;
    return value;
  endfunction

  function automatic logic [31:0] timing_word(timing_t value, int index);
    case (index)
      0: return {2'b0, 6'(value.trrd), 2'b0, 6'(value.tras), 2'b0, 6'(value.trp), 2'b0, 6'(value.trcd)};
      1: return {2'b0, 6'(value.trtp), 2'b0, 6'(value.twr), 2'b0, 6'(value.tfaw), 2'b0, 6'(value.tccd)};
      2: return {4'b0, 4'(value.twl), 2'b0, 6'(value.tmrd), 2'b0, 6'(value.trtw), 2'b0, 6'(value.twtr)};
      default: return {23'b0, 9'(value.trfc)};
    endcase
  endfunction

  function automatic logic [31:0] timing_mask(int index);
    case (index)
      0, 1: return 32'h3F3F_3F3F;
      2: return 32'h0F3F_3F3F;
      default: return 32'h0000_01FF;
    endcase
  endfunction

  function automatic int at_least_one(int value);
    return (value == 0) ? 1 : value;
  endfunction

  function automatic int larger(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Window kinds of the timing table. PRE covers PRE and PREA, and REF covers REFAB and REFPB.
  localparam int K_ACT = 0;
  localparam int K_PRE = 1;
  localparam int K_RD = 2;
  localparam int K_WR = 3;
  localparam int K_MRS = 4;
  localparam int K_REF = 5;
  localparam int KINDS = 6;

  function automatic int row_kind(logic [21:0] row);
    case (row[21:19])
      ROW_ACT: return K_ACT;
      ROW_PRE, ROW_PREA: return K_PRE;
      ROW_REFAB, ROW_REFPB: return K_REF;
      ROW_MRS: return K_MRS;
      default: return -1;
    endcase
  endfunction

  function automatic int col_kind(logic [12:0] col);
    case (col[12:11])
      COL_RD: return K_RD;
      COL_WR: return K_WR;
      default: return -1;
    endcase
  endfunction

  // Sequencer commands are broadcast, so every bank-specific row of the table applies to any bank.
  function automatic int window(int from_kind, int to_kind, timing_t t);
    int cycles = 0;
    case (from_kind)
      K_ACT: begin
        if (to_kind == K_RD || to_kind == K_WR) cycles = at_least_one(t.trcd);
        if (to_kind == K_PRE) cycles = at_least_one(t.tras);
        if (to_kind == K_ACT) cycles = larger(at_least_one(t.trrd), at_least_one(t.tfaw));
      end
      K_PRE: begin
        if (to_kind == K_ACT || to_kind == K_MRS) cycles = at_least_one(t.trp);
      end
      K_WR: begin
        if (to_kind == K_PRE) cycles = t.twl + 1 + at_least_one(t.twr);
        if (to_kind == K_WR) cycles = at_least_one(t.tccd);
        if (to_kind == K_RD) cycles = larger(at_least_one(t.tccd), t.twl + 1 + at_least_one(t.twtr));
      end
      K_RD: begin
        if (to_kind == K_PRE) cycles = at_least_one(t.trtp);
        if (to_kind == K_RD) cycles = at_least_one(t.tccd);
        if (to_kind == K_WR) cycles = larger(at_least_one(t.tccd), at_least_one(t.trtw));
      end
      K_MRS: cycles = at_least_one(t.tmrd);
      K_REF: cycles = at_least_one(t.trfc);
      default: cycles = 0;
    endcase
    return cycles;
  endfunction

  function automatic int longest_window(int from_kind, timing_t t);
    int cycles = 0;
    for (int to_kind = 0; to_kind < KINDS; to_kind++) cycles = larger(cycles, window(from_kind, to_kind, t));
    return cycles;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      K_ACT: return "ACT";
      K_PRE: return "PRE";
      K_RD: return "RD";
      K_WR: return "WR";
      K_MRS: return "MRS";
      K_REF: return "REF";
      default: return "?";
    endcase
  endfunction

  function automatic string row_text(logic [21:0] row);
    string names[8] = '{"none", "ACT", "PRE", "PREA", "REFAB", "REFPB", "MRS", "reserved"};
    return $sformatf("%s bank %0d addr %h", names[row[21:19]], row[18:15], row[14:0]);
  endfunction

  function automatic string col_text(logic [12:0] col);
    string names[4] = '{"none", "RD", "WR", "reserved"};
    return $sformatf("%s bank %0d col %0d", names[col[12:11]], col[10:7], col[6:0]);
  endfunction

  // BENCH CLOCKS AND RESETS
  logic clk_dfi = 0;
  logic clk_noc = 0;
  logic pclk = 0;
  logic rst_dfi_n = 1;
  logic rst_noc_n = 1;
  logic rst_apb_n = 1;
  real dfi_period = 1.176;
  real noc_period = 1.0;
  real apb_period = 10.0;
  int cycle = 0;
  bit record_times = 0;
  realtime cycle_time[int];
  realtime release_time[3] = '{0.0, 0.0, 0.0};

  // Module code drives the clocks and resets, because a value written from a class method does not wake combinational
  // logic in Verilator. The tests set the wanted levels and raise reset_strobe.
  bit reset_level[3] = '{1, 1, 1};
  bit reset_strobe = 0;

  // PORT COPIES FOR THE TESTS
  bit seen_fence_req[2] = '{0, 0};
  bit seen_fence_grant[2] = '{0, 0};
  bit seen_fence_ack[2] = '{0, 0};
  bit seen_yield_req[2] = '{0, 0};
  bit seen_axi_bvalid = 0;
  bit seen_axi_rvalid = 0;
  int first_rise_after_reset[2] = '{-1, -1};
  int first_command_after_reset[2] = '{-1, -1};

  // RUN STATE
  string case_name = "setup";
  int error_count = 0;
  bit trace_on = 0;
  bit verbose = 0;
  bit checks_on = 0;
  bit dfi_powered_up = 0;
  // Raised in the quiet window of the workload run, where no gate-table condition holds. The design's bench does not
  // read it; the gate rules of tb/gates (an extra bench) do.
  bit gates_closed_expected = 0;
  int read_latency = 10;
  timing_t cfg = timing_reset();
  logic [18:0] mrs_enter[2] = '{19'd0, 19'd0};
  logic [18:0] mrs_exit[2] = '{19'd0, 19'd0};
  logic [18:0] mrs_enter_reset[2] = '{19'd0, 19'd0};
  logic [18:0] mrs_exit_reset[2] = '{19'd0, 19'd0};

  // YIELD BOUND
  // W is the largest window of the whole timing table with the registers in force at the yield, whatever the sequencer
  // issued last. The interface takes each window at the value in force when it was opened, so after a timing write
  // that lowers a window still running, this bound is shorter than the interface's and a correct grant fails.
  // read_latency is used as RL unchanged: the PHY model returns the first beat of an RD on the DFI outputs in cycle c
  // in cycle c + read_latency, in the RD's phase, so it is already counted in clk_dfi cycles from the RD to its first
  // valid phase.
  function automatic int yield_bound(timing_t t);
    int windows[$] = '{at_least_one(t.trcd), at_least_one(t.tras), at_least_one(t.trp), t.twl + 1 + at_least_one(t.twr),
                       at_least_one(t.trtp), at_least_one(t.trrd), at_least_one(t.tfaw), at_least_one(t.tccd),
                       t.twl + 1 + at_least_one(t.twtr), at_least_one(t.trtw), at_least_one(t.tmrd), at_least_one(t.trfc)};
    int widest = 0;
    foreach (windows[i]) widest = larger(widest, windows[i]);
    return 4 + larger(widest, read_latency + 2) + at_least_one(t.trp) + at_least_one(t.tmrd);
  endfunction

  // A run with errors ends in $fatal, because $finish leaves the exit code at 0.
  function automatic void stop_run();
    if (error_count == 0) $finish;
    else $fatal(1, "bench stopped after %0d errors", error_count);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL [%s] %s (at %0t ps)", case_name, message, $time);
    error_count++;
    if (error_count >= 40) begin
      $display("BENCH FAIL too many errors, stopping");
      stop_run();
    end
  endfunction

  // KNOWN RTL MISSES
  // A check written from the specification that fails on the RTL, where the fix belongs to the RTL, calls rtl_miss with
  // a name. A name in known_misses prints "BENCH KNOWN MISS" and does not fail the run, so that the run's other checks,
  // and the coverage and mutants checks of the sign-off command, which need every run to pass, still work while the RTL
  // is open. Any other name fails like every check, and +strict makes the listed ones fail too. A listed name whose
  // check ran in a run without missing fails that run, so the list shrinks when the RTL is fixed. runs/bench_checks.rst
  // gives each listed miss with its failing case.
  string known_misses[$] = '{};
  int known_miss_seen[string];
  int known_miss_checked[string];
  bit strict = 0;

  function automatic bit listed_miss(string name);
    foreach (known_misses[i]) if (known_misses[i] == name) return 1;
    return 0;
  endfunction

  // Every evaluation of a listed check is counted, so that a listed miss that no longer shows is reported.
  function automatic void rtl_check(string name);
    known_miss_checked[name] = known_miss_checked.exists(name) ? known_miss_checked[name] + 1 : 1;
  endfunction

  function automatic void rtl_miss(string name, string message);
    known_miss_seen[name] = known_miss_seen.exists(name) ? known_miss_seen[name] + 1 : 1;
    if (listed_miss(name) && !strict) $display("BENCH KNOWN MISS [%s] [%s] %s (at %0t ps)", name, case_name, message, $time);
    else fail($sformatf("RTL miss %s: %s", name, message));
  endfunction

  function automatic void report_known_misses();
    foreach (known_misses[i]) begin
      string name = known_misses[i];
      int seen = known_miss_seen.exists(name) ? known_miss_seen[name] : 0;
      int checked = known_miss_checked.exists(name) ? known_miss_checked[name] : 0;
      if (checked == 0) continue;
      if (seen == 0) fail($sformatf("the listed RTL miss %s did not show in %0d checks: remove it from known_misses", name, checked));
      else $display("pseq_tb: known RTL miss %s in %0d of %0d checks (listed in known_misses, see runs/bench_checks.rst)",
                    name, seen, checked);
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", case_name, message);
  endfunction

  // SCHEDULER CONTROL
  typedef struct packed {
    logic [21:0] row_ph0;
    logic [21:0] row_ph1;
    logic [12:0] col_ph0;
    logic [12:0] col_ph1;
    logic [255:0] wrdata;
    logic [1:0] wrdata_en;
  } sch_slot_t;

  int sch_traffic_pct[2] = '{0, 0};
  bit sch_noise[2] = '{0, 0};
  int sch_ack_delay[2] = '{-1, -1};
  sch_slot_t sch_pre_ack[2][$];
  sch_slot_t sch_inject[2][$];
  bit sch_yield_go[2] = '{0, 0};
  int sch_yield_hold[2] = '{20, 20};
  bit sch_yield_refresh[2] = '{1, 1};
  int sch_ack_drop[2] = '{0, 0};
  bit sch_stray_yield[2] = '{0, 0};
  int sch_stray_hold[2] = '{1, 1};
  bit sch_yield_at_ack[2] = '{0, 0};  // raise sch_yield_req in the cycle in which sch_fence_ack rises
  int sch_flood[2] = '{0, 0};
  int sch_injected[2] = '{0, 0};
  int sch_yields_done[2] = '{0, 0};
  int sch_yields_refused[2] = '{0, 0};

  function automatic sch_slot_t empty_slot();
    return '0;
  endfunction

  // MONITOR RESULTS
  int first_wr_cycle[2] = '{-1, -1};
  int last_wr_cycle[2] = '{-1, -1};
  bit record_wr = 0;
  bit good_wr[2][int];
  int seq_commands[2] = '{0, 0};
  int fence_entries[2] = '{0, 0};
  int grant_count[2] = '{0, 0};
  int last_yield_cycles[2] = '{0, 0};
  int wr_count[2] = '{0, 0};
  int rd_count[2] = '{0, 0};
  int act_count[2] = '{0, 0};
  int max_outstanding[2] = '{0, 0};
  int reset_cut_matched[2] = '{0, 0};  // sequencer commands in the last cycle before a reset edge, matched

  // AXI JOBS
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;
  localparam int APB_TIMEOUT = 3;
  localparam int APB_EITHER = -1;

  class apb_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    int result;
    bit done;

    function new(bit is_write, logic [11:0] register, logic [31:0] value);
      write = is_write;
      address = register;
      data = value;
      read_data = '0;
      result = APB_TIMEOUT;
      done = 0;
    endfunction
  endclass

  apb_request apb_queue[$];
  bit apb_active = 0;
  int apb_transfers = 0;
  realtime apb_last_setup = 0;
  realtime apb_last_end = 0;
  int apb_last_edges = 0;  // pclk edges from setup to the one that sampled PREADY

  class axi_job;
    bit write;
    int id;
    logic [31:0] addr;
    int len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [255:0] data[$];
    logic [31:0] strb[$];
    int expect_resp;
    int beat_resp[$];
    bit beat_check[$];
    string what;
    string trace_lines[$];
    bit done;
    bit lost;
    int resp;
    int beats_seen;
    int beats_sent;
    logic [255:0] got_data[$];
    int got_resp[$];
    realtime got_time[$];
    realtime issued_at;
    realtime accepted_at;

    function new(bit is_write, logic [31:0] address, int beats, string label);
      issued_at = 0;
      write = is_write;
      addr = address;
      len = beats - 1;
      size = 3'd5;
      burst = 2'd1;
      id = $urandom_range(0, 15);
      expect_resp = RESP_OKAY;
      what = label;
      done = 0;
      lost = 0;
      resp = -1;
      beats_seen = 0;
      beats_sent = 0;
      accepted_at = 0;
    endfunction
  endclass

  // A function call given straight to a constructor arrives as 0 in this simulator, so jobs are made here from plain values.
  function automatic axi_job make_job(bit is_write, logic [31:0] address, int beats, string label);
    axi_job job = new(is_write, address, beats, label);
    return job;
  endfunction

  // AXI HOST STATE
  axi_job axi_write_queue[$];
  axi_job axi_read_queue[$];
  axi_job axi_w_queue[$];
  axi_job axi_b_wait[$];
  axi_job axi_r_wait[$];
  axi_job axi_aw_job = null;
  axi_job axi_w_job = null;
  axi_job axi_ar_job = null;
  int axi_bready_pct = 100;
  int axi_rready_pct = 100;
  int axi_wvalid_pct = 100;
  int axi_writes_done = 0;
  int axi_reads_done = 0;

  function automatic bit axi_idle();
    return axi_write_queue.size() == 0 && axi_read_queue.size() == 0 && axi_w_queue.size() == 0 && axi_b_wait.size() == 0
           && axi_r_wait.size() == 0 && axi_aw_job == null && axi_w_job == null && axi_ar_job == null;
  endfunction

endpackage
