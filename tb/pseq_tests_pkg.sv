`timescale 1ns / 1ps

package pseq_tests_pkg;
  import pseq_tb_pkg::*;
  import pseq_scoreboard_pkg::*;

  class pseq_tests;

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                    output int result);
      apb_request request = new(write, address, data);
      apb_queue.push_back(request);
      while (!request.done) @(posedge pclk);
      read_data = request.read_data;
      result = request.result;
    endtask

    // TRACE
    function void trace_cfg();
      if (trace_on)
        $display("T CFG tRCD=%0d tRP=%0d tRAS=%0d tRRD=%0d tCCD=%0d tFAW=%0d tWR=%0d tRTP=%0d tWTR=%0d tRTW=%0d tMRD=%0d tWL=%0d tRFC=%0d ENTER=%h EXIT=%h",
                 cfg.trcd, cfg.trp, cfg.tras, cfg.trrd, cfg.tccd, cfg.tfaw, cfg.twr, cfg.trtp, cfg.twtr, cfg.trtw, cfg.tmrd,
                 cfg.twl, cfg.trfc, mrs_enter[0], mrs_exit[0]);
    endfunction

    function void trace_reset(string domain, bit level);
      if (trace_on) $display("T RESET %0d %s %0d", cycle, domain, level);
    endfunction

    // REGISTER ACCESS
    logic [1:0] run_bits = 2'b00;

    function string apb_result_name(int result);
      case (result)
        APB_OKAY: return "OKAY";
        APB_ERROR: return "PSLVERR";
        APB_ABORTED: return "aborted by rst_apb_n";
        default: return "no PREADY";
      endcase
    endfunction

    function void apb_judge(logic [11:0] address, bit write, int result, int wanted);
      string kind = write ? "write" : "read";
      if (result == APB_TIMEOUT) return;
      if (wanted == APB_EITHER) return;
      if (result != wanted)
        fail($sformatf("APB %s of %h ended %s, expected %s", kind, address, apb_result_name(result), apb_result_name(wanted)));
    endfunction

    function void register_written(logic [11:0] address, logic [31:0] data);
      case (address)
        REG_CTRL: begin
          run_bits = data[1:0];
          if (trace_on) $display("T RUN %0d %h", cycle, data[1:0]);
        end
        REG_TIMING0: begin
          cfg.trcd = int'(data[5:0]);
          cfg.trp = int'(data[13:8]);
          cfg.tras = int'(data[21:16]);
          cfg.trrd = int'(data[29:24]);
          trace_cfg();
        end
        REG_TIMING1: begin
          cfg.tccd = int'(data[5:0]);
          cfg.tfaw = int'(data[13:8]);
          cfg.twr = int'(data[21:16]);
          cfg.trtp = int'(data[29:24]);
          trace_cfg();
        end
        REG_TIMING2: begin
          cfg.twtr = int'(data[5:0]);
          cfg.trtw = int'(data[13:8]);
          cfg.tmrd = int'(data[21:16]);
          cfg.twl = int'(data[27:24]);
          trace_cfg();
        end
        REG_TIMING3: begin
          cfg.trfc = int'(data[8:0]);
          trace_cfg();
        end
        default: begin
          for (int pc = 0; pc < 2; pc++) begin
            if (address == pc_reg(pc, REG_MRS_ENTER)) begin
              mrs_enter[pc] = data[18:0];
              trace_cfg();
            end
            if (address == pc_reg(pc, REG_MRS_EXIT)) begin
              mrs_exit[pc] = data[18:0];
              trace_cfg();
            end
          end
        end
      endcase
    endfunction

    task apb_write(input logic [11:0] address, input logic [31:0] data, input int wanted = APB_OKAY);
      logic [31:0] ignored;
      int result;
      apb_access(1, address, data, ignored, result);
      apb_judge(address, 1, result, wanted);
      if (result == APB_OKAY) register_written(address, data);
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] data, input int wanted = APB_OKAY);
      int result;
      apb_access(0, address, 32'd0, data, result);
      apb_judge(address, 0, result, wanted);
    endtask

    task expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register %s (%h) reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    task write_timing(timing_t value);
      for (int index = 0; index < 4; index++) apb_write(REG_TIMING0 + 12'(4 * index), timing_word(value, index));
    endtask

    task write_mrs(int pc, logic [18:0] enter, logic [18:0] leave);
      apb_write(pc_reg(pc, REG_MRS_ENTER), {13'd0, enter});
      apb_write(pc_reg(pc, REG_MRS_EXIT), {13'd0, leave});
    endtask

    task set_run(logic [1:0] bits);
      apb_write(REG_CTRL, {30'd0, bits});
    endtask

    task release_halves(int pc, logic [1:0] halves, int wanted = APB_OKAY);
      apb_write(pc_reg(pc, REG_RESULT_RELEASE), {30'd0, halves}, wanted);
    endtask

    task read_status(int pc, output logic [31:0] status);
      apb_read(pc_reg(pc, REG_STATUS), status);
    endtask

    // HOST WRITES AND READS
    axi_job last_job;

    task axi_wait(axi_job job, realtime limit = 40us);
      realtime start = $realtime;
      while (!job.done && $realtime - start < limit) @(posedge clk_noc);
      if (!job.done) fail($sformatf("AXI %s: no response within %0t", job.what, limit));
      else if (job.lost && job.expect_resp != RESP_EITHER) fail($sformatf("AXI %s: dropped by rst_noc_n", job.what));
    endtask

    task axi_send(axi_job job, bit block = 1);
      if (job.write) axi_write_queue.push_back(job);
      else axi_read_queue.push_back(job);
      last_job = job;
      if (block) axi_wait(job);
    endtask

    string region_names[8] = '{"tile A", "tile B", "store", "row list", "result", "queue", "region 6", "region 7"};

    // The shadow copies follow every write that is expected to land, at the time it is issued. Trace lines of any
    // write are printed only if it ends with OKAY.
    task host_write(int pc, int region, int line, logic [255:0] beats[$], bit block = 1, int wanted = RESP_OKAY);
      string label = $sformatf("write pc%0d %s line %0d", pc, region_names[region % 8], line);
      axi_job job = make_job(1, axi_addr(pc, region, line), beats.size(), label);
      job.expect_resp = wanted;
      foreach (beats[i]) begin
        job.data.push_back(beats[i]);
        job.strb.push_back('1);
      end
      foreach (beats[i]) begin
        int target = line + i;
        bit landing = wanted == RESP_OKAY;
        case (region)
          REGION_TILE_A, REGION_TILE_B: begin
            if (landing) board[pc].write_tile(region, target % 128, beats[i]);
            job.trace_lines.push_back($sformatf("T TILE %0d %s %0h %h", pc, (region == REGION_TILE_A) ? "A" : "B", target % 128, beats[i]));
          end
          REGION_STORE: begin
            if (landing) board[pc].write_store(target % 64, beats[i]);
            job.trace_lines.push_back($sformatf("T STORE %0d %0h %h", pc, target % 64, beats[i]));
          end
          REGION_ROWS: begin
            if (landing) board[pc].write_rows(target % 32, beats[i]);
            job.trace_lines.push_back($sformatf("T ROWS %0d %0h %h", pc, target % 32, beats[i]));
          end
          REGION_QUEUE: begin
            if (landing) begin
              string problem = board[pc].push(beats[i][63:0]);
              if (problem != "") fail($sformatf("bench: %s", problem));
            end
            job.trace_lines.push_back($sformatf("T DESC %0d %h", pc, beats[i][63:0]));
          end
          default: ;
        endcase
      end
      axi_send(job, block);
    endtask

    function logic [255:0] random_line();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    task fill_tile(int pc, int half, int first, int count, bit block = 1);
      axi_job jobs[$];
      int line = first;
      while (line < first + count) begin
        logic [255:0] beats[$];
        int length = larger(1, $urandom_range(1, 16));
        if (line + length > first + count) length = first + count - line;
        for (int i = 0; i < length; i++) beats.push_back(random_line());
        host_write(pc, half, line, beats, 0);
        jobs.push_back(last_job);
        line += length;
      end
      if (block) foreach (jobs[i]) axi_wait(jobs[i]);
    endtask

    task load_kernel(int pc, int address, logic [63:0] instrs[$], bit block = 1);
      logic [255:0] lines[int];
      int order[$];
      axi_job jobs[$];
      foreach (instrs[i]) begin
        int slot = (address + i) % 256;
        int line = slot / 4;
        if (!lines.exists(line)) begin
          lines[line] = board[pc].store_known[line] ? board[pc].store[line] : '0;
          order.push_back(line);
        end
        lines[line][64 * (slot % 4) +: 64] = instrs[i];
      end
      foreach (order[i]) begin
        host_write(pc, REGION_STORE, order[i], '{lines[order[i]]}, 0);
        jobs.push_back(last_job);
      end
      if (block) foreach (jobs[i]) axi_wait(jobs[i]);
    endtask

    // Bits above 14 of every entry carry noise, because the row list ignores them.
    task load_rows(int pc, int first_entry, logic [14:0] rows[$], bit block = 1);
      logic [255:0] beats[int];
      int order[$];
      axi_job jobs[$];
      foreach (rows[i]) begin
        int entry = (first_entry + i) % 256;
        int beat = entry / 8;
        if (!beats.exists(beat)) begin
          beats[beat] = board[pc].rows_known[beat] ? board[pc].rows[beat] : random_line();
          order.push_back(beat);
        end
        beats[beat][32 * (entry % 8) +: 32] = {17'($urandom), rows[i]};
      end
      foreach (order[i]) begin
        host_write(pc, REGION_ROWS, order[i], '{beats[order[i]]}, 0);
        jobs.push_back(last_job);
      end
      if (block) foreach (jobs[i]) axi_wait(jobs[i]);
    endtask

    task push_desc(int pc, logic [63:0] word, bit block = 1, int wanted = RESP_OKAY);
      logic [255:0] beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, word};
      host_write(pc, REGION_QUEUE, 0, '{beat}, block, wanted);
    endtask

    task read_results(int pc, int half, int first, int count, bit block = 1, int wanted = RESP_OKAY);
                        axi_job job = make_job(0, axi_addr(pc, REGION_RESULT, 32 * half + first), count,
                        $sformatf("read pc%0d result half %0d line %0d", pc, half, first));
      job.expect_resp = wanted;
      for (int i = 0; i < count; i++) begin
        int line = (first + i) % 32;
        job.data.push_back(board[pc].result[half][line]);
        job.beat_check.push_back(board[pc].result_known[half][line]);
        job.beat_resp.push_back(wanted);
      end
      axi_send(job, block);
      if (block && trace_on)
        for (int i = 0; i < job.got_data.size(); i++)
          $display("T RESULT %0d %0h %0h %h", pc, 32 * half + first + i, job.got_resp[i], job.got_data[i]);
    endtask

    // DESCRIPTOR COMPLETION
    task wait_idle(int mask, realtime limit = 60us);
      realtime start = $realtime;
      logic [31:0] status;
      for (int pc = 0; pc < 2; pc++) begin
        if (mask[pc]) begin
          while ($realtime - start < limit && board[pc].enabled && board[pc].commands_left() != 0) #20ns;
          if (board[pc].enabled && board[pc].commands_left() != 0)
            fail($sformatf("pc%0d: %0d predicted sequencer commands never issued", pc, board[pc].commands_left()));
          while ($realtime - start < limit && seen_fence_req[pc]) #20ns;
          forever begin
            read_status(pc, status);
            if (status[0] == 0 && status[1] == 0 && status[3] == 0 && status[14:8] == 0) break;
            if ($realtime - start > limit) begin
              fail($sformatf("pc%0d: descriptors did not finish, STATUS %h", pc, status));
              break;
            end
            #200ns;
          end
        end
      end
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge clk_dfi);
    endtask

    task wait_running(int pc, realtime limit = 20us);
      realtime start = $realtime;
      logic [31:0] status;
      forever begin
        read_status(pc, status);
        if (status[0]) break;
        if ($realtime - start > limit) begin
          fail($sformatf("pc%0d: no descriptor started, STATUS %h", pc, status));
          break;
        end
      end
    endtask

    task check_done_count(int pc, int done_before, int count, int tag);
      logic [31:0] done;
      logic [31:0] last;
      apb_read(pc_reg(pc, REG_DONE_COUNT), done);
      apb_read(pc_reg(pc, REG_LAST_TAG), last);
      if (done != 32'(done_before + count)) fail($sformatf("pc%0d DONE_COUNT %0d, expected %0d", pc, done, done_before + count));
      if (tag >= 0 && last[15:0] != 16'(tag)) fail($sformatf("pc%0d LAST_TAG %h, expected %h", pc, last[15:0], tag));
    endtask

    task read_done_count(int pc, output int count);
      logic [31:0] done;
      apb_read(pc_reg(pc, REG_DONE_COUNT), done);
      count = int'(done);
    endtask

    // RESETS
    bit in_chaos = 0;

    function void after_dfi_reset();
      cfg = timing_reset();
      run_bits = 2'b00;
      for (int pc = 0; pc < 2; pc++) begin
        mrs_enter[pc] = mrs_enter_reset[pc];
        mrs_exit[pc] = mrs_exit_reset[pc];
        board[pc].reset_due = 1;
        board[pc].chaos_due = in_chaos;
      end
      trace_cfg();
    endfunction

    task apply_reset_levels();
      reset_strobe = 1;
      #1ps;
      reset_strobe = 0;
    endtask

    task assert_resets(bit dfi, bit noc, bit apb);
      if (dfi) reset_level[0] = 0;
      if (noc) reset_level[1] = 0;
      if (apb) reset_level[2] = 0;
      apply_reset_levels();
      if (dfi) begin
        trace_reset("dfi", 0);
        after_dfi_reset();
      end
      if (noc) trace_reset("noc", 0);
      if (apb) trace_reset("apb", 0);
    endtask

    task release_resets(bit dfi, bit noc, bit apb);
      if (dfi) reset_level[0] = 1;
      if (noc) reset_level[1] = 1;
      if (apb) reset_level[2] = 1;
      apply_reset_levels();
      if (dfi) begin
        release_time[0] = $realtime;
        trace_reset("dfi", 1);
      end
      if (noc) begin
        release_time[1] = $realtime;
        trace_reset("noc", 1);
      end
      if (apb) begin
        release_time[2] = $realtime;
        trace_reset("apb", 1);
      end
    endtask

    // Resets change away from clk_dfi edges, so the monitor sees each one on a known cycle.
    task align_to_dfi();
      @(posedge clk_dfi);
      #(dfi_period * (0.2 + 0.006 * $urandom_range(0, 100)));
    endtask

    task pulse_reset(bit dfi, bit noc, bit apb, realtime length);
      align_to_dfi();
      assert_resets(dfi, noc, apb);
      #(length);
      release_resets(dfi, noc, apb);
    endtask

    // BRING-UP
    task bring_up();
      logic [31:0] data;
      int order[$] = '{0, 1, 2};
      #0.3ns;
      assert_resets(1, 1, 1);
      repeat (10) @(posedge clk_dfi);
      checks_on = 1;
      #100ns;
      order.shuffle();
      foreach (order[i]) begin
        #($urandom_range(0, 10000) * 1ps);
        release_resets(order[i] == 0, order[i] == 1, order[i] == 2);
      end
      #40ns;

      case_name = "registers after reset";
      expect_register(REG_ID, '1, 32'h50534551, "ID");
      expect_register(REG_CTRL, 32'h3, 32'h0, "CTRL");
      for (int index = 0; index < 4; index++)
        expect_register(REG_TIMING0 + 12'(4 * index), timing_mask(index), timing_word(timing_reset(), index), "TIMING");
      for (int pc = 0; pc < 2; pc++) begin
        expect_register(pc_reg(pc, REG_STATUS), 32'h000F_7F0F, 32'h0, "STATUS");
        expect_register(pc_reg(pc, REG_DONE_COUNT), '1, 32'h0, "DONE_COUNT");
        expect_register(pc_reg(pc, REG_FENCE_ERRORS), '1, 32'h0, "FENCE_ERRORS");
        expect_register(pc_reg(pc, REG_RESULT_RELEASE), '1, 32'h0, "RESULT_RELEASE");
        apb_read(pc_reg(pc, REG_MRS_ENTER), data);
        mrs_enter_reset[pc] = data[18:0];
        mrs_enter[pc] = data[18:0];
        apb_read(pc_reg(pc, REG_MRS_EXIT), data);
        mrs_exit_reset[pc] = data[18:0];
        mrs_exit[pc] = data[18:0];
      end

      case_name = "setup";
      for (int pc = 0; pc < 2; pc++) write_mrs(pc, {4'd4, 15'h1A50}, {4'd4, 15'h0A05});
      trace_cfg();
    endtask

    task finish_run();
      #20ns;
      for (int pc = 0; pc < 2; pc++) begin
        if (board[pc].enabled && board[pc].commands_left() != 0)
          fail($sformatf("pc%0d: %0d predicted sequencer commands never issued", pc, board[pc].commands_left()));
      end
      $display("pseq_tb: sequencer commands %0d/%0d (ACT %0d/%0d, WR %0d/%0d, RD %0d/%0d), fence entries %0d/%0d, grants %0d/%0d",
               seq_commands[0], seq_commands[1], act_count[0], act_count[1], wr_count[0], wr_count[1], rd_count[0], rd_count[1],
               fence_entries[0], fence_entries[1], grant_count[0], grant_count[1]);
      $display("pseq_tb: longest read queue %0d/%0d, APB %0d, AXI %0d writes %0d reads", max_outstanding[0], max_outstanding[1],
               apb_transfers, axi_writes_done, axi_reads_done);
      if (trace_on) $display("T END");
      report_known_misses();
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", error_count);
      stop_run();
    endtask

    // SHARED PIECES
    function logic [14:0] random_row_address();
      return 15'($urandom);
    endfunction

    task load_random_rows(int pc, int first_entry, int count);
      logic [14:0] rows[$];
      for (int i = 0; i < count; i++) rows.push_back(random_row_address());
      load_rows(pc, first_entry, rows);
    endtask

    // Normal commands while the fence is held are protocol errors that the sequencer must still work around.
    task inject_while_held(int pc, int count, int min_gap, int max_gap, bit reads, bit writes, bit activates);
      int done = 0;
      realtime start = $realtime;
      while (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc]) && $realtime - start < 20us) @(posedge clk_dfi);
      while (done < count && board[pc].commands_left() > 4 && $realtime - start < 40us) begin
        sch_slot_t slot = '0;
        int phase = $urandom_range(0, 1);
        int pick;
        repeat ($urandom_range(min_gap, max_gap)) @(posedge clk_dfi);
        if (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc])) continue;
        do pick = $urandom_range(0, 2); while (!(pick == 0 && reads || pick == 1 && writes || pick == 2 && activates));
        case (pick)
          0: begin
            if (phase == 0) slot.col_ph0 = col_cmd(COL_RD, 4'($urandom), 7'($urandom));
            else slot.col_ph1 = col_cmd(COL_RD, 4'($urandom), 7'($urandom));
          end
          1: begin
            if (phase == 0) slot.col_ph0 = col_cmd(COL_WR, 4'($urandom), 7'($urandom));
            else slot.col_ph1 = col_cmd(COL_WR, 4'($urandom), 7'($urandom));
          end
          default: begin
            if (phase == 0) slot.row_ph0 = row_cmd(ROW_ACT, 4'($urandom), random_row_address());
            else slot.row_ph1 = row_cmd(ROW_ACT, 4'($urandom), random_row_address());
          end
        endcase
        sch_inject[pc].push_back(slot);
        sch_injected[pc]++;
        done++;
      end
    endtask

    task yield_while_requested(int pc);
      realtime start = $realtime;
      while (!seen_fence_req[pc] && $realtime - start < 10us) @(posedge clk_dfi);
      if (!seen_fence_req[pc] || seen_fence_ack[pc]) begin
        fail($sformatf("pc%0d: fence_req did not wait for sch_fence_ack", pc));
        return;
      end
      sch_stray_hold[pc] = 6;
      sch_stray_yield[pc] = 1;
      while (sch_stray_yield[pc] || seen_yield_req[pc]) begin
        @(posedge clk_dfi);
        if (!seen_fence_req[pc]) begin
          fail($sformatf("pc%0d: fence_req fell on a yield request while sch_fence_ack was low", pc));
          return;
        end
      end
      sch_stray_hold[pc] = 1;
    endtask

    task yield_while_dropped(int pc);
      realtime start = $realtime;
      while (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc]) && $realtime - start < 10us) @(posedge clk_dfi);
      if (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc])) begin
        fail($sformatf("pc%0d: the fence was never held", pc));
        return;
      end
      sch_stray_hold[pc] = 4;
      sch_stray_yield[pc] = 1;
      sch_ack_drop[pc] = 8;
      do begin
        @(posedge clk_dfi);
        if (seen_fence_grant[pc]) begin
          fail($sformatf("pc%0d: fence_grant rose on a yield request while sch_fence_ack was low", pc));
          return;
        end
      end while (sch_stray_yield[pc] || !seen_fence_ack[pc]);
      sch_stray_hold[pc] = 1;
    endtask

    task flood_while_held(int pc, int cycles);
      realtime start = $realtime;
      while (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc]) && $realtime - start < 20us) @(posedge clk_dfi);
      if (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc])) begin
        fail($sformatf("pc%0d: the fence was never held, so the flood did not start", pc));
        return;
      end
      sch_flood[pc] = cycles;
      while (sch_flood[pc] > 0) @(posedge clk_dfi);
    endtask

    task expect_fence_errors(int pc, int low, int high, int handshake);
      logic [31:0] errors;
      apb_read(pc_reg(pc, REG_FENCE_ERRORS), errors);
      if (int'(errors[15:0]) < low || int'(errors[15:0]) > high)
        fail($sformatf("pc%0d FENCE_ERRORS[15:0] = %0d, expected %0d to %0d", pc, errors[15:0], low, high));
      if (handshake >= 0 && int'(errors[31:16]) != handshake)
        fail($sformatf("pc%0d FENCE_ERRORS[31:16] = %0d, expected %0d", pc, errors[31:16], handshake));
      apb_write(pc_reg(pc, REG_FENCE_ERRORS), $urandom);
      expect_register(pc_reg(pc, REG_FENCE_ERRORS), '1, 32'h0, "FENCE_ERRORS after a write");
    endtask

    task run_and_wait(int mask);
      set_run(run_bits | 2'(mask));
      wait_idle(mask);
    endtask

    function int last_desc(int pc);
      return board[pc].pushed - 1;
    endfunction

    task check_results(int pc, int desc, int count);
      int half = board[pc].desc_half[desc];
      if (half < 0) fail($sformatf("pc%0d: result half of descriptor %0d unknown", pc, desc));
      else read_results(pc, half, 0, count);
    endtask

    // SMALL DESCRIPTOR AFTER A RESET
    task small_check(string label);
      int done_before[2];
      int tag = $urandom_range(0, 65535);
      logic [31:0] status;
      case_name = {label, ": the design works again"};
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 8);
        load_rows(pc, 0, '{random_row_address()});
        load_kernel(pc, 64, '{mi_act(), mi_wr(8, 0, 0), mi_rd(4, 16), mi_pre(), mi_end()});
        read_done_count(pc, done_before[pc]);
        push_desc(pc, descriptor(64, 0, 1, 0, 1, tag + pc));
      end
      run_and_wait(3);
      for (int pc = 0; pc < 2; pc++) begin
        if (!board[pc].half_known) begin
          read_status(pc, status);
          if (status[17:16] == 2 && status[19:18] != 2) board[pc].resolve_half(0);
          else if (status[19:18] == 2 && status[17:16] != 2) board[pc].resolve_half(1);
          else fail($sformatf("pc%0d: after one result descriptor STATUS %h does not show exactly one FULL half", pc, status));
        end
        check_results(pc, last_desc(pc), 4);
        check_done_count(pc, done_before[pc], 1, 16'(tag + pc));
        release_halves(pc, 2'b11);
      end
    endtask

    // CHAOS TRAFFIC
    bit chaos_stop = 0;
    int chaos_processes = 0;
    logic [63:0] kernel_library[$];
    int library_entry[$];

    task load_library();
      kernel_library = '{mi_act(), mi_wr(4, 0, 0), mi_pre(), mi_end(),
                  mi_act(), mi_rd(4, 0), mi_pre(), mi_end(),
                  mi_act(), mi_setl(0, 2), mi_wr(2, 0, 8), mi_loop(0, 138), mi_rd(2, 0), mi_pre(), mi_nextrow(136), mi_end(),
                  mi_end(), mi_nop(), mi_nop(), mi_nop(),
                  mi_regw(7, 15'h55), mi_act(), mi_wr(1, 5, 5), mi_rd(1, 5), mi_pre(), mi_end(), mi_nop(), mi_nop()};
      library_entry = '{128, 132, 136, 144, 148};
      for (int pc = 0; pc < 2; pc++) load_kernel(pc, 128, kernel_library);
    endtask

    task chaos_axi();
      chaos_processes++;
      while (!chaos_stop) begin
        if (axi_write_queue.size() + axi_read_queue.size() < 3) begin
          int pick = $urandom_range(0, 99);
          int pc = $urandom_range(0, 1);
          if (pick < 30) begin
            logic [255:0] beats[$];
            repeat ($urandom_range(1, 8)) beats.push_back(random_line());
            host_write(pc, $urandom_range(0, 1), $urandom_range(0, 119), beats, 0, RESP_EITHER);
          end else if (pick < 40) begin
            host_write(pc, REGION_ROWS, $urandom_range(0, 31), '{random_line()}, 0, RESP_EITHER);
          end else if (pick < 48) begin
            int line = 32 + $urandom_range(0, 6);
            logic [255:0] beat;
            for (int slot = 0; slot < 4; slot++) beat[64 * slot +: 64] = kernel_library[(4 * line + slot - 128) % kernel_library.size()];
            host_write(pc, REGION_STORE, line, '{beat}, 0, RESP_EITHER);
          end else if (pick < 70) begin
                                                     logic [255:0] beat = {192'd0, descriptor(library_entry[$urandom_range(0, library_entry.size() - 1)],
                                                     $urandom_range(0, 255), $urandom_range(1, 3), $urandom_range(0, 1),
                                                     $urandom_range(0, 1), $urandom_range(0, 65535))};
            host_write(pc, REGION_QUEUE, 0, '{beat}, 0, RESP_EITHER);
          end else if (pick < 88) begin
            axi_job job = make_job(0, axi_addr(pc, REGION_RESULT, $urandom_range(0, 60)), $urandom_range(1, 4), "chaos result read");
            job.expect_resp = RESP_EITHER;
            axi_send(job, 0);
          end else if (pick < 94) begin
            axi_job job = make_job(0, axi_addr(pc, REGION_TILE_A, $urandom_range(0, 100)), 2, "chaos tile read");
            job.expect_resp = RESP_EITHER;
            axi_send(job, 0);
          end else begin
            axi_job job = make_job(1, axi_addr(pc, 7, 0), 1, "chaos unmapped write");
            job.data.push_back(random_line());
            job.strb.push_back('1);
            job.expect_resp = RESP_EITHER;
            axi_send(job, 0);
          end
        end
        #($urandom_range(3, 40) * 1ns);
      end
      chaos_processes--;
    endtask

    task chaos_apb();
      chaos_processes++;
      while (!chaos_stop) begin
        int pick = $urandom_range(0, 99);
        int pc = $urandom_range(0, 1);
        logic [31:0] data;
        if (pick < 30) apb_read(pc_reg(pc, REG_STATUS), data, APB_EITHER);
        else if (pick < 50) apb_write(REG_CTRL, ($urandom_range(0, 9) == 0) ? 32'($urandom_range(0, 3)) : 32'd3, APB_EITHER);
        else if (pick < 75) apb_write(pc_reg(pc, REG_RESULT_RELEASE), 32'($urandom_range(1, 3)), APB_EITHER);
        else if (pick < 85) apb_write(pc_reg(pc, REG_FENCE_ERRORS), 32'd0, APB_EITHER);
        else apb_read(pc_reg(pc, REG_DONE_COUNT), data, APB_EITHER);
        #($urandom_range(0, 100) * 1ns);
      end
      chaos_processes--;
    endtask

    task chaos_yields();
      chaos_processes++;
      while (!chaos_stop) begin
        int pc = $urandom_range(0, 1);
        #($urandom_range(50, 600) * 1ns);
        if (seen_fence_ack[pc] && !seen_yield_req[pc] && seen_fence_req[pc]) begin
          sch_yield_hold[pc] = $urandom_range(0, 30);
          sch_yield_go[pc] = 1;
        end
      end
      chaos_processes--;
    endtask

    task chaos_start();
      in_chaos = 1;
      chaos_stop = 0;
      for (int pc = 0; pc < 2; pc++) begin
        board[pc].chaos();
        sch_traffic_pct[pc] = 15;
      end
      axi_rready_pct = $urandom_range(30, 100);
      axi_bready_pct = $urandom_range(30, 100);
      axi_wvalid_pct = $urandom_range(30, 100);
      fork
        chaos_axi();
        chaos_apb();
        chaos_yields();
      join_none
      #1ps;
    endtask

    task chaos_end();
      realtime start = $realtime;
      chaos_stop = 1;
      while (chaos_processes > 0 && $realtime - start < 5us) #10ns;
      for (int pc = 0; pc < 2; pc++) begin
        sch_traffic_pct[pc] = 0;
        sch_yield_go[pc] = 0;
      end
      axi_rready_pct = 100;
      axi_bready_pct = 100;
      axi_wvalid_pct = 100;
      while (!axi_idle() && $realtime - start < 20us) #10ns;
      if (!axi_idle()) fail("AXI transfers still open 20 us after the traffic stopped");
    endtask

    // Descriptors left from random traffic drain before the checks go on, and result halves are released as they fill.
    task recover();
      logic [31:0] status[2];
      int rounds = 0;
      chaos_end();
      while (apb_active || apb_queue.size() > 0) #10ns;
      set_run(2'b11);
      forever begin
        read_status(0, status[0]);
        read_status(1, status[1]);
        if ((status[0] & 32'h7F0B) == 0 && (status[1] & 32'h7F0B) == 0 && !seen_fence_req[0] && !seen_fence_req[1]) break;
        release_halves(0, 2'b11, APB_EITHER);
        release_halves(1, 2'b11, APB_EITHER);
        #500ns;
        rounds++;
        if (rounds > 80) begin
          fail($sformatf("descriptors did not drain after the resets: STATUS %h %h", status[0], status[1]));
          break;
        end
      end
      in_chaos = 0;
      write_timing(timing_reset());
      for (int pc = 0; pc < 2; pc++) begin
        write_mrs(pc, {4'd4, 15'h1A50}, {4'd4, 15'h0A05});
        release_halves(pc, 2'b11);
        board[pc].resume();
      end
    endtask


    // FIRST ACCESS AFTER A RESET
    task first_cycle_access(string label);
      axi_job write_job;
      axi_job read_job;
      logic [31:0] data;
      int result;
      realtime setup;
      case_name = {label, ": first access after the reset"};
      write_job = make_job(1, axi_addr(0, REGION_TILE_B, 120), 1, "first write after a reset");
      write_job.data.push_back(random_line());
      write_job.strb.push_back('1);
      read_job = make_job(0, axi_addr(1, REGION_RESULT, 40), 1, "first read after a reset");
      read_job.expect_resp = RESP_OKAY;
      axi_send(write_job, 0);
      axi_send(read_job, 0);
      apb_access(0, REG_ID, 32'd0, data, result);
      setup = apb_last_setup;
      if (result == APB_ERROR && setup - release_time[0] < 4 * dfi_period)
        note("APB access started before the clk_dfi side left reset and ended with PSLVERR");
      else if (result != APB_OKAY)
        fail($sformatf("APB: first access after the reset ended %s (setup %0.1f ns after rst_dfi_n was released)",
                       apb_result_name(result), setup - release_time[0]));
      else if (data != 32'h50534551) fail($sformatf("APB: first read of ID after the reset gave %h", data));

      // The APB side stays in rst_apb_n for two pclk edges after the release, so a transfer set up on the first edge
      // is taken one edge later than the same transfer after the reset. rst_dfi_n must be long over, because a
      // transfer that meets the pclk view of that reset is held and judged again.
      if (result == APB_OKAY && setup - release_time[2] < apb_period + 1ns && release_time[2] - release_time[0] > 100ns) begin
        int edges = apb_last_edges;
        apb_access(0, REG_ID, 32'd0, data, result);
        if (result != APB_OKAY)
          fail($sformatf("APB: second access after rst_apb_n ended %s", apb_result_name(result)));
        else if (edges <= apb_last_edges)
          fail($sformatf("APB: the transfer set up %0.1f ns after rst_apb_n was released took %0d pclk edges, and the next one %0d",
                         setup - release_time[2], edges, apb_last_edges));
        else
          note($sformatf("after rst_apb_n the first transfer took %0d pclk edges and the next one %0d", edges, apb_last_edges));
      end

      axi_wait(write_job);
      axi_wait(read_job);
      board[0].tile_known[1][120] = 0;
    endtask

    // WORKLOAD
    task test_workload();
      int run_cycle;
      int start;
      int stop;
      int both = 0;
      int span;
      int rate;

      case_name = "workload quiet window";
      write_timing(timing_reset());
      set_run(2'b00);
      #20ns;
      $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
      wait_cycles(60);
      gates_closed_expected = 1;
      wait_cycles(160);
      gates_closed_expected = 0;
      $display("FIGURE idle_end_ns %0d", $rtoi($realtime) + 1);

      case_name = "workload";
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 128, 0);
        load_rows(pc, 0, '{random_row_address()}, 0);
        load_kernel(pc, 0, '{mi_act(), mi_wr(128, 0, 0), mi_pre(), mi_end()}, 0);
      end
      while (!axi_idle()) #10ns;
      for (int pc = 0; pc < 2; pc++) begin
        push_desc(pc, descriptor(0, 0, 1, 0, 0, 16'hA0 + pc));
        expect_register(pc_reg(pc, REG_STATUS), 32'h000F_7F0F, 32'h0000_0100, "STATUS with one queued descriptor");
      end
      record_wr = 1;
      record_times = 1;
      run_cycle = cycle;
      set_run(2'b11);
      wait_idle(3);
      record_wr = 0;
      check_done_count(0, 0, 1, 16'hA0);
      check_done_count(1, 0, 1, 16'hA1);

      if (first_wr_cycle[0] < 0 || first_wr_cycle[1] < 0) begin
        fail("workload: a pseudo-channel issued no column write");
        return;
      end
      start = larger(first_wr_cycle[0], first_wr_cycle[1]);
      stop = (last_wr_cycle[0] < last_wr_cycle[1]) ? last_wr_cycle[0] : last_wr_cycle[1];
      span = stop - start + 1;
      for (int c = start; c <= stop; c++)
        if (good_wr[0].exists(c) && good_wr[0][c] && good_wr[1].exists(c) && good_wr[1][c]) both++;
      rate = (span > 0) ? (100 * both) / span : 0;
      note($sformatf("both channels streamed from cycle %0d to %0d, %0d of %0d cycles with two column writes",
                     start, stop, both, span));
      if (span < 120) fail($sformatf("workload: the two tiles overlap for %0d cycles, fewer than 120 of 128", span));
      $display("FIGURE column_rate_pct %0d", rate);
      $display("FIGURE load_start_ns %0d", $rtoi(cycle_time[start]));
      $display("FIGURE load_end_ns %0d", $rtoi(cycle_time[stop] + dfi_period) + 1);
      $display("FIGURE cycles %0d", larger(last_wr_cycle[0], last_wr_cycle[1]) + cfg.twl - run_cycle);
    endtask

    // TIMING WINDOWS
    // In every set windows of 32 cycles or more are the binding ones, so bit 5 of the six-bit fields is in use.
    function timing_t long_windows(int set);
      timing_t value = timing_reset();
      value.trfc = 40;
      case (set)
        0: begin
          value.trrd = 45;
          value.tfaw = 33;
          value.tras = 32;
          value.trp = 63;
          value.trcd = 38;
          value.trtp = 40;
        end
        1: begin
          value.trrd = 2;
          value.tfaw = 63;
          value.tras = 63;
          value.trp = 32;
          value.trcd = 32;
          value.trtp = 63;
          value.tmrd = 34;
        end
        default: begin
          value.trrd = 32;
          value.tfaw = 32;
          value.tras = 48;
          value.trp = 36;
          value.twr = 50;
          value.tmrd = 33;
        end
      endcase
      return value;
    endfunction

    task test_timing();
      timing_t fast = timing_reset();
      int injected[2];

      case_name = "bypass: back-to-back activates with tRRD, tRAS, tCCD at 3";
      fast.trcd = 2;
      fast.trp = 2;
      fast.tras = 3;
      fast.trrd = 3;
      fast.tccd = 3;
      fast.tfaw = 3;
      fast.twr = 2;
      fast.trtp = 2;
      fast.twtr = 2;
      fast.trtw = 4;
      fast.tmrd = 2;
      fast.trfc = 20;
      write_timing(fast);
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 16);
        load_random_rows(pc, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_act(), mi_act(), mi_wr(4, 0, 0), mi_rd(4, 0), mi_wr(2, 8, 8), mi_pre(), mi_act(),
                              mi_pre(), mi_act(), mi_rd(2, 3), mi_pre(), mi_regw(7, 15'h123), mi_act(), mi_act(), mi_pre(),
                              mi_end()});
        sch_ack_delay[pc] = 0;
        sch_pre_ack[pc].push_back('{row_ph0: '0, row_ph1: row_cmd(ROW_ACT, 4'd5, 15'h77), col_ph0: '0, col_ph1: '0, wrdata: '0, wrdata_en: '0});
        if (pc == 1) sch_pre_ack[pc].push_back('{row_ph0: row_cmd(ROW_ACT, 4'd9, 15'h78), row_ph1: '0, col_ph0: '0, col_ph1: '0, wrdata: '0, wrdata_en: '0});
        push_desc(pc, descriptor(0, 0, 1, 0, 0, 16'h100 + pc));
        push_desc(pc, descriptor(0, 3, 1, 0, 0, 16'h110 + pc));
      end
      sch_injected = '{0, 0};
      set_run(2'b11);
      fork
        inject_while_held(0, 8, 1, 4, 0, 0, 1);
        inject_while_held(1, 8, 1, 4, 0, 0, 1);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) expect_fence_errors(pc, sch_injected[pc], sch_injected[pc], 0);

      case_name = "tFAW above tRRD";
      fast.trrd = 2;
      fast.tfaw = 7;
      write_timing(fast);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 32, '{mi_act(), mi_act(), mi_act(), mi_act(), mi_pre(), mi_end()});
        sch_pre_ack[pc].push_back('{row_ph0: '0, row_ph1: row_cmd(ROW_ACT, 4'd2, 15'h11), col_ph0: '0, col_ph1: '0, wrdata: '0, wrdata_en: '0});
        push_desc(pc, descriptor(32, 0, 1, 0, 0, 16'h120 + pc));
      end
      wait_idle(3);

      case_name = "read followed by a write within tRTW";
      fast = timing_reset();
      fast.tccd = 1;
      fast.trtw = 9;
      fast.twtr = 3;
      fast.trcd = 3;
      fast.trfc = 40;
      write_timing(fast);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 48, '{mi_act(), mi_rd(1, 0), mi_wr(1, 1, 1), mi_rd(2, 2), mi_wr(3, 4, 4), mi_rd(1, 9), mi_wr(1, 10, 10),
                               mi_pre(), mi_end()});
        sch_pre_ack[pc].push_back('{row_ph0: '0, row_ph1: '0, col_ph0: '0, col_ph1: col_cmd(COL_RD, 4'd1, 7'd3), wrdata: '0, wrdata_en: '0});
        push_desc(pc, descriptor(48, 1, 1, 0, 0, 16'h130 + pc));
      end
      wait_idle(3);

      case_name = "refresh just before the fence acknowledge";
      fast = timing_reset();
      fast.trfc = 150;
      write_timing(fast);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 64, '{mi_act(), mi_wr(2, 0, 0), mi_pre(), mi_end()});
        if (pc == 0) sch_pre_ack[pc].push_back('{row_ph0: row_cmd(ROW_REFAB, 4'd0, 15'd0), row_ph1: '0, col_ph0: '0, col_ph1: '0, wrdata: '0, wrdata_en: '0});
        else sch_pre_ack[pc].push_back('{row_ph0: '0, row_ph1: row_cmd(ROW_REFPB, 4'd3, 15'd0), col_ph0: '0, col_ph1: '0, wrdata: '0, wrdata_en: '0});
        push_desc(pc, descriptor(64, 2, 1, 0, 0, 16'h140 + pc));
      end
      wait_idle(3);

      case_name = "MRS from a descriptor then a window of 0";
      fast = timing_reset();
      fast.trcd = 0;
      fast.tccd = 0;
      fast.tmrd = 5;
      fast.trfc = 30;
      write_timing(fast);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 80, '{mi_regw(7, 15'h321), mi_act(), mi_wr(4, 0, 0), mi_regw(7, 15'h322), mi_rd(3, 0), mi_pre(), mi_end()});
        push_desc(pc, descriptor(80, 4, 1, 0, 0, 16'h150 + pc));
      end
      wait_idle(3);

      case_name = "windows of 32 cycles and more";
      for (int pc = 0; pc < 2; pc++)
        load_kernel(pc, 96, '{mi_act(), mi_act(), mi_rd(1, 0), mi_pre(), mi_act(), mi_wr(1, 0, 0), mi_pre(), mi_regw(7, 15'h2A),
                               mi_act(), mi_act(), mi_pre(), mi_end()});
      for (int set = 0; set < 3; set++) begin
        write_timing(long_windows(set));
        for (int pc = 0; pc < 2; pc++) push_desc(pc, descriptor(96, 5 + set, 1, 0, 0, 16'h158 + set));
        wait_idle(3);
      end

      case_name = "first command after rst_dfi_n waits out every window";
      set_run(2'b00);
      pulse_reset(1, 0, 0, 80ns);
      for (int pc = 0; pc < 2; pc++) begin
        fork
          fill_tile(pc, 0, 0, 2, 0);
          load_rows(pc, 0, '{random_row_address()}, 0);
          load_kernel(pc, 0, '{mi_act(), mi_wr(2, 0, 0), mi_pre(), mi_end()}, 0);
        join
        push_desc(pc, descriptor(0, 0, 1, 0, 0, 16'h160 + pc), 0);
      end
      apb_write(REG_CTRL, 32'h3, APB_EITHER);
      set_run(2'b11);
      wait_idle(3);
      for (int index = 0; index < 4; index++)
        expect_register(REG_TIMING0 + 12'(4 * index), timing_mask(index), timing_word(timing_reset(), index), "TIMING after rst_dfi_n");
      expect_register(pc_reg(1, REG_MRS_ENTER), 32'h7FFFF, {13'd0, mrs_enter_reset[1]}, "MRS_ENTER after rst_dfi_n");
      check_done_count(0, 0, 1, 16'h160);
      note($sformatf("after the reset fence_req rose at cycle %0d/%0d and the first command came at cycle %0d/%0d",
                     first_rise_after_reset[0], first_rise_after_reset[1],
                     first_command_after_reset[0], first_command_after_reset[1]));
      if (first_rise_after_reset[0] > timing_reset().trfc - 20)
        fail("bench: fence_req rose too late after the reset for the window check to mean anything");
    endtask

    // MERGING
    task test_merge();
      timing_t value = timing_reset();
      int reads_desc[2];

      case_name = "normal writes in each phase during a PIM write stream";
      value.tccd = 1;
      write_timing(value);
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 128);
        load_random_rows(pc, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_wr(128, 0, 0), mi_rd(8, 0), mi_wr(64, 0, 64), mi_pre(), mi_end()});
        push_desc(pc, descriptor(0, 0, 1, 0, 0, 16'h200 + pc));
      end
      sch_injected = '{0, 0};
      set_run(2'b11);
      fork
        inject_while_held(0, 24, 3, 9, 0, 1, 0);
        inject_while_held(1, 24, 3, 9, 0, 1, 0);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        note($sformatf("pc%0d: %0d normal writes injected during the stream", pc, sch_injected[pc]));
        expect_fence_errors(pc, sch_injected[pc], 2 * sch_injected[pc], 0);
      end

      case_name = "normal reads between sequencer reads";
      value.tccd = 3;
      write_timing(value);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 64, '{mi_act(), mi_rd(6, 0), mi_rd(6, 10), mi_pre(), mi_end()});
        push_desc(pc, descriptor(64, 1, 1, 0, 1, 16'h210 + pc));
        reads_desc[pc] = last_desc(pc);
      end
      sch_injected = '{0, 0};
      fork
        inject_while_held(0, 8, 4, 7, 1, 0, 0);
        inject_while_held(1, 8, 4, 7, 1, 0, 0);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        check_results(pc, reads_desc[pc], 12);
        expect_fence_errors(pc, sch_injected[pc], sch_injected[pc], 0);
        release_halves(pc, 2'b11);
      end

      case_name = "normal traffic before and after fences";
      value = timing_reset();
      value.trfc = 40;
      write_timing(value);
      sch_traffic_pct = '{30, 30};
      for (int round = 0; round < 3; round++) begin
        for (int pc = 0; pc < 2; pc++) begin
          load_kernel(pc, 96, '{mi_act(), mi_wr(16, 0, 0), mi_rd(4, 0), mi_pre(), mi_end()});
          push_desc(pc, descriptor(96, round, 1, 0, 0, 16'h220 + round));
        end
        wait_idle(3);
        #($urandom_range(100, 400) * 1ns);
      end
      sch_traffic_pct = '{0, 0};
    endtask

    // FETCH AND MICROINSTRUCTIONS
    task test_fetch();
      int loop_desc[2];

      case_name = "first descriptor after reset";
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 32);
        load_random_rows(pc, 0, 8);
        load_random_rows(pc, 248, 8);
        load_kernel(pc, 0, '{mi_act(), mi_wr(4, 0, 0), mi_rd(2, 4), mi_pre(), mi_end()});
        push_desc(pc, descriptor(0, 0, 1, 0, 0, 16'h300 + pc));
      end
      run_and_wait(3);

      case_name = "rewrite of the store line held in the fetch line buffer";
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 8, '{mi_act(), mi_wr(2, 3, 3), mi_pre(), mi_end()});
        push_desc(pc, descriptor(8, 1, 1, 0, 0, 16'h310 + pc));
      end
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 8, '{mi_act(), mi_rd(2, 9), mi_wr(1, 1, 7), mi_pre(), mi_end()});
        push_desc(pc, descriptor(8, 2, 1, 0, 0, 16'h320 + pc));
      end
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 8, '{mi_act(), mi_wr(3, 20, 20), mi_nop(), mi_end()}, 0);
        push_desc(pc, descriptor(8, 3, 1, 0, 0, 16'h330 + pc), 0);
      end
      wait_idle(3);

      case_name = "SETL, LOOP and NEXTROW over several rows";
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 250, '{mi_setl(2, 1), mi_act(), mi_setl(0, 2), mi_wr(2, 10, 20), mi_rd(1, 5), mi_loop(0, 253),
                                mi_pre(), {4'd9, 60'h0}, mi_loop(2, 251), mi_setl(2, 1), mi_nextrow(251), mi_end()});
        push_desc(pc, descriptor(250, 254, 3, 0, 1, 16'h340 + pc));
        loop_desc[pc] = last_desc(pc);
      end
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) check_results(pc, loop_desc[pc], 18);

      case_name = "nested loops with two counters";
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 100, '{mi_act(), mi_setl(1, 2), mi_setl(3, 1), mi_wr(1, 0, 0), mi_loop(3, 103), mi_rd(1, 1),
                                mi_loop(1, 102), mi_pre(), mi_nextrow(100), {4'd14, 60'h0}, mi_end()});
        push_desc(pc, descriptor(100, 0, 2, 0, 1, 16'h350 + pc));
        loop_desc[pc] = last_desc(pc);
      end
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) check_results(pc, loop_desc[pc], 6);

      case_name = "idle until every clock gate closes, then one push and one fill";
      for (int pc = 0; pc < 2; pc++) begin
        release_halves(pc, 2'b11);
        load_kernel(pc, 24, '{mi_act(), mi_wr(4, 0, 0), mi_pre(), mi_end()});
      end
      wait_cycles(300);
      for (int pc = 0; pc < 2; pc++) begin
        push_desc(pc, descriptor(24, 0, 1, 0, 0, 16'h360 + pc), 0);
        fill_tile(pc, 1, 0, 8, 0);
      end
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 16, '{mi_act(), mi_wr(8, 0, 0), mi_pre(), mi_end()});
        push_desc(pc, descriptor(16, 0, 1, 1, 0, 16'h370 + pc));
      end
      wait_idle(3);

      case_name = "push without waiting for the tile-write responses";
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 16, 0);
        load_kernel(pc, 20, '{mi_act(), mi_wr(16, 0, 0), mi_pre(), mi_end()}, 0);
        push_desc(pc, descriptor(20, 5, 1, 0, 0, 16'h380 + pc), 0);
      end
      wait_idle(3);

      // Each WR crosses between the two macros of its half, the first from line 63 to 64 and the second from 127 to 0.
      // Every tile macro then sends write data, and the macro changes between two columns in a row.
      case_name = "sequencer writes from every tile macro";
      for (int pc = 0; pc < 2; pc++) begin
        for (int half = 0; half < 2; half++) begin
          fill_tile(pc, half, 56, 16);
          fill_tile(pc, half, 120, 8);
        end
        load_kernel(pc, 32, '{mi_act(), mi_wr(16, 0, 56), mi_wr(8, 16, 124), mi_pre(), mi_end()});
        push_desc(pc, descriptor(32, 6, 1, 0, 0, 16'h390 + pc));
        push_desc(pc, descriptor(32, 7, 1, 1, 0, 16'h398 + pc));
      end
      wait_idle(3);
    endtask

    // RESULT HALVES
    task inject_among_reads(int pc, int count);
      int reads_before = rd_count[pc];
      realtime start = $realtime;
      while (rd_count[pc] == reads_before && $realtime - start < 20us) @(posedge clk_dfi);
      inject_while_held(pc, count, 3, 6, 1, 0, 0);
    endtask

    task test_results();
      int first[2];
      int second[2];
      int third[2];
      int deep[2];
      int deepest[2];
      int drained[2];
      timing_t value;
      logic [31:0] status;

      case_name = "two queued result descriptors with a slow host";
      for (int pc = 0; pc < 2; pc++) begin
        load_random_rows(pc, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_rd(48, 0), mi_pre(), mi_end()});
        load_kernel(pc, 8, '{mi_act(), mi_setl(1, 1 + 2 * pc), mi_setl(0, 19), mi_rd(32, 0), mi_loop(0, 11), mi_loop(1, 10),
                              mi_pre(), mi_end()});
        push_desc(pc, descriptor(0, 0, 1, 0, 1, 16'h401 + 16'h10 * pc));
        first[pc] = last_desc(pc);
        push_desc(pc, descriptor(8, 1, 1, 0, 1, 16'h402 + 16'h10 * pc));
        second[pc] = last_desc(pc);
        push_desc(pc, descriptor(0, 2, 1, 0, 1, 16'h403 + 16'h10 * pc));
        third[pc] = last_desc(pc);
      end
      if (board[0].desc_half[first[0]] != 0 || board[0].desc_half[second[0]] != 1) fail("bench: halves not predicted as 0 then 1");
      axi_rready_pct = 15;
      set_run(2'b11);

      for (int pc = 0; pc < 2; pc++) begin
        realtime start = $realtime;
        forever begin
          read_status(pc, status);
          if (status[19:18] == 2'd1) break;
          if ($realtime - start > 20us) begin
            fail($sformatf("pc%0d: the second result descriptor never owned half 1, STATUS %h", pc, status));
            break;
          end
        end
        case_name = "reading the owned half";
        read_results(pc, 1, 0, 2, 1, RESP_SLVERR);
        case_name = "releasing the owned half";
        release_halves(pc, 2'b10, APB_ERROR);
        case_name = "two queued result descriptors with a slow host";
        if (status[17:16] != 2'd2) fail($sformatf("pc%0d: half 0 not FULL while the second descriptor runs, STATUS %h", pc, status));
        check_results(pc, first[pc], 32);
      end

      for (int pc = 0; pc < 2; pc++) begin
        realtime start = $realtime;
        while (board[pc].commands_left_through(second[pc]) > 0 && $realtime - start < 30us) #50ns;
        while (seen_fence_req[pc] && $realtime - start < 30us) #50ns;
        read_status(pc, status);
        if (status[0] || status[14:8] != 1 || status[17:16] != 2 || status[19:18] != 2)
          fail($sformatf("pc%0d: third descriptor must wait for half 0, STATUS %h", pc, status));
        check_done_count(pc, 0, 2, 16'h402 + 16'h10 * pc);
        release_halves(pc, 2'b01);
      end
      wait_idle(3);
      axi_rready_pct = 100;
      for (int pc = 0; pc < 2; pc++) begin
        check_results(pc, second[pc], 32);
        check_results(pc, third[pc], 32);
        check_done_count(pc, 0, 3, 16'h403 + 16'h10 * pc);
        release_halves(pc, 2'b11);
        expect_register(pc_reg(pc, REG_STATUS), 32'h000F_7F0F, 32'h0, "STATUS after both releases");
        release_halves(pc, 2'b11);
      end

      // Normal reads issued while the fence is held mix with the sequencer reads in the read queue. With the long read
      // latency of this run the queue holds more than twelve reads of both owners, and tCCD = 3 keeps it below 32.
      case_name = "normal reads among sequencer reads with a deep read queue";
      value = timing_reset();
      value.tccd = 3;
      write_timing(value);
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 40, '{mi_act(), mi_rd(32, 0), mi_pre(), mi_end()});
        push_desc(pc, descriptor(40, 3, 1, 0, 1, 16'h430 + pc));
        deep[pc] = last_desc(pc);
      end
      deepest = max_outstanding;
      max_outstanding = '{0, 0};
      sch_injected = '{0, 0};
      fork
        inject_among_reads(0, 16);
        inject_among_reads(1, 16);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        check_results(pc, deep[pc], 32);
        expect_fence_errors(pc, sch_injected[pc], sch_injected[pc], 0);
        release_halves(pc, 2'b11);
        if (max_outstanding[pc] < 13)
          fail($sformatf("bench: pc%0d read queue reached only %0d entries", pc, max_outstanding[pc]));
        max_outstanding[pc] = larger(max_outstanding[pc], deepest[pc]);
      end

      // More than 127 reads are outstanding only with a read latency of 128 cycles or more, so the PHY model's latency
      // is raised while nothing is outstanding. Of 140 normal reads in a row, 108 are beyond the limit of 32.
      case_name = "normal reads far beyond 32 with a long read latency";
      begin
        int latency = read_latency;
        wait_cycles(latency + 20);
        for (int pc = 0; pc < 2; pc++) apb_write(pc_reg(pc, REG_FENCE_ERRORS), 32'h0);
        read_latency = 160;
        for (int i = 0; i < 140; i++)
          for (int pc = 0; pc < 2; pc++)
            sch_inject[pc].push_back('{row_ph0: '0, row_ph1: '0, col_ph0: col_cmd(COL_RD, 4'($urandom), 7'($urandom)), col_ph1: '0,
                                       wrdata: '0, wrdata_en: '0});
        while (sch_inject[0].size() > 0 || sch_inject[1].size() > 0) @(posedge clk_dfi);
        wait_cycles(read_latency + 8);
        read_latency = latency;
        for (int pc = 0; pc < 2; pc++) expect_fence_errors(pc, 108, 108, 0);
      end

      case_name = "sequencer reads after the reads beyond 32 have drained";
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 48, '{mi_act(), mi_rd(8, 0), mi_pre(), mi_end()});
        push_desc(pc, descriptor(48, 4, 1, 0, 1, 16'h440 + pc));
        drained[pc] = last_desc(pc);
      end
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        check_results(pc, drained[pc], 8);
        release_halves(pc, 2'b11);
      end
    endtask

    // YIELD
    task yield_driver(int pc, int count, int min_wait, int max_wait);
      for (int i = 0; i < count; i++) begin
        int yields_before = sch_yields_done[pc];
        int refused_before = sch_yields_refused[pc];
        realtime start;
        repeat ($urandom_range(min_wait, max_wait)) @(posedge clk_dfi);
        if (board[pc].commands_left() < 20) break;
        start = $realtime;
        while (!(seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc] && !seen_yield_req[pc]) && $realtime - start < 10us)
          @(posedge clk_dfi);
        sch_yield_hold[pc] = $urandom_range(5, 40);
        sch_yield_refresh[pc] = $urandom_range(0, 3) != 0;
        sch_yield_go[pc] = 1;
        while (sch_yields_done[pc] == yields_before && sch_yields_refused[pc] == refused_before && $realtime - start < 20us)
          @(posedge clk_dfi);
        note($sformatf("pc%0d yield %0d answered in %0d cycles (T_yield %0d)", pc, i, last_yield_cycles[pc], yield_bound(cfg)));
      end
    endtask

    task yield_at_exit(int pc, int delay);
      realtime start = $realtime;
      while (board[pc].commands_left() > 0 && $realtime - start < 10us) @(posedge clk_dfi);
      repeat (delay) @(posedge clk_dfi);
      if (seen_fence_ack[pc] && seen_fence_req[pc] && !seen_fence_grant[pc]) begin
        sch_yield_hold[pc] = 3;
        sch_yield_go[pc] = 1;
      end
    endtask

    task test_yield();
      int long_desc[2];

      case_name = "yield in the middle of a long descriptor";
      sch_traffic_pct = '{20, 20};
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 128);
        load_random_rows(pc, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_setl(0, 5), mi_wr(64, 0, 0), mi_rd(16, 0), mi_wr(64, 64, 64), mi_loop(0, 2),
                              mi_pre(), mi_nextrow(0), mi_end()});
        push_desc(pc, descriptor(0, 0, 2, 0, 1, 16'h500 + pc));
        long_desc[pc] = last_desc(pc);
      end
      set_run(2'b11);
      fork
        yield_driver(0, 4, 100, 500);
        yield_driver(1, 4, 100, 500);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) begin
        if (grant_count[pc] == 0) fail($sformatf("pc%0d: no yield was granted", pc));
        check_results(pc, long_desc[pc], 32);
        release_halves(pc, 2'b11);
      end

      case_name = "yield while the sequencer leaves";
      for (int round = 0; round < 6; round++) begin
        for (int pc = 0; pc < 2; pc++) begin
          load_kernel(pc, 40, '{mi_act(), mi_wr(4, 0, 0), mi_pre(), mi_end()});
          push_desc(pc, descriptor(40, round, 1, 0, 0, 16'h510 + round));
        end
        fork
          yield_at_exit(0, round);
          yield_at_exit(1, round);
        join
        wait_idle(3);
        #100ns;
      end
      note($sformatf("yields refused by leaving: %0d/%0d, granted %0d/%0d", sch_yields_refused[0], sch_yields_refused[1],
                     grant_count[0], grant_count[1]));
      sch_traffic_pct = '{0, 0};

      yield_at_acknowledge();
    endtask

    // sch_yield_req raised in the cycle in which sch_fence_ack rises, and held until the grant. Both are sampled high on
    // the same edge, so the request is a yield while sch_fence_ack is high (interface.rst, Fence and yield), not one
    // while it is low: the sequencer answers with PREA and MRS_EXIT and raises fence_grant within T_yield of that edge
    // (the monitor checks the order and the bound), counts no handshake error, and after the scheduler gives the DRAM
    // back it runs the descriptor whole (the scoreboard). The second case raises the request as sch_fence_ack returns
    // after a drop, which itself counts one handshake error.
    task yield_at_acknowledge();
      int grants[2];
      for (int round = 0; round < 3; round++) begin
        case_name = (round < 2) ? $sformatf("yield raised in the cycle of the fence acknowledge (%0d)", round)
                                : "yield raised in the cycle in which sch_fence_ack returns after a drop";
        for (int pc = 0; pc < 2; pc++) begin
          apb_write(pc_reg(pc, REG_FENCE_ERRORS), 32'h0);
          grants[pc] = grant_count[pc];
          load_kernel(pc, 64, '{mi_act(), mi_setl(0, 12), mi_wr(8, 0, 0), mi_loop(0, 66), mi_rd(4, 0), mi_pre(), mi_end()});
          sch_yield_hold[pc] = $urandom_range(4, 20);
          sch_yield_refresh[pc] = round != 1;
          sch_ack_delay[pc] = round;
          if (round < 2) sch_yield_at_ack[pc] = 1;
          push_desc(pc, descriptor(64, round, 1, 0, 0, 16'h5C0 + 16'h10 * round + pc));
        end
        if (round == 2) begin
          fork
            begin
              realtime start = $realtime;
              while (!(seen_fence_ack[0] && seen_fence_req[0] && !seen_fence_grant[0]) && $realtime - start < 10us) @(posedge clk_dfi);
              wait_cycles($urandom_range(10, 40));
              sch_yield_at_ack[0] = 1;
              sch_ack_drop[0] = $urandom_range(3, 8);
            end
            begin
              realtime start = $realtime;
              while (!(seen_fence_ack[1] && seen_fence_req[1] && !seen_fence_grant[1]) && $realtime - start < 10us) @(posedge clk_dfi);
              wait_cycles($urandom_range(10, 40));
              sch_yield_at_ack[1] = 1;
              sch_ack_drop[1] = $urandom_range(3, 8);
            end
          join
        end
        wait_idle(3);
        for (int pc = 0; pc < 2; pc++) begin
          sch_ack_delay[pc] = -1;
          if (sch_yield_at_ack[pc]) begin
            fail($sformatf("bench: pc%0d never raised the yield with sch_fence_ack", pc));
            sch_yield_at_ack[pc] = 0;
          end else if (grant_count[pc] != grants[pc] + 1) begin
            fail($sformatf("pc%0d: a yield raised with sch_fence_ack got %0d grants, expected 1", pc, grant_count[pc] - grants[pc]));
          end else begin
            note($sformatf("pc%0d: fence_grant %0d cycles after the yield (T_yield %0d)", pc, last_yield_cycles[pc], yield_bound(cfg)));
          end
          expect_fence_errors(pc, 0, 0, (round == 2) ? 1 : 0);
        end
      end
    endtask

    // ERROR RESPONSES
    task bad_write(int pc, logic [31:0] address, int beats, logic [2:0] size, logic [1:0] burst, string what);
      axi_job job = make_job(1, address, beats, what);
      job.size = size;
      job.burst = burst;
      job.expect_resp = RESP_SLVERR;
      repeat (beats) begin
        job.data.push_back(random_line());
        job.strb.push_back('1);
      end
      case_name = what;
      axi_send(job);
    endtask

    task bad_read(int pc, logic [31:0] address, int beats, logic [2:0] size, logic [1:0] burst, string what);
      axi_job job = make_job(0, address, beats, what);
      job.size = size;
      job.burst = burst;
      job.expect_resp = RESP_SLVERR;
      case_name = what;
      axi_send(job);
    endtask

    // STATUS PER PSEUDO-CHANNEL
    function logic [31:0] status_word(bit running, int entries, int half_state[2]);
      logic [31:0] word = '0;
      word[0] = running;
      word[1] = running;
      word[2] = running;
      word[14:8] = 7'(entries);
      word[17:16] = 2'(half_state[0]);
      word[19:18] = 2'(half_state[1]);
      return word;
    endfunction

    // One channel holds its fence in the middle of a long result descriptor, while the other has its run bit clear,
    // queued descriptors and one FULL half, so a field read from the wrong channel shows.
    task status_alone(int busy);
      int idle = 1 - busy;
      int full_desc;
      int held_desc;
      int idle_halves[2] = '{0, 0};
      int busy_halves[2] = '{0, 0};
      logic [31:0] status;
      realtime start;

      case_name = $sformatf("STATUS with only pc%0d in PIM mode", busy);
      for (int pc = 0; pc < 2; pc++) begin
        release_halves(pc, 2'b11);
        load_kernel(pc, 60, '{mi_act(), mi_rd(2, 0), mi_pre(), mi_end()});
      end
      load_kernel(busy, 64, '{mi_act(), mi_setl(0, 120), mi_wr(8, 0, 0), mi_rd(4, 0), mi_loop(0, 66), mi_pre(), mi_end()});
      push_desc(idle, descriptor(60, 0, 1, 0, 1, 16'h780 + idle));
      full_desc = last_desc(idle);
      set_run(2'(1 << idle));
      wait_idle(1 << idle);
      set_run(2'b00);
      repeat (2 + idle) push_desc(idle, descriptor(60, 2, 1, 1, 0, 16'h790 + idle));
      push_desc(busy, descriptor(64, 1, 1, 0, 1, 16'h7A0 + busy));
      held_desc = last_desc(busy);
      push_desc(busy, descriptor(60, 3, 1, 1, 0, 16'h7B0 + busy));
      if (board[idle].desc_half[full_desc] < 0 || board[busy].desc_half[held_desc] < 0) fail("bench: result half not predicted");
      idle_halves[board[idle].desc_half[full_desc]] = 2;
      busy_halves[board[busy].desc_half[held_desc]] = 1;
      set_run(2'(1 << busy));
      start = $realtime;
      do begin
        read_status(busy, status);
        if ($realtime - start > 10us) begin
          fail($sformatf("pc%0d never showed the PIM mode in STATUS (%h)", busy, status));
          break;
        end
      end while (!status[2]);
      expect_register(pc_reg(busy, REG_STATUS), 32'h000F_7F0F, status_word(1, 1, busy_halves), "STATUS of the running channel");
      expect_register(pc_reg(idle, REG_STATUS), 32'h000F_7F0F, status_word(0, 2 + idle, idle_halves), "STATUS of the idle channel");

      case_name = $sformatf("STATUS with only pc%0d yielded", busy);
      sch_yield_hold[busy] = 200;
      sch_yield_refresh[busy] = 0;
      sch_yield_go[busy] = 1;
      start = $realtime;
      while (!seen_fence_grant[busy] && $realtime - start < 5us) @(posedge clk_dfi);
      expect_register(pc_reg(busy, REG_STATUS), 32'h0000_000F, 32'h0000_000B, "STATUS of the yielded channel");
      expect_register(pc_reg(idle, REG_STATUS), 32'h0000_000F, 32'h0000_0000, "STATUS of the idle channel");
      while (seen_yield_req[busy] && $realtime - start < 5us) @(posedge clk_dfi);
      while (seen_fence_grant[busy] && $realtime - start < 5us) @(posedge clk_dfi);
      sch_yield_refresh[busy] = 1;
      if (seen_fence_grant[busy]) fail($sformatf("pc%0d: the yield did not end", busy));

      case_name = $sformatf("FENCE_ERRORS: sch_fence_ack falling on pc%0d only", busy);
      apb_write(pc_reg(busy, REG_FENCE_ERRORS), 32'h0);
      sch_ack_drop[busy] = 6;
      #100ns;
      expect_register(pc_reg(idle, REG_FENCE_ERRORS), '1, 32'h0, "FENCE_ERRORS of the idle channel");
      expect_fence_errors(busy, 0, 0, 1);
      wait_idle(1 << busy);
      check_results(busy, held_desc, 32);

      case_name = $sformatf("FENCE_ERRORS: sch_yield_req on pc%0d while sch_fence_ack is low", busy);
      sch_stray_yield[busy] = 1;
      #100ns;
      expect_register(pc_reg(idle, REG_FENCE_ERRORS), '1, 32'h0, "FENCE_ERRORS of the idle channel");
      expect_fence_errors(busy, 0, 0, 1);

      run_and_wait(3);
      for (int pc = 0; pc < 2; pc++) release_halves(pc, 2'b11);
    endtask

    // REGISTER WALK
    // A walking one in TIMING2 carries tWL = 4 outside its own field, and the walking ones that leave tWL below 4 are
    // refused.
    task walk_register(logic [11:0] address, logic [31:0] mask, string what);
      logic [31:0] held;
      apb_read(address, held);
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 0; index < 32; index++) begin
          logic [31:0] value = ((pass == 0) ? (32'd1 << index) : ~(32'd1 << index)) & mask;
          bit refused = 0;
          if (!mask[index]) continue;
          if (address == REG_TIMING2 && value[27:24] < 4) begin
            if (index < 24) value[27:24] = 4'd4;
            else refused = 1;
          end
          apb_write(address, value, refused ? APB_ERROR : APB_OKAY);
          if (!refused) held = value;
          expect_register(address, mask, held,
                          $sformatf("%s after a walking %0d at bit %0d", what, (pass == 0) ? 1 : 0, index));
        end
      end
    endtask

    task test_errors();
      logic [31:0] data;
      logic [255:0] old_line;
      logic [255:0] new_line;
      timing_t value = timing_reset();
      int long_desc;
      int check_desc;
      logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h020, 12'h0FC, 12'h11C, 12'h180, 12'h21C, 12'h300, 12'hFFC};

      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 32);
        fill_tile(pc, 1, 0, 8);
        load_random_rows(pc, 0, 8);
      end

      // AXI refusals
      bad_write(0, axi_addr(0, REGION_TILE_A, 4), 2, 3'd5, 2'd0, "SLVERR: FIXED write burst");
      bad_write(0, axi_addr(0, REGION_TILE_A, 4), 2, 3'd5, 2'd2, "SLVERR: WRAP write burst");
      bad_write(1, axi_addr(1, REGION_TILE_A, 4), 1, 3'd4, 2'd1, "SLVERR: write of 16-byte beats");
      bad_write(1, axi_addr(1, REGION_TILE_A, 4) + 32'd8, 1, 3'd5, 2'd1, "SLVERR: unaligned write");
      bad_write(0, axi_addr(0, 6, 0), 1, 3'd5, 2'd1, "SLVERR: write to region 6");
      bad_write(0, axi_addr(0, 15, 3), 1, 3'd5, 2'd1, "SLVERR: write to region 15");
      bad_write(1, axi_addr(1, REGION_TILE_A, 0) | 32'h0010_0000, 1, 3'd5, 2'd1, "SLVERR: write with address bit 20");
      bad_write(1, axi_addr(1, REGION_TILE_A, 0) | 32'h8000_0000, 1, 3'd5, 2'd1, "SLVERR: write with address bit 31");
      bad_write(0, axi_addr(0, REGION_RESULT, 0), 1, 3'd5, 2'd1, "SLVERR: write to the result buffer");
      bad_read(0, axi_addr(0, REGION_TILE_A, 0), 2, 3'd5, 2'd1, "SLVERR: read of tile A");
      bad_read(1, axi_addr(1, REGION_STORE, 0), 1, 3'd5, 2'd1, "SLVERR: read of the store");
      bad_read(0, axi_addr(0, REGION_ROWS, 0), 1, 3'd5, 2'd1, "SLVERR: read of the row list");
      bad_read(1, axi_addr(1, REGION_QUEUE, 0), 1, 3'd5, 2'd1, "SLVERR: read of the queue");
      bad_read(0, axi_addr(0, REGION_RESULT, 0), 2, 3'd5, 2'd0, "SLVERR: FIXED read burst");
      bad_read(0, axi_addr(0, REGION_RESULT, 0), 1, 3'd3, 2'd1, "SLVERR: read of 8-byte beats");
      bad_read(1, axi_addr(1, 9, 0), 1, 3'd5, 2'd1, "SLVERR: read of region 9");

      case_name = "SLVERR: partial strobes";
      begin
        axi_job job = make_job(1, axi_addr(0, REGION_TILE_A, 10), 2, "partial strobe write");
        old_line = board[0].tile[0][11];
        new_line = random_line();
        job.data.push_back(new_line);
        job.strb.push_back('1);
        job.data.push_back(random_line());
        job.strb.push_back(32'hFFFF_FF7F);
        job.expect_resp = RESP_SLVERR;
        board[0].write_tile(0, 10, new_line);
        axi_send(job);
        if (trace_on) $display("T TILE 0 A a %h", new_line);
      end

      // Descriptor that checks what the refused beats left behind
      load_kernel(0, 0, '{mi_act(), mi_wr(4, 0, 8), mi_pre(), mi_end()});
      push_desc(0, descriptor(0, 0, 1, 0, 0, 16'h600));
      run_and_wait(1);

      case_name = "PSLVERR: unmapped registers";
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, APB_ERROR);
        apb_write(unmapped[i], $urandom, APB_ERROR);
      end

      case_name = "PSLVERR: tWL below 4";
      value.twl = 3;
      apb_write(REG_TIMING2, timing_word(value, 2), APB_ERROR);
      expect_register(REG_TIMING2, timing_mask(2), timing_word(timing_reset(), 2), "TIMING2 after a refused write");
      value.twl = 4;
      value.tmrd = 9;
      apb_write(REG_TIMING2, timing_word(value, 2));
      expect_register(REG_TIMING2, timing_mask(2), timing_word(value, 2), "TIMING2");

      case_name = "read-only registers";
      apb_write(REG_ID, 32'h0);
      expect_register(REG_ID, '1, 32'h50534551, "ID after a write");
      apb_write(pc_reg(1, REG_STATUS), 32'hFFFF_FFFF);
      apb_write(pc_reg(1, REG_DONE_COUNT), 32'h1234);
      expect_register(pc_reg(1, REG_DONE_COUNT), '1, 32'h0, "DONE_COUNT after a write");
      release_halves(1, 2'b11);

      // A long descriptor owns tile A, the store, the row list and result half 0
      case_name = "ownership while a descriptor runs";
      load_kernel(0, 16, '{mi_act(), mi_setl(0, 100), mi_wr(16, 0, 0), mi_rd(4, 0), mi_loop(0, 18), mi_pre(), mi_end()});
      push_desc(0, descriptor(16, 1, 1, 0, 1, 16'h610));
      long_desc = last_desc(0);
      set_run(2'b01);
      wait_running(0);
      case_name = "SLVERR: write to the owned tile half";
      host_write(0, REGION_TILE_A, 2, '{random_line()}, 1, RESP_SLVERR);
      case_name = "SLVERR: write to the owned store";
      host_write(0, REGION_STORE, 20, '{random_line()}, 1, RESP_SLVERR);
      case_name = "SLVERR: write to the owned row list";
      host_write(0, REGION_ROWS, 0, '{random_line()}, 1, RESP_SLVERR);
      case_name = "SLVERR: read of the owned result half";
      read_results(0, 0, 0, 2, 1, RESP_SLVERR);
      case_name = "PSLVERR: release of an OWNED half";
      release_halves(0, 2'b01, APB_ERROR);
      case_name = "PSLVERR: timing write while a fence is held";
      apb_write(REG_TIMING0, 32'h0101_0101, APB_ERROR);
      case_name = "other tile half while a descriptor runs";
      fill_tile(0, 1, 8, 4);
      read_results(0, 1, 0, 1, 1, RESP_OKAY);
      case_name = "FENCE_ERRORS: one normal command while the fence is held";
      apb_write(pc_reg(0, REG_FENCE_ERRORS), 32'h0);
      while (!(seen_fence_ack[0] && seen_fence_req[0])) @(posedge clk_dfi);
      sch_inject[0].push_back('{row_ph0: '0, row_ph1: row_cmd(ROW_PRE, 4'd3, 15'd0), col_ph0: '0, col_ph1: '0, wrdata: '0, wrdata_en: '0});
      #100ns;
      expect_fence_errors(0, 1, 1, 0);
      case_name = "FENCE_ERRORS: sch_fence_ack falling while the fence is held";
      sch_ack_drop[0] = 6;
      #100ns;
      expect_fence_errors(0, 0, 0, 1);
      case_name = "STATUS while the fence is held and while it is granted";
      expect_register(pc_reg(0, REG_STATUS), 32'h0000_000F, 32'h0000_0007, "STATUS while a descriptor runs");
      sch_yield_hold[0] = 300;
      sch_yield_refresh[0] = 0;
      sch_traffic_pct[0] = 30;
      sch_yield_go[0] = 1;
      while (!seen_fence_grant[0]) @(posedge clk_dfi);
      expect_register(pc_reg(0, REG_STATUS), 32'h0000_000F, 32'h0000_000B, "STATUS while the DRAM is yielded");
      expect_register(pc_reg(0, REG_FENCE_ERRORS), '1, 32'h0, "FENCE_ERRORS after normal commands during a grant");
      while (seen_yield_req[0]) @(posedge clk_dfi);
      sch_traffic_pct[0] = 0;
      while (seen_fence_grant[0]) @(posedge clk_dfi);
      sch_yield_refresh[0] = 1;
      wait_idle(1);
      expect_register(REG_TIMING0, timing_mask(0), timing_word(timing_reset(), 0), "TIMING0 after a refused write");
      check_results(0, long_desc, 32);
      release_halves(0, 2'b11);

      case_name = "FENCE_ERRORS: sch_yield_req while sch_fence_ack is low";
      sch_stray_yield[0] = 1;
      #100ns;
      expect_fence_errors(0, 0, 0, 1);

      // One count for each rising edge, however long the request stays high
      case_name = "FENCE_ERRORS: sch_yield_req held high while sch_fence_ack is low";
      for (int pc = 0; pc < 2; pc++) apb_write(pc_reg(pc, REG_FENCE_ERRORS), 32'h0);
      for (int requests = 1; requests <= 2; requests++) begin
        for (int i = 0; i < requests; i++) begin
          for (int pc = 0; pc < 2; pc++) begin
            sch_stray_hold[pc] = $urandom_range(3, 9);
            sch_stray_yield[pc] = 1;
          end
          while (sch_stray_yield[0] || sch_stray_yield[1]) @(posedge clk_dfi);
        end
        wait_cycles(4);
        for (int pc = 0; pc < 2; pc++) expect_fence_errors(pc, 0, 0, requests);
      end
      sch_stray_hold = '{1, 1};

      // The scheduler holds back its acknowledge, so the request meets fence_req high and sch_fence_ack low
      case_name = "sch_yield_req ignored while fence_req waits for the acknowledge";
      set_run(2'b00);
      sch_ack_delay = '{40, 40};
      for (int pc = 0; pc < 2; pc++) begin
        load_kernel(pc, 232, '{mi_act(), mi_wr(16, 0, 0), mi_pre(), mi_end()});
        push_desc(pc, descriptor(232, 2, 1, 0, 0, 16'h640 + pc));
      end
      fork
        set_run(2'b11);
        yield_while_requested(0);
        yield_while_requested(1);
      join
      sch_ack_delay = '{-1, -1};

      // 16,400 cycles with all four slots taken give 65,600 fields, past the top of the 16-bit count
      case_name = "FENCE_ERRORS saturates under normal commands in every slot";
      fork
        flood_while_held(0, 16400);
        flood_while_held(1, 16400);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) expect_fence_errors(pc, 65535, 65535, 1);

      // Both errors are counted, and the sequencer stays stopped without a grant until the acknowledge returns
      case_name = "sch_yield_req ignored while sch_fence_ack is dropped in a held fence";
      for (int pc = 0; pc < 2; pc++) push_desc(pc, descriptor(232, 3, 1, 0, 0, 16'h650 + pc));
      fork
        yield_while_dropped(0);
        yield_while_dropped(1);
      join
      wait_idle(3);
      for (int pc = 0; pc < 2; pc++) expect_fence_errors(pc, 0, 0, 2);

      case_name = "refused beats left the old data";
      load_kernel(0, 32, '{mi_act(), mi_wr(4, 0, 0), mi_wr(4, 8, 8), mi_pre(), mi_end()});
      push_desc(0, descriptor(32, 0, 1, 0, 0, 16'h620));
      wait_idle(1);

      case_name = "SLVERR: push to a full queue";
      load_kernel(1, 200, '{mi_end()});
      begin
        int done_before;
        read_done_count(1, done_before);
        set_run(2'b00);
        for (int i = 0; i < 64; i++) push_desc(1, descriptor(200, 0, 1, i % 2, 0, 16'h700 + i), (i % 8) == 7);
        while (!axi_idle()) #10ns;
        expect_register(pc_reg(1, REG_STATUS), 32'h7F00, 32'h4000, "STATUS with 64 queued");
        push_desc(1, descriptor(200, 0, 1, 0, 0, 16'h7FF), 1, RESP_SLVERR);
        run_and_wait(2);
        check_done_count(1, done_before, 64, 16'h73F);
      end
      case_name = "register read back";
      value = timing_reset();
      value.trcd = 7;
      value.trp = 9;
      value.tfaw = 20;
      value.trfc = 400;
      write_timing(value);
      for (int index = 0; index < 4; index++)
        expect_register(REG_TIMING0 + 12'(4 * index), timing_mask(index), timing_word(value, index), "TIMING");
      expect_register(pc_reg(1, REG_MRS_ENTER), 32'h7FFFF, {13'd0, mrs_enter[1]}, "MRS_ENTER");
      expect_register(pc_reg(0, REG_MRS_EXIT), 32'h7FFFF, {13'd0, mrs_exit[0]}, "MRS_EXIT");
      expect_register(REG_CTRL, 32'h3, {30'd0, run_bits}, "CTRL");

      status_alone(1);
      status_alone(0);

      case_name = "walking ones and zeros through every RW register";
      for (int index = 0; index < 4; index++) walk_register(REG_TIMING0 + 12'(4 * index), timing_mask(index), "TIMING");
      walk_register(REG_CTRL, 32'h3, "CTRL");
      for (int pc = 0; pc < 2; pc++) begin
        walk_register(pc_reg(pc, REG_MRS_ENTER), 32'h7FFFF, $sformatf("pc%0d MRS_ENTER", pc));
        walk_register(pc_reg(pc, REG_MRS_EXIT), 32'h7FFFF, $sformatf("pc%0d MRS_EXIT", pc));
      end
      write_timing(timing_reset());

      // Each bit of both MRS registers goes out as 0 and as 1, and the two channels never carry the same value.
      case_name = "MRS_ENTER and MRS_EXIT values on the DFI";
      for (int round = 0; round < 2; round++) begin
        for (int pc = 0; pc < 2; pc++) begin
          bit odd = (round + pc) % 2;
          write_mrs(pc, odd ? 19'h55555 : 19'h2AAAA, odd ? 19'h2AAAA : 19'h55555);
          push_desc(pc, descriptor(60, 4, 1, 0, 0, 16'h7C0 + 2 * round + pc));
        end
        run_and_wait(3);
      end
    endtask

    // RESETS
    task start_busy_descriptors();
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 64, 0);
        load_random_rows(pc, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_setl(0, 6), mi_wr(64, 0, 0), mi_rd(8, 0), mi_loop(0, 2), mi_pre(), mi_end()});
        push_desc(pc, descriptor(0, 0, 1, 0, 1, 16'h800 + pc));
      end
      set_run(2'b11);
    endtask

    task noisy_dfi_reset(realtime length);
      align_to_dfi();
      sch_noise = '{1, 1};
      assert_resets(1, 0, 0);
      #(length - 12ns);
      sch_noise = '{0, 0};
      #12ns;
      release_resets(1, 0, 0);
    endtask

    // APB READ ANSWERED AS RST_DFI_N ASSERTS
    // The registers answer on clk_dfi, and the answer crosses back to pclk through a synchronizer. rst_dfi_n is swept in
    // 2 ns steps over one APB read, so some points meet the answer on its way to pclk. interface.rst (Resets, rst_dfi_n):
    // a transfer waiting on clk_dfi ends with PSLVERR. A read that completes must give the register's value, and an
    // unmapped address always ends with PSLVERR. ID is the register read, because the reset does not change it.
    task apb_answer_at_dfi_reset();
      int counts[2][3];
      in_chaos = 1;
      for (int pc = 0; pc < 2; pc++) board[pc].chaos();
      for (int unmapped = 0; unmapped < 2; unmapped++) begin
        logic [11:0] address = unmapped ? 12'h008 : REG_ID;
        counts[unmapped] = '{0, 0, 0};
        for (int point = 0; point < 24; point++) begin
          realtime offset = point * 2ns;
          realtime setup;
          realtime asserted;
          logic [31:0] data;
          int result;
          string what = "ID";
          string rule = "ID reads 50534551, or the transfer ends with PSLVERR";
          if (unmapped) begin
            what = "an unmapped address";
            rule = "an unmapped address must end with PSLVERR";
          end
          case_name = $sformatf("APB read of %s answered as rst_dfi_n asserts, %0d ns after its setup", what, point * 2);
          fork
            apb_access(0, address, 32'd0, data, result);
            begin
              realtime seen = apb_last_setup;
              while (apb_last_setup == seen) #0.1ns;
              setup = apb_last_setup;
              #(offset);
              asserted = $realtime;
              assert_resets(1, 0, 0);
              #80ns;
              release_resets(1, 0, 0);
            end
          join
          if (result == APB_OKAY) counts[unmapped][0]++;
          else if (result == APB_ERROR) counts[unmapped][1]++;
          else counts[unmapped][2]++;
          rtl_check("csr-answer-at-dfi-reset");
          if (result == APB_OKAY && (unmapped || data != 32'h50534551))
            rtl_miss("csr-answer-at-dfi-reset", $sformatf(
                 "APB read of %h set up at %0.3f ns ended OKAY with PRDATA %h at %0.3f ns; rst_dfi_n fell at %0.3f ns, %0.1f ns after the setup (%s)",
                 address, setup, data, apb_last_end, asserted, asserted - setup, rule));
          else if (result != APB_OKAY && result != APB_ERROR)
            fail($sformatf("APB read of %h cut by rst_dfi_n ended %s", address, apb_result_name(result)));
          #60ns;
        end
      end
      note($sformatf("APB reads of ID around rst_dfi_n: %0d OKAY, %0d PSLVERR; of an unmapped address: %0d OKAY, %0d PSLVERR",
                     counts[0][0], counts[0][1], counts[1][0], counts[1][1]));
      recover();
      small_check("APB read answered as rst_dfi_n asserts");
    endtask

    task test_reset_dfi();
      axi_job job;
      logic [31:0] data;
      int result;
      realtime asserted;
      int half;

      // rst_dfi_n in a read burst
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 8);
        load_random_rows(pc, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_rd(16, 0), mi_pre(), mi_end()});
        push_desc(pc, descriptor(0, 0, 1, 0, 1, 16'h900 + pc));
      end
      run_and_wait(3);
      load_library();
      case_name = "rst_dfi_n in mid-read";
      half = board[0].desc_half[last_desc(0)];
      axi_rready_pct = 25;
      read_results(0, half, 0, 16, 0, RESP_EITHER);
      job = last_job;
      while (job.beats_seen < 3 && !job.done) @(posedge clk_noc);
      in_chaos = 1;
      align_to_dfi();
      asserted = $realtime;
      assert_resets(1, 0, 0);
      #80ns;
      release_resets(1, 0, 0);
      axi_wait(job);
      axi_rready_pct = 100;
      begin
        int refused = 0;
        foreach (job.got_resp[i]) begin
          if (job.got_resp[i] == RESP_SLVERR) refused++;
          else if (job.got_time[i] > asserted + 10ns && job.got_time[i] < release_time[0])
            fail($sformatf("rst_dfi_n: read beat %0d returned OKAY during the reset", i));
        end
        if (job.beats_seen < 16 && job.beats_seen > 0) fail("rst_dfi_n: the read burst did not run through RLAST");
        if (refused == 0) fail("rst_dfi_n: no beat of the interrupted read burst was answered with SLVERR");
      end
      first_cycle_access("rst_dfi_n in mid-read");
      recover();
      small_check("rst_dfi_n in mid-read");

      case_name = "rst_dfi_n in mid-write burst, with normal traffic during the reset";
      begin
        logic [255:0] beats[$];
        repeat (16) beats.push_back(random_line());
        axi_wvalid_pct = 25;
        host_write(1, REGION_TILE_B, 0, beats, 0, RESP_SLVERR);
        job = last_job;
        while (job.beats_sent < 4) @(posedge clk_noc);
        in_chaos = 1;
        noisy_dfi_reset(120ns);
        axi_wait(job);
        axi_wvalid_pct = 100;
      end
      first_cycle_access("rst_dfi_n in mid-write burst");
      recover();
      small_check("rst_dfi_n in mid-write burst");

      case_name = "rst_dfi_n in mid-APB transfer";
      begin
        int transfers = apb_transfers;
        in_chaos = 1;
        fork
          apb_access(0, pc_reg(0, REG_STATUS), 32'd0, data, result);
          begin
            realtime seen = apb_last_setup;
            while (apb_last_setup == seen) #1ns;
            #12ns;
            align_to_dfi();
            asserted = $realtime;
            assert_resets(1, 0, 0);
          end
        join
        if (result != APB_ERROR && !(result == APB_OKAY && $realtime <= asserted))
          fail($sformatf("rst_dfi_n: APB transfer cut by the reset ended %s", apb_result_name(result)));
        case_name = "APB and AXI access during rst_dfi_n";
        apb_access(0, REG_ID, 32'd0, data, result);
        if (result != APB_ERROR) fail($sformatf("rst_dfi_n: APB transfer during the reset ended %s", apb_result_name(result)));
        job = make_job(1, axi_addr(0, REGION_TILE_B, 64), 1, "write during rst_dfi_n");
        job.data.push_back(random_line());
        job.strb.push_back('1);
        axi_send(job, 0);
        #($realtime < asserted + 100ns ? asserted + 100ns - $realtime : 0.0);
        release_resets(1, 0, 0);
        axi_wait(job);
        if (job.accepted_at < release_time[0]) fail("rst_dfi_n: AWREADY accepted a write during the reset");
      end
      recover();
      small_check("rst_dfi_n in mid-APB transfer");

      // The scoreboard stays on through these resets. The command registered before the first clk_dfi edge of the reset
      // must be the next one of its descriptor, and from that edge on nothing of the sequencer may go out: the monitor
      // has emptied the scoreboard, so a later sequencer command matches no descriptor.
      for (int point = 0; point < 4; point++) begin
        case_name = $sformatf("rst_dfi_n while descriptors run, with normal traffic (%0d)", point);
        start_busy_descriptors();
        wait_cycles($urandom_range(150, 400));
        noisy_dfi_reset(80ns);
        first_cycle_access("rst_dfi_n while descriptors run");
        recover();
        small_check("rst_dfi_n while descriptors run");
      end
      note($sformatf("sequencer commands matched in the last cycle before the reset: %0d/%0d", reset_cut_matched[0],
                     reset_cut_matched[1]));
      if (reset_cut_matched[0] + reset_cut_matched[1] == 0)
        fail("bench: no rst_dfi_n met a sequencer command in the cycle before its first edge");

      apb_answer_at_dfi_reset();

      // The write starts at steps around the release, so some points meet the pclk view of the reset and are held.
      // A held write that completes must write its own data, and one that ends with PSLVERR leaves the reset value.
      // The APB write just before each point carries the complement, so a held write that took older data shows.
      case_name = "register write that starts as rst_dfi_n ends";
      for (int point = 0; point < 10; point++) begin
        int pc = point % 2;
        logic [11:0] address = pc_reg(pc, REG_MRS_ENTER);
        logic [18:0] value = 19'($urandom);
        apb_request request;
        apb_write(pc_reg(pc, REG_MRS_EXIT), {13'd0, ~value});

        request = new(1, address, {13'd0, value});
        align_to_dfi();
        assert_resets(1, 0, 0);
        fork
          begin
            #80ns;
            release_resets(1, 0, 0);
          end
          begin
            #(65ns + point * 4ns);
            apb_queue.push_back(request);
          end
        join
        while (!request.done) @(posedge pclk);
        if (request.result == APB_OKAY) begin
          register_written(request.address, request.data);
          expect_register(request.address, 32'h7FFFF, {13'd0, value}, "MRS_ENTER written as the reset ended");
        end else if (request.result == APB_ERROR) begin
          expect_register(request.address, 32'h7FFFF, {13'd0, mrs_enter_reset[pc]}, "MRS_ENTER after a refused write");
        end else begin
          fail($sformatf("APB write as rst_dfi_n ended: %s", apb_result_name(request.result)));
        end
        note($sformatf("write queued %0d ns from the release ended %s", -15 + point * 4, apb_result_name(request.result)));
      end
    endtask

    function string reset_label(bit dfi, bit noc, bit apb);
      string label = "";
      if (dfi) label = {label, "rst_dfi_n "};
      if (noc) label = {label, "rst_noc_n "};
      if (apb) label = {label, "rst_apb_n "};
      return label;
    endfunction

    task test_reset_each();
      bit kinds[5][3] = '{'{1, 0, 0}, '{0, 1, 0}, '{0, 0, 1}, '{1, 1, 1}, '{1, 1, 0}};
      load_library();
      foreach (kinds[k]) begin
        bit dfi = kinds[k][0];
        bit noc = kinds[k][1];
        bit apb = kinds[k][2];
        string label = reset_label(dfi, noc, apb);

        case_name = {label, "from idle with every clock gate closed"};
        wait_cycles(300);
        in_chaos = 1;
        for (int pc = 0; pc < 2; pc++) board[pc].chaos();
        pulse_reset(dfi, noc, apb, (k >= 3) ? 80ns : 80ns + $urandom_range(0, 40) * 1ns);
        first_cycle_access({label, "from idle"});
        recover();
        small_check({label, "from idle"});

        case_name = {label, "in mid-traffic"};
        chaos_start();
        #($urandom_range(300, 1500) * 1ns);
        pulse_reset(dfi, noc, apb, 80ns);
        #($urandom_range(100, 600) * 1ns);
        recover();
        small_check({label, "in mid-traffic"});
      end

      case_name = "staggered resets";
      chaos_start();
      #($urandom_range(200, 800) * 1ns);
      begin
        int order[$] = '{0, 1, 2};
        order.shuffle();
        align_to_dfi();
        foreach (order[i]) begin
          assert_resets(order[i] == 0, order[i] == 1, order[i] == 2);
          #($urandom_range(1, 30) * 1ns);
        end
        #80ns;
        order.shuffle();
        foreach (order[i]) begin
          release_resets(order[i] == 0, order[i] == 1, order[i] == 2);
          #($urandom_range(1, 30) * 1ns);
        end
      end
      recover();
      small_check("staggered resets");

      apb_read_cut_by_apb_reset();
      apb_write_before_apb_reset();
      noc_reset_with_responses_waiting();
    endtask

    // An APB read cut by rst_apb_n at steps over the transfer. interface.rst (Resets, rst_apb_n): PREADY is low, so the
    // transfer ends early unless it had completed; the registers keep their values. The next reads must give their own
    // registers' values, not the cut read's answer.
    task apb_read_cut_by_apb_reset();
      logic [18:0] value = 19'h5A5A5 ^ 19'($urandom_range(0, 4095));
      logic [31:0] data;
      int result;
      int counts[3] = '{0, 0, 0};
      case_name = "APB read cut by rst_apb_n";
      write_mrs(0, value, ~value);
      for (int point = 0; point < 12; point++) begin
        realtime offset = point * 4ns;
        case_name = $sformatf("APB read cut by rst_apb_n %0d ns after its setup", point * 4);
        fork
          apb_access(0, pc_reg(0, REG_MRS_ENTER), 32'd0, data, result);
          begin
            realtime seen = apb_last_setup;
            while (apb_last_setup == seen) #0.1ns;
            #(offset);
            assert_resets(0, 0, 1);
            #80ns;
            release_resets(0, 0, 1);
          end
        join
        if (result == APB_OKAY && data[18:0] != value)
          fail($sformatf("APB read of MRS_ENTER cut by rst_apb_n ended OKAY with %h, the register holds %h", data, value));
        else if (result == APB_ERROR) fail("APB read cut by rst_apb_n ended with PSLVERR");
        counts[(result == APB_OKAY) ? 0 : (result == APB_ABORTED) ? 1 : 2]++;
        #30ns;
        apb_read(REG_ID, data);
        if (data != 32'h50534551) fail($sformatf("APB: the read of ID after a read cut by rst_apb_n gave %h", data));
        apb_read(pc_reg(0, REG_MRS_ENTER), data);
        if (data[18:0] != value) fail($sformatf("APB: MRS_ENTER reads %h after rst_apb_n, written %h", data[18:0], value));
      end
      note($sformatf("APB reads cut by rst_apb_n: %0d completed, %0d ended by the reset", counts[0], counts[1]));
      write_mrs(0, {4'd4, 15'h1A50}, {4'd4, 15'h0A05});
    endtask

    // A register write that has completed before rst_apb_n is not in flight. interface.rst (Resets, rst_apb_n): the
    // registers keep their values. The write is a clear of FENCE_ERRORS, then the scheduler makes one handshake error,
    // and the count must still read 1 after rst_apb_n. The request toggle restarts from zero at each rst_apb_n, so the
    // case runs with the write as the first and as the second transfer after it, and rst_apb_n falls at three places
    // in the pclk cycle.
    task apb_write_before_apb_reset();
      logic [31:0] errors;
      for (int phase = 0; phase < 3; phase++) begin
      for (int extra = 0; extra < 2; extra++) begin
        for (int pc = 0; pc < 2; pc++) begin
          logic [31:0] data;
          realtime asserted;
          realtime write_end;
          case_name = $sformatf("FENCE_ERRORS cleared by the transfer %0d after rst_apb_n, then rst_apb_n %0d ns after a pclk edge (pc%0d)",
                                extra + 1, 2 + 3 * phase, pc);
          pulse_reset(0, 0, 1, 80ns);
          #40ns;
          if (extra) apb_read(REG_ID, data);
          apb_write(pc_reg(pc, REG_FENCE_ERRORS), 32'h0);
          write_end = apb_last_end;
          sch_stray_yield[pc] = 1;
          while (sch_stray_yield[pc] || seen_yield_req[pc]) @(posedge clk_dfi);
          wait_cycles(4);
          @(posedge pclk);
          #(2ns + phase * 3ns + $urandom_range(0, 500) * 1ps);
          asserted = $realtime;
          assert_resets(0, 0, 1);
          #80ns;
          release_resets(0, 0, 1);
          #40ns;
          apb_read(pc_reg(pc, REG_FENCE_ERRORS), errors);
          rtl_check("csr-write-again-at-apb-reset");
          if (errors != 32'h0001_0000)
            rtl_miss("csr-write-again-at-apb-reset", $sformatf(
                     "pc%0d FENCE_ERRORS reads %h after rst_apb_n fell at %0.3f ns, expected 00010000: the write that cleared it ended at %0.3f ns, before the one handshake error, and the registers keep their values through rst_apb_n (the write was transfer %0d after the previous rst_apb_n)",
                     pc, errors, asserted, write_end, extra + 1));
          apb_write(pc_reg(pc, REG_FENCE_ERRORS), 32'h0);
        end
      end
      end
    endtask

    // rst_noc_n with BVALID and RVALID high: the AXI slave returns to its reset state from its first clk_noc edge, which
    // the port guard in pseq_tb checks, and the waiting transfers are lost.
    task noc_reset_with_responses_waiting();
      axi_job write_job;
      axi_job read_job;
      realtime start;
      case_name = "rst_noc_n with a write response and a read beat waiting";
      axi_bready_pct = 0;
      axi_rready_pct = 0;
      write_job = make_job(1, axi_addr(1, REGION_TILE_B, 100), 1, "write left waiting for BREADY");
      write_job.data.push_back(random_line());
      write_job.strb.push_back('1);
      write_job.expect_resp = RESP_EITHER;
      read_job = make_job(0, axi_addr(1, REGION_RESULT, 40), 2, "read left waiting for RREADY");
      read_job.expect_resp = RESP_EITHER;
      axi_send(write_job, 0);
      axi_send(read_job, 0);
      start = $realtime;
      while (!(seen_axi_bvalid && seen_axi_rvalid) && $realtime - start < 2us) @(posedge clk_noc);
      if (!(seen_axi_bvalid && seen_axi_rvalid)) fail("bench: BVALID and RVALID were never high together");
      repeat ($urandom_range(0, 3)) @(posedge clk_noc);
      #($urandom_range(100, 900) * 1ps);
      assert_resets(0, 1, 0);
      #80ns;
      release_resets(0, 1, 0);
      axi_bready_pct = 100;
      axi_rready_pct = 100;
      axi_wait(write_job);
      axi_wait(read_job);
      board[1].tile_known[1][100] = 0;
      first_cycle_access("rst_noc_n with responses waiting");
    endtask

    // Reset assertion swept over successive cycles of one AXI write burst and one APB transfer
    task test_reset_sweep();
      int points = 10;
      int apb_length_ns;
      realtime asserted_at;
      logic [31:0] data;
      int result;
      realtime start;
      void'($value$plusargs("points=%d", points));
      load_library();

      case_name = "sweep: APB transfer length";
      start = $realtime;
      apb_access(0, pc_reg(0, REG_STATUS), 32'd0, data, result);
      apb_length_ns = $rtoi($realtime - apb_last_setup) + 1;
      note($sformatf("an APB read takes %0d ns from setup to the end", apb_length_ns));

      for (int kind = 0; kind < 3; kind++) begin
        bit dfi = kind == 0;
        bit noc = kind == 1;
        bit apb = kind == 2;
        string label = reset_label(dfi, noc, apb);

        for (int point = 0; point < points; point++) begin
      axi_job job;
      logic [255:0] beats[$];
      int sent;
      bit accepted;
          bit finished;
          case_name = $sformatf("%sin cycle %0d of an AXI write burst", label, point);
          repeat (4) beats.push_back(random_line());
          job = make_job(1, axi_addr(point % 2, REGION_TILE_B, 8 * point), 4, case_name);
          foreach (beats[i]) begin
            job.data.push_back(beats[i]);
            job.strb.push_back('1);
          end
          job.expect_resp = RESP_EITHER;
          in_chaos = 1;
          for (int pc = 0; pc < 2; pc++) board[pc].chaos();
          axi_send(job, 0);
          while (job.issued_at == 0) @(posedge clk_noc);
          @(posedge clk_noc);
          repeat (point) @(posedge clk_noc);
          #(0.3ns + $urandom_range(0, 400) * 1ps);
          sent = job.beats_sent;
          accepted = job.accepted_at > 0;
          finished = job.done;
          assert_resets(dfi, noc, apb);
          #80ns;
          release_resets(dfi, noc, apb);
          if (!noc) begin
            axi_wait(job);
            if (dfi && accepted && sent < 4 && !finished && job.resp != RESP_SLVERR)
              fail("rst_dfi_n: a write burst cut by the reset was not answered with SLVERR");
          end
          first_cycle_access(case_name);
          recover();
          small_check(case_name);
        end

        for (int point = 0; point < points; point++) begin
          realtime offset = point * (apb_length_ns + 10) * 1ns / points;
          case_name = $sformatf("%sat %0.1f ns into an APB transfer", label, offset);
          in_chaos = 1;
          for (int pc = 0; pc < 2; pc++) board[pc].chaos();
          fork
            apb_access(0, pc_reg(point % 2, REG_STATUS), 32'd0, data, result);
            begin
              realtime seen = apb_last_setup;
              while (apb_last_setup == seen) #0.1ns;
              #(offset);
              asserted_at = $realtime;
              assert_resets(dfi, noc, apb);
              #80ns;
              release_resets(dfi, noc, apb);
            end
          join
          if (apb && result == APB_ERROR) fail("rst_apb_n: the cut APB transfer ended with PSLVERR while PREADY should be low");
          if (noc && result != APB_OKAY) fail($sformatf("rst_noc_n: an APB transfer ended %s", apb_result_name(result)));
          if (dfi && result == APB_OKAY && apb_last_end > asserted_at + 3 * apb_period + 1ns)
            fail("rst_dfi_n: an APB transfer still waiting at the reset ended with OKAY");
          first_cycle_access(case_name);
          recover();
          small_check(case_name);
        end
      end
    endtask

    task reset_one(int domain, realtime offset, realtime length);
      #(offset);
      assert_resets(domain == 0, domain == 1, domain == 2);
      #(length);
      release_resets(domain == 0, domain == 1, domain == 2);
    endtask

    task test_reset_random();
      int rounds = 6;
      void'($value$plusargs("rounds=%d", rounds));
      load_library();
      for (int round = 0; round < rounds; round++) begin
        bit pick[3];
        realtime length[3];
        realtime offset[3];
        realtime longest = 0;
        do begin
          foreach (pick[i]) pick[i] = $urandom_range(0, 1);
        end while (!(pick[0] || pick[1] || pick[2]));
        case_name = $sformatf("random reset %0d: %s", round, reset_label(pick[0], pick[1], pick[2]));
        chaos_start();
        #($urandom_range(100, 2000) * 1ns);
        foreach (pick[i]) begin
          length[i] = ($urandom_range(0, 2) == 0) ? 80ns : $urandom_range(80, 300) * 1ns + $urandom_range(0, 999) * 1ps;
          offset[i] = $urandom_range(0, 60) * 1ns + $urandom_range(0, 999) * 1ps;
          if (pick[i] && offset[i] + length[i] > longest) longest = offset[i] + length[i];
        end
        fork
          if (pick[0]) reset_one(0, offset[0], length[0]);
          if (pick[1]) reset_one(1, offset[1], length[1]);
          if (pick[2]) reset_one(2, offset[2], length[2]);
        join
        #($urandom_range(0, 500) * 1ns);
        recover();
        small_check(case_name);
      end
    endtask

    // MIXED TRAFFIC WITH PREDICTION
    function timing_t random_timing();
      timing_t value;
      value.trcd = $urandom_range(0, 8);
      value.trp = $urandom_range(1, 8);
      value.tras = $urandom_range(2, 20);
      value.trrd = $urandom_range(0, 5);
      value.tccd = $urandom_range(0, 3);
      value.tfaw = $urandom_range(0, 16);
      value.twr = $urandom_range(1, 10);
      value.trtp = $urandom_range(1, 6);
      value.twtr = $urandom_range(1, 6);
      value.trtw = $urandom_range(1, 10);
      value.tmrd = $urandom_range(1, 8);
      value.twl = $urandom_range(4, 9);
      value.trfc = $urandom_range(8, 80);
      return value;
    endfunction

    task test_mixed();
      int batches = 5;
      void'($value$plusargs("batches=%d", batches));
      for (int pc = 0; pc < 2; pc++) begin
        fill_tile(pc, 0, 0, 128);
        fill_tile(pc, 1, 0, 128);
        load_random_rows(pc, 0, 256);
      end
      load_library();
      for (int batch = 0; batch < batches; batch++) begin
        int result_descs[2][$];
        case_name = $sformatf("mixed batch %0d", batch);
        write_timing(random_timing());
        sch_traffic_pct = '{$urandom_range(0, 30), $urandom_range(0, 30)};
        axi_rready_pct = $urandom_range(20, 100);
        axi_bready_pct = $urandom_range(20, 100);
        axi_wvalid_pct = $urandom_range(20, 100);
        for (int pc = 0; pc < 2; pc++) begin
          int count = $urandom_range(2, 6);
          for (int i = 0; i < count; i++) begin
            bit results = (result_descs[pc].size() < 2) ? $urandom_range(0, 1) : 0;
            push_desc(pc, descriptor(library_entry[$urandom_range(0, library_entry.size() - 1)], $urandom_range(0, 255),
                                     $urandom_range(1, 3), $urandom_range(0, 1), results, $urandom_range(0, 65535)), 0);
            if (results) result_descs[pc].push_back(last_desc(pc));
          end
        end
        set_run(2'b11);
        fork
          yield_driver(0, 2, 20, 200);
          yield_driver(1, 2, 20, 200);
        join
        wait_idle(3);
        for (int pc = 0; pc < 2; pc++) begin
          foreach (result_descs[pc][i]) check_results(pc, result_descs[pc][i], 16);
          release_halves(pc, 2'b11);
        end
      end
      sch_traffic_pct = '{0, 0};
    endtask

    // START HOLD
    bit stream_stop = 0;
    bit stream_until_start = 0;  // send no burst once the first ACT is seen
    bit stream_busy = 0;
    int stream_wanted = RESP_OKAY;
    int stream_sent = 0;
    axi_job stream_jobs[$];
    bit start_seen = 0;
    realtime act_seen_at = -1;
    realtime fence_seen_at = -1;

    // Back-to-back bursts on the W channel, at most four of them open. A row-list burst covers beats 8 to 31 only,
    // because any 32 lines in a row would alias onto beat 0.
    task write_stream(int pc, int region);
      int first_lines[$];
      int length = 32;
      if (region == REGION_ROWS) begin
        first_lines = '{8};
        length = 24;
      end else begin
        first_lines = '{0, 32, 64, 96};
      end
      stream_busy = 1;
      stream_sent = 0;
      stream_jobs.delete();
      while (!stream_stop && !(stream_until_start && start_seen)) begin
        while (stream_jobs.size() > 0 && stream_jobs[0].done) void'(stream_jobs.pop_front());
        if (stream_jobs.size() < 4) begin
          logic [255:0] beats[$];
          repeat (length) beats.push_back(random_line());
          host_write(pc, region, first_lines[stream_sent % first_lines.size()], beats, 0, stream_wanted);
          stream_jobs.push_back(last_job);
          stream_sent++;
        end else begin
          @(posedge clk_noc);
        end
      end
      foreach (stream_jobs[i]) axi_wait(stream_jobs[i]);
      stream_busy = 0;
    endtask

    function int stream_open();
      int count = 0;
      foreach (stream_jobs[i]) if (!stream_jobs[i].done) count++;
      return count;
    endfunction

    // Edge times of the first fence_req and the first sequencer ACT, as the monitor sees them
    task watch_start(int pc, realtime limit);
      int acts = act_count[pc];
      realtime start = $realtime;
      realtime edge_time;
      act_seen_at = -1;
      fence_seen_at = -1;
      start_seen = 0;
      while (act_seen_at < 0 && $realtime - start < limit) begin
        @(posedge clk_dfi);
        edge_time = $realtime;
        #0.05ns;
        if (fence_seen_at < 0 && seen_fence_req[pc]) fence_seen_at = edge_time;
        if (act_count[pc] != acts) begin
          act_seen_at = edge_time;
          start_seen = 1;
        end
      end
    endtask

    task wait_answer(axi_job job, realtime limit, output realtime answered);
      realtime start = $realtime;
      answered = -1;
      while (!job.done && $realtime - start < limit) begin
        @(posedge clk_noc);
        answered = $realtime;
        #0.05ns;
      end
      if (!job.done) fail($sformatf("AXI %s: no response within %0t", job.what, limit));
    endtask

    // Cycles from the push's write response to the rise of fence_req and to the first ACT, with a stream of writes to
    // region (or none for region -1) running from 1,000 cycles before the push until the descriptor has ended. With
    // queued set, an empty descriptor goes first and the measured one right behind it. The fence then starts the
    // measured one in Next straight after the empty one ends, with no entry sequence in front that could hide a hold.
    int start_hold_empty_address = 32;

    task start_delay(int pc, int region, int tag, bit queued, output real fence_delay, output real act_delay);
      axi_job push;
      realtime answered;
      realtime start;
      int done_before;
      int open_at_start = 0;
      string label = (region < 0) ? "no stream" : {region_names[region], " stream"};

      if (queued) label = {label, " behind an empty descriptor"};
      fence_delay = -1;
      act_delay = -1;
      read_done_count(pc, done_before);
      wait_cycles(100);
      if (seen_fence_req[pc]) fail($sformatf("pc%0d: fence_req high before the push", pc));
      if (region >= 0) begin
        stream_stop = 0;
        stream_wanted = (region == REGION_ROWS) ? RESP_EITHER : RESP_OKAY;
        start_seen = 0;

        // The tile B bursts still open at the start write every line of the half once, so each beat taken after
        // the start is the last one to its line when a later descriptor sends the half out.
        stream_until_start = region == REGION_TILE_B;
        fork
          write_stream(pc, region);
        join_none
        wait_cycles(1000);
      end

      fork
        watch_start(pc, 40us);
      join_none
      #0.01ns;
      if (queued) begin
        push_desc(pc, descriptor(start_hold_empty_address, 0, 1, 0, 0, tag - 1), 0);
        push = last_job;
        push_desc(pc, descriptor(0, 0, 1, 0, 0, tag), 0);
      end else begin
        push_desc(pc, descriptor(0, 0, 1, 0, 0, tag), 0);
        push = last_job;
      end
      wait_answer(push, 20us, answered);

      start = $realtime;
      while (act_seen_at < 0 && $realtime - start < 5000 * dfi_period) @(posedge clk_dfi);
      if (region >= 0 && act_seen_at >= 0) begin
        open_at_start = stream_open();
        if (open_at_start < 2)
          fail($sformatf("pc%0d: only %0d %s bursts were open at the first ACT", pc, open_at_start, region_names[region]));
        while ((board[pc].commands_left() != 0 || seen_fence_req[pc]) && $realtime - start < 20us) @(posedge clk_dfi);
        if (region == REGION_TILE_B && stream_open() == 0)
          fail($sformatf("pc%0d: the tile B stream had run dry before the sequencer let go", pc));

        // Row-list bursts sent once the sequencer has let go meet no descriptor and must land
        if (region == REGION_ROWS) begin
          int margin_from = stream_sent;
          stream_wanted = RESP_OKAY;
          while (stream_sent < margin_from + 8) @(posedge clk_noc);
        end
      end
      stream_stop = 1;
      while (stream_busy) @(posedge clk_noc);
      stream_until_start = 0;
      start = $realtime;
      while (act_seen_at < 0 && $realtime - start < 20us) @(posedge clk_dfi);
      wait_idle(1 << pc);
      check_done_count(pc, done_before, queued ? 2 : 1, tag);

      if (act_seen_at < 0 || fence_seen_at < 0 || answered < 0) begin
        fail($sformatf("pc%0d, %s: the descriptor never raised fence_req or issued its ACT", pc, label));
        return;
      end
      fence_delay = (fence_seen_at - answered) / dfi_period;
      act_delay = (act_seen_at - answered) / dfi_period;
      note($sformatf("pc%0d, %s: push answered at %0.1f ns, fence_req at %0.1f ns, first ACT at %0.1f ns: %0.1f and %0.1f cycles after the answer",
                     pc, label, answered, fence_seen_at, act_seen_at, fence_delay, act_delay));
      if (region >= 0) note($sformatf("pc%0d, %s: %0d bursts, %0d of them open at the first ACT", pc, label, stream_sent, open_at_start));
    endtask

    int stream_regions[2] = '{REGION_TILE_B, REGION_ROWS};

    // A row-list beat still being written holds the ACT's row read for up to 10 cycles. The answer and the port
    // events are seen on different clocks, so two more cycles cover the crossing of the response and the sampling.
    function void judge_start(int pc, int region, bit queued, string event_name, real delay, real idle_delay);
      string setting = $sformatf("pc%0d with a %s stream", pc, region_names[region]);
      if (queued) setting = {setting, " behind an empty descriptor"};
      if (delay > idle_delay + 12.0)
        fail($sformatf("%s: %s came %0.1f cycles after the push was answered, %0.1f without, more than 12 cycles later",
                       setting, event_name, delay, idle_delay));
      else
        note($sformatf("%s: %s %0.1f cycles after the answer, %0.1f without (%0.1f over)", setting, event_name, delay,
                       idle_delay, delay - idle_delay));
    endfunction

    task test_start_hold();
      timing_t value = timing_reset();
      real idle_fence;
      real idle_act;
      real fence_delay;
      real act_delay;
      real idle_fences[$];

      case_name = "start hold setup";
      value.trcd = 2;
      value.trp = 2;
      value.tras = 3;
      value.tfaw = 3;
      value.twr = 2;
      value.tmrd = 2;
      value.trfc = 8;
      write_timing(value);
      for (int pc = 0; pc < 2; pc++) begin
        sch_ack_delay[pc] = 1;
        load_rows(pc, 0, '{random_row_address()});
        fill_tile(pc, 0, 0, 8);
        load_kernel(pc, 0, '{mi_act(), mi_wr(8, 0, 0), mi_pre(), mi_end()});
        load_kernel(pc, 16, '{mi_act(), mi_wr(128, 0, 0), mi_pre(), mi_end()});
        load_kernel(pc, start_hold_empty_address, '{mi_end()});
      end
      set_run(2'b11);

      for (int pc = 0; pc < 2; pc++) begin
        foreach (stream_regions[i]) begin
          for (int queued = 0; queued < 2; queued++) begin
            int region = stream_regions[i];
            int tag = 16'h800 + 16'h40 * pc + 16'h10 * i + 4 * queued + 1;
            string setting = "";
            if (queued) setting = " behind an empty descriptor";
            case_name = $sformatf("pc%0d descriptor start without a write stream%s", pc, setting);
            start_delay(pc, -1, tag, queued, idle_fence, idle_act);
            if (idle_fence >= 0) idle_fences.push_back(idle_fence);
            case_name = $sformatf("pc%0d descriptor start during a %s stream%s", pc, region_names[region], setting);
            start_delay(pc, region, tag + 2, queued, fence_delay, act_delay);
            if (idle_fence < 0 || fence_delay < 0) continue;
            judge_start(pc, region, queued, "fence_req", fence_delay, idle_fence);
            judge_start(pc, region, queued, "the first ACT", act_delay, idle_act);

            if (region == REGION_TILE_B) begin
              case_name = $sformatf("pc%0d tile B after the stream", pc);
              push_desc(pc, descriptor(16, 0, 1, 1, 0, 16'h8F0 + pc));
              wait_idle(1 << pc);
            end
          end
        end
      end
      for (int pc = 0; pc < 2; pc++) sch_ack_delay[pc] = -1;

      // Without a stream only the crossings of the push and its response differ from round to round, so the
      // references themselves must agree. A hold left by earlier writes would otherwise hide in them.
      case_name = "descriptor start without a write stream";
      if (idle_fences.size() > 0) begin
        real earliest = idle_fences.min()[0];
        real latest = idle_fences.max()[0];
        if (latest - earliest > 3.0)
          fail($sformatf("without a stream fence_req rose %0.1f to %0.1f cycles after the push was answered, more than 3 cycles apart",
                         earliest, latest));
        else
          note($sformatf("without a stream fence_req rose %0.1f to %0.1f cycles after the push was answered", earliest, latest));
      end
    endtask

    // ROW LIST WRITTEN NEXT TO A PUSH
    typedef enum {ROWS_IDLE, ROWS_BUSY, ROWS_AFTER_PUSH} rows_round_t;
    int rows_before_push_rounds = 40;
    int rows_after_push_delays = 41;  // 0 to 40 clk_noc cycles
    int rows_after_push_sweeps = 3;

    task wait_pc_idle(int pc, realtime limit, output bit idle);
      realtime start = $realtime;
      while ((board[pc].commands_left() != 0 || seen_fence_req[pc]) && $realtime - start < limit) @(posedge clk_dfi);
      idle = board[pc].commands_left() == 0 && !seen_fence_req[pc];
    endtask

    // A busy round sends its beat once the ACT of a 512-WR descriptor is out. That descriptor owns the row list
    // from its start to its end, and the beat is judged within a few crossing cycles, so the beat is refused and
    // the descriptor pushed behind it activates the old entry. An idle round starts with fence_req low, when no
    // descriptor owns the row list, so its beat lands and the push must see the new entry.
    //
    // An after-push round sends its beat a swept number of clk_noc cycles behind the push, so that some beats are
    // judged just before the start and are still being written when the descriptor asks for its row. The beat keeps
    // the row of the descriptor's entry and changes the other seven, so the ACT row is known whichever way the beat
    // goes. Only a beat answered with OKAY goes into the shadow.
    task rows_before_push(int pc);
      int short_address = 40;
      int long_address = 48;
      rows_round_t rounds[$];
      int delays[$];
      int done_before;
      int descriptors = 0;
      int rounds_done = 0;
      int busy_count = 0;
      int okay_count = 0;
      int refused_count = 0;
      int tag = 0;
      bit idle;

      case_name = $sformatf("pc%0d row list next to a push: setup", pc);
      sch_ack_delay[pc] = 0;
      fill_tile(pc, 0, 0, 8);
      load_random_rows(pc, 0, 256);
      load_kernel(pc, short_address, '{mi_act(), mi_wr(1, 0, 0), mi_pre(), mi_end()});
      load_kernel(pc, long_address, '{mi_act(), mi_setl(0, 63), mi_wr(8, 0, 0), mi_loop(0, long_address + 2), mi_pre(),
                                      mi_end()});
      wait_pc_idle(pc, 10us, idle);
      read_done_count(pc, done_before);
      for (int round = 0; round < rows_before_push_rounds; round++) begin
        rounds.push_back((round % 4 == 3) ? ROWS_BUSY : ROWS_IDLE);
        if (round % 4 == 3) busy_count++;
      end
      for (int sweep = 0; sweep < rows_after_push_sweeps; sweep++) begin
        for (int delay = 0; delay < rows_after_push_delays; delay++) begin
          rounds.push_back(ROWS_AFTER_PUSH);
          delays.push_back(delay);
        end
      end
      rounds.shuffle();

      foreach (rounds[round]) begin
        rows_round_t kind = rounds[round];
        int beat = $urandom_range(0, 31);
        int gap = $urandom_range(0, 3);
        int delay = 0;
        logic [255:0] data = board[pc].rows[beat];
        logic [14:0] old_row = board[pc].row_entry(8 * beat + 7);
        logic [14:0] new_row;
        int changed = (kind == ROWS_AFTER_PUSH) ? 7 : 8;
        axi_job rows_job;
        axi_job push_job;

        if (kind == ROWS_AFTER_PUSH) begin
          delay = delays.pop_front();
          case_name = $sformatf("pc%0d row list after a push: round %0d, entries %0d to %0d, delay %0d", pc, round,
                                8 * beat, 8 * beat + 7, delay);
        end else begin
          string state = (kind == ROWS_BUSY) ? "descriptor running" : "idle";
          case_name = $sformatf("pc%0d row list right before a push: round %0d, %s, entries %0d to %0d, gap %0d", pc,
                                round, state, 8 * beat, 8 * beat + 7, gap);
        end
        if (kind == ROWS_BUSY) begin
          int acts = act_count[pc];
          realtime start = $realtime;
          tag = 16'hA00 + 16'h100 * pc + 2 * round;
          push_desc(pc, descriptor(long_address, $urandom_range(0, 255), 1, 0, 0, tag));
          descriptors++;
          while (act_count[pc] == acts && $realtime - start < 10us) @(posedge clk_dfi);
          if (act_count[pc] == acts) begin
            fail($sformatf("pc%0d: the 512-WR descriptor issued no ACT", pc));
            break;
          end
        end

        for (int k = 0; k < changed; k++) begin
          logic [14:0] row;
          do row = random_row_address(); while (row == data[32 * k +: 15]);
          data[32 * k +: 32] = {17'($urandom), row};
        end
        if (kind == ROWS_AFTER_PUSH) data[32 * 7 + 15 +: 17] = 17'($urandom);
        new_row = data[32 * 7 +: 15];
        tag = 16'hA01 + 16'h100 * pc + 2 * round;

        // The two beats go out in the round's order on W, and neither waits for a response
        @(posedge clk_noc);
        if (kind == ROWS_AFTER_PUSH) begin
          push_desc(pc, descriptor(short_address, 8 * beat + 7, 1, 0, 0, tag), 0);
          push_job = last_job;
          repeat (delay) @(posedge clk_noc);
          host_write(pc, REGION_ROWS, beat, '{data}, 0, RESP_EITHER);
          rows_job = last_job;
        end else begin
          host_write(pc, REGION_ROWS, beat, '{data}, 0, (kind == ROWS_BUSY) ? RESP_SLVERR : RESP_OKAY);
          rows_job = last_job;
          repeat (gap) @(posedge clk_noc);
          push_desc(pc, descriptor(short_address, 8 * beat + 7, 1, 0, 0, tag), 0);
          push_job = last_job;
        end
        descriptors++;
        if (kind != ROWS_AFTER_PUSH && board[pc].row_entry(8 * beat + 7) != ((kind == ROWS_BUSY) ? old_row : new_row))
          fail($sformatf("bench: pc%0d entry %0d not predicted as the %s row", pc, 8 * beat + 7,
                         (kind == ROWS_BUSY) ? "old" : "new"));

        axi_wait(rows_job);
        axi_wait(push_job);
        if (kind == ROWS_AFTER_PUSH && rows_job.done && !rows_job.lost) begin
          if (rows_job.resp == RESP_OKAY) begin
            board[pc].write_rows(beat, data);
            okay_count++;
          end else begin
            refused_count++;
          end
        end
        wait_pc_idle(pc, 10us, idle);
        if (!board[pc].enabled) break;
        if (!idle) begin
          fail($sformatf("pc%0d: %0d predicted commands still due and fence_req %0d 10 us after the push", pc,
                         board[pc].commands_left(), seen_fence_req[pc]));
          break;
        end
        rounds_done++;
      end

      if (board[pc].enabled && board[pc].commands_left() == 0) check_done_count(pc, done_before, descriptors, tag);
      note($sformatf("pc%0d: %0d of %0d rounds done (%0d with a descriptor running, %0d with the beat after the push), %0d descriptors",
                     pc, rounds_done, rounds.size(), busy_count, rows_after_push_sweeps * rows_after_push_delays,
                     descriptors));
      note($sformatf("pc%0d: row-list beats after a push: %0d OKAY, %0d SLVERR", pc, okay_count, refused_count));

      // Both answers are needed, or the sweep never reached the start
      if (rounds_done == rounds.size() && (okay_count == 0 || refused_count == 0)) begin
        string answer = (okay_count == 0) ? "SLVERR" : "OKAY";
        fail($sformatf("pc%0d: the row-list beats after a push were all answered %s", pc, answer));
      end
      sch_ack_delay[pc] = -1;
    endtask

    task test_rows_before_push();
      timing_t value = timing_reset();

      case_name = "row list right before a push: timing";
      value.trcd = 2;
      value.trp = 2;
      value.tras = 3;
      value.trrd = 1;
      value.tfaw = 3;
      value.twr = 2;
      value.trtp = 1;
      value.twtr = 1;
      value.trtw = 2;
      value.tmrd = 2;
      value.trfc = 8;
      write_timing(value);
      set_run(2'b11);
      for (int pc = 0; pc < 2; pc++) rows_before_push(pc);
    endtask

    // RESULT READS DURING A DESCRIPTOR
    int result_reads_open = 8;
    int result_singles_per_round = 8;
    int result_burst_beats = 8;

    function real read_cycles(axi_job job);
      if (job.got_time.size() == 0) return -1;
      return (job.got_time[0] - job.accepted_at) / dfi_period;
    endfunction

    // The AXI read port takes one burst at a time, so single-beat reads are sent back to back with up to
    // result_reads_open of them queued in the host, and an AR follows the R of the read before by a few cycles. Only
    // the beats of one burst reach the result buffer right behind each other.
    task dense_result_reads(int pc, int half, int first, int count, output axi_job jobs[$]);
      int open;
      jobs.delete();
      for (int i = 0; i < count; i++) begin
        do begin
          open = 0;
          foreach (jobs[j]) if (!jobs[j].done) open++;
          if (open >= result_reads_open) @(posedge clk_noc);
        end while (open >= result_reads_open);
        read_results(pc, half, (first + i) % 32, 1, 0);
        jobs.push_back(last_job);
      end
    endtask

    task result_round(int pc, int half, int first, output axi_job jobs[$]);
      dense_result_reads(pc, half, first, result_singles_per_round, jobs);
      read_results(pc, half, (first + result_singles_per_round) % 32, result_burst_beats, 0);
      jobs.push_back(last_job);
      foreach (jobs[j]) axi_wait(jobs[j]);
    endtask

    // Reads are answered in order. A beat that the sequencer does not delay is answered by the later of two times:
    // its AR plus the idle latency, and the answer before it plus the longest idle spacing (between single-beat reads,
    // or between the beats of one burst). The wait is what comes on top.
    task judge_result_reads(int pc, axi_job jobs[$], real idle_latency, real single_spacing, real beat_spacing,
                            inout real longest, inout realtime previous_answer);
      foreach (jobs[i]) begin
        if (jobs[i].got_time.size() != jobs[i].len + 1) begin
          fail($sformatf("pc%0d: %s got %0d of %0d beats", pc, jobs[i].what, jobs[i].got_time.size(), jobs[i].len + 1));
          previous_answer = -1;
          continue;
        end
        foreach (jobs[i].got_time[beat]) begin
          realtime due = jobs[i].accepted_at + idle_latency * dfi_period;
          real spacing = (beat == 0) ? single_spacing : beat_spacing;
          real waited;
          if (previous_answer >= 0 && previous_answer + spacing * dfi_period > due) due = previous_answer + spacing * dfi_period;
          waited = (jobs[i].got_time[beat] - due) / dfi_period;
          if (waited > longest) longest = waited;
          if (verbose)
            $display("RESULT READ %s beat %0d AR %0.1f R %0.1f due %0.1f wait %0.1f", jobs[i].what, beat,
                     jobs[i].accepted_at, jobs[i].got_time[beat], due, waited);

          // Each beat may wait 31 cycles behind the result writes. The two crossings of the request and the
          // response, and the sampling on clk_noc, add up to three cycles over the idle figures.
          if (waited > 31.0 + 3.0)
            fail($sformatf("pc%0d: %s beat %0d waited %0.1f cycles for the result buffer (idle latency %0.1f, spacing %0.1f), bound 34",
                           pc, jobs[i].what, beat, waited, idle_latency, spacing));
          previous_answer = jobs[i].got_time[beat];
        end
      end
    endtask

    task result_reads_on(int pc);
      logic [31:0] status;
      axi_job jobs[$];
      real idle_latency;
      real single_spacing = 0;
      real beat_spacing = 0;
      real idle_longest = 0;
      real longest = 0;
      real slowest_single = 0;
      real slowest_burst = 0;
      realtime previous_answer = -1;
      int full;
      int filling;
      int reads_before;
      int done_before;
      int rounds = 0;

      case_name = $sformatf("pc%0d result half from a short descriptor", pc);
      read_done_count(pc, done_before);
      load_rows(pc, 0, '{random_row_address()});
      load_kernel(pc, 0, '{mi_act(), mi_rd(32, 0), mi_pre(), mi_end()});
      load_kernel(pc, 8, '{mi_act(), mi_setl(0, 30), mi_rd(128, 0), mi_loop(0, 10), mi_pre(), mi_end()});
      push_desc(pc, descriptor(0, 0, 1, 0, 1, 16'h900 + pc));
      full = board[pc].desc_half[last_desc(pc)];
      if (full < 0) begin
        fail($sformatf("bench: pc%0d result half not predicted", pc));
        return;
      end
      filling = 1 - full;
      wait_idle(1 << pc);
      read_status(pc, status);
      if (status[17 + 2 * full -: 2] != 2'd2)
        fail($sformatf("pc%0d: half %0d not FULL after the first descriptor, STATUS %h", pc, full, status));
      for (int line = 0; line < 32; line++)
        if (!board[pc].result_known[full][line]) fail($sformatf("bench: pc%0d half %0d line %0d not predicted", pc, full, line));

      // Idle figures
      case_name = $sformatf("pc%0d reference result reads", pc);
      wait_cycles(50);
      read_results(pc, full, 0, 1);
      idle_latency = read_cycles(last_job);
      wait_cycles(50);
      result_round(pc, full, 0, jobs);
      foreach (jobs[i]) begin
        foreach (jobs[i].got_time[beat]) begin
          if (beat > 0) begin
            real spacing = (jobs[i].got_time[beat] - jobs[i].got_time[beat - 1]) / dfi_period;
            if (spacing > beat_spacing) beat_spacing = spacing;
          end else if (i > 0 && jobs[i - 1].got_time.size() > 0) begin
            real spacing = (jobs[i].got_time[0] - jobs[i - 1].got_time[$]) / dfi_period;
            if (spacing > single_spacing) single_spacing = spacing;
          end
        end
      end
      judge_result_reads(pc, jobs, idle_latency, single_spacing, beat_spacing, idle_longest, previous_answer);
      note($sformatf("pc%0d: with the sequencer idle a result read takes %0.1f cycles, single-beat reads are answered at most %0.1f cycles apart and the beats of a burst %0.1f",
                     pc, idle_latency, single_spacing, beat_spacing));

      case_name = $sformatf("pc%0d result reads of half %0d while half %0d is written every cycle", pc, full, filling);
      reads_before = rd_count[pc];
      push_desc(pc, descriptor(8, 0, 1, 0, 1, 16'h901 + pc));

      // rd_count counts RDs on the DFI, so 40 bursts are back once read_latency and two cycles more have passed.
      begin
        realtime start = $realtime;
        while (rd_count[pc] < reads_before + 40 + read_latency + 2 && $realtime - start < 20us) @(posedge clk_dfi);
      end

      // Rounds go on until the sequencer lets go, so that some of the last 32 result writes meet a read as well
      previous_answer = -1;
      while (rounds == 0 || (seen_fence_req[pc] && rounds < 100)) begin
        result_round(pc, full, rounds, jobs);
        judge_result_reads(pc, jobs, idle_latency, single_spacing, beat_spacing, longest, previous_answer);
        foreach (jobs[i]) begin
          real taken = (jobs[i].got_time.size() > 0) ? (jobs[i].got_time[$] - jobs[i].accepted_at) / dfi_period : -1;
          if (jobs[i].len == 0 && taken > slowest_single) slowest_single = taken;
          if (jobs[i].len > 0 && taken > slowest_burst) slowest_burst = taken;
        end
        if (rounds == 0 && board[pc].commands_left() == 0)
          fail($sformatf("pc%0d: the second descriptor had ended before the first round of result reads was answered", pc));
        rounds++;
      end
      note($sformatf("pc%0d: longest wait for the result buffer %0.1f cycles (bound 34) in %0d rounds of %0d single-beat reads and one %0d-beat burst, %0.1f in the idle round",
                     pc, longest, rounds, result_singles_per_round, result_burst_beats, idle_longest));
      note($sformatf("pc%0d: slowest single-beat read %0.1f cycles from AR to R, slowest %0d-beat burst %0.1f cycles to its last beat",
                     pc, slowest_single, result_burst_beats, slowest_burst));

      case_name = $sformatf("pc%0d result half %0d after the long descriptor", pc, filling);
      wait_idle(1 << pc);
      if (rd_count[pc] != reads_before + 3968)
        fail($sformatf("pc%0d: %0d RDs from the second descriptor, expected 3968", pc, rd_count[pc] - reads_before));
      read_status(pc, status);
      if (status[17:16] != 2'd2 || status[19:18] != 2'd2)
        fail($sformatf("pc%0d: both halves must be FULL after the second descriptor, STATUS %h", pc, status));
      for (int line = 0; line < 32; line++)
        if (!board[pc].result_known[filling][line])
          fail($sformatf("bench: pc%0d half %0d line %0d not predicted", pc, filling, line));
      read_results(pc, filling, 0, 32);
      check_done_count(pc, done_before, 2, 16'h901 + pc);
      release_halves(pc, 2'b11);
    endtask

    task test_result_reads();
      read_latency = 8;
      note("PHY read latency 8 cycles (16 tCK)");
      write_timing(timing_reset());
      set_run(2'b11);
      for (int pc = 0; pc < 2; pc++) result_reads_on(pc);
    endtask

    task run(string test);
      bring_up();
      case (test)
        "workload": test_workload();
        "timing": test_timing();
        "merge": test_merge();
        "fetch": begin
          test_fetch();
          test_start_hold();
          test_rows_before_push();
        end
        "results": begin
          test_results();
          test_result_reads();
        end
        "yield": test_yield();
        "errors": test_errors();
        "reset_dfi": test_reset_dfi();
        "reset_each": test_reset_each();
        "reset_sweep": test_reset_sweep();
        "reset_random": test_reset_random();
        "mixed": test_mixed();
        "start_hold": test_start_hold();
        "rows_before_push": test_rows_before_push();
        "result_reads": test_result_reads();
        default: fail($sformatf("unknown test %s", test));
      endcase
      finish_run();
    endtask

  endclass

endpackage
