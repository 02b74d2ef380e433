// APB register block with the register file on clk_dfi.
module pseq_csr (
  // PCLK
  input  logic                  pclk,
  input  logic                  apb_rst_n,
  input  logic                  apb_peer_rst,     // rst_dfi_n seen on pclk
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // CLK_DFI
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  peer_rst,         // rst_apb_n seen on clk_dfi

  output logic [1:0]            cfg_run,
  output logic [5:0]            cfg_trcd,
  output logic [5:0]            cfg_trp,
  output logic [5:0]            cfg_tras,
  output logic [5:0]            cfg_trrd,
  output logic [5:0]            cfg_tccd,
  output logic [5:0]            cfg_tfaw,
  output logic [5:0]            cfg_twr,
  output logic [5:0]            cfg_trtp,
  output logic [5:0]            cfg_twtr,
  output logic [5:0]            cfg_trtw,
  output logic [5:0]            cfg_tmrd,
  output logic [3:0]            cfg_twl,
  output logic [8:0]            cfg_trfc,
  output logic [1:0][18:0]      cfg_mrs_enter,
  output logic [1:0][18:0]      cfg_mrs_exit,
  output logic [1:0][1:0]       result_release,
  output logic [1:0]            fence_errors_clear,

  input  logic [1:0]            st_running,
  input  logic [1:0]            st_fence_req,
  input  logic [1:0]            st_pim_mode,
  input  logic [1:0]            st_fence_grant,
  input  logic [1:0]            st_fence_released,
  input  logic [1:0][1:0]       st_result0,
  input  logic [1:0][1:0]       st_result1,
  input  logic [1:0][31:0]      st_done_count,
  input  logic [1:0][15:0]      st_last_tag,
  input  logic [1:0][31:0]      st_fence_errors,
  input  logic [1:0][6:0]       st_queue_level
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4551;
  localparam logic [1:0]  OWNED    = 2'd1;

  // APB SIDE
  // The address, data and direction are held from the request toggle until
  // the acknowledge returns, so clk_dfi reads them as settled data.
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_HOLD,
    APB_CHECK
  } apb_state_t;

  apb_state_t  apb_state_q;
  logic        req_q;
  logic        ack_sync;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        hold_write_q;
  logic [31:0] resp_data_q;
  logic        resp_error_q;
  logic        req_sync;
  logic        ack_q;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state_q  <= APB_IDLE;
      req_q        <= 1'b0;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      hold_addr_q  <= '0;
      hold_wdata_q <= '0;
      hold_write_q <= 1'b0;
    end else begin
      // PREADY is held until the access phase has sampled it
      if (apb_psel && apb_penable) begin
        apb_pready <= 1'b0;
      end
      // The pclk view of the clk_dfi reset lags by two edges. A transfer that
      // finds the domain in reset is held and judged again two cycles later,
      // once the view is newer than its setup, to avoid refusing a transfer
      // that starts just after the release.
      case (apb_state_q)
        APB_IDLE: begin
          if (apb_psel && !apb_pready) begin
            if (apb_peer_rst) begin
              apb_state_q <= APB_HOLD;
            end else if (ack_sync == req_q) begin
              hold_addr_q  <= apb_paddr;
              hold_wdata_q <= apb_pwdata;
              hold_write_q <= apb_pwrite;
              req_q        <= !req_q;
              apb_state_q  <= APB_WAIT;
            end
          end
        end
        APB_HOLD,
        APB_CHECK: begin
          if (!apb_peer_rst) begin
            if (ack_sync == req_q) begin
              hold_addr_q  <= apb_paddr;
              hold_wdata_q <= apb_pwdata;
              hold_write_q <= apb_pwrite;
              req_q        <= !req_q;
              apb_state_q  <= APB_WAIT;
            end
          end else if (apb_state_q == APB_CHECK) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state_q <= APB_IDLE;
          end else begin
            apb_state_q <= APB_CHECK;
          end
        end
        APB_WAIT: begin
          if (apb_peer_rst) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            apb_state_q <= APB_IDLE;
          end else if (ack_sync == req_q) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= resp_error_q;
            apb_prdata  <= resp_data_q;
            apb_state_q <= APB_IDLE;
          end
        end
      endcase

      // The clk_dfi side clears its acknowledge in reset, so the request
      // toggle restarts from zero as well.
      if (apb_peer_rst) begin
        req_q <= 1'b0;
      end
    end
  end

  pseq_sync u_sync_ack (
    .clk (pclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // HANDSHAKE ON CLK_DFI
  logic access;
  logic write;

  pseq_sync u_sync_req (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // A pclk reset clears the acknowledge while the request toggle is still on
  // its way through the synchronizer, so no access starts during it.
  assign access = (req_sync != ack_q) && !peer_rst;
  assign write  = access && hold_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n || peer_rst) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= req_sync;
    end
  end

  // ADDRESS DECODE
  logic       sel_id;
  logic       sel_ctrl;
  logic [3:0] sel_timing;
  logic       pc_space;
  logic       pc;
  logic       sel_status;
  logic       sel_release;
  logic       sel_done;
  logic       sel_tag;
  logic       sel_errors;
  logic       sel_enter;
  logic       sel_exit;
  logic       mapped;

  assign pc_space    = (hold_addr_q[11:8] == 4'h1) || (hold_addr_q[11:8] == 4'h2);
  assign pc          = hold_addr_q[9];
  assign sel_id      = (hold_addr_q == 12'h000);
  assign sel_ctrl    = (hold_addr_q == 12'h004);
  assign sel_timing  = {hold_addr_q == 12'h01C, hold_addr_q == 12'h018,
                        hold_addr_q == 12'h014, hold_addr_q == 12'h010};
  assign sel_status  = pc_space && (hold_addr_q[7:0] == 8'h00);
  assign sel_release = pc_space && (hold_addr_q[7:0] == 8'h04);
  assign sel_done    = pc_space && (hold_addr_q[7:0] == 8'h08);
  assign sel_tag     = pc_space && (hold_addr_q[7:0] == 8'h0C);
  assign sel_errors  = pc_space && (hold_addr_q[7:0] == 8'h10);
  assign sel_enter   = pc_space && (hold_addr_q[7:0] == 8'h14);
  assign sel_exit    = pc_space && (hold_addr_q[7:0] == 8'h18);
  assign mapped      = sel_id || sel_ctrl || (|sel_timing) || sel_status || sel_release || sel_done
                       || sel_tag || sel_errors || sel_enter || sel_exit;

  // WRITE CHECKS
  logic       fences_released;
  logic       timing_refused;
  logic [1:0] release_owned;
  logic       error;

  assign fences_released = &st_fence_released;
  assign timing_refused  = (|sel_timing) && (!fences_released || (sel_timing[2] && hold_wdata_q[27:24] < 4'd4));
  assign release_owned   = {hold_wdata_q[1] && st_result1[pc] == OWNED,
                            hold_wdata_q[0] && st_result0[pc] == OWNED};
  assign error           = !mapped || (hold_write_q && (timing_refused || (sel_release && |release_owned)));

  // REGISTERS
  logic [1:0]  ctrl_q;
  logic [5:0]  trcd_q;
  logic [5:0]  trp_q;
  logic [5:0]  tras_q;
  logic [5:0]  trrd_q;
  logic [5:0]  tccd_q;
  logic [5:0]  tfaw_q;
  logic [5:0]  twr_q;
  logic [5:0]  trtp_q;
  logic [5:0]  twtr_q;
  logic [5:0]  trtw_q;
  logic [5:0]  tmrd_q;
  logic [3:0]  twl_q;
  logic [8:0]  trfc_q;
  logic [18:0] mrs_enter_q [2];
  logic [18:0] mrs_exit_q [2];
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q         <= '0;
      trcd_q         <= 6'd12;
      trp_q          <= 6'd12;
      tras_q         <= 6'd29;
      trrd_q         <= 6'd2;
      tccd_q         <= 6'd1;
      tfaw_q         <= 6'd14;
      twr_q          <= 6'd14;
      trtp_q         <= 6'd4;
      twtr_q         <= 6'd4;
      trtw_q         <= 6'd6;
      tmrd_q         <= 6'd8;
      twl_q          <= 4'd4;
      trfc_q         <= 9'd298;
      mrs_enter_q[0] <= '0;
      mrs_enter_q[1] <= '0;
      mrs_exit_q[0]  <= '0;
      mrs_exit_q[1]  <= '0;
    end else if (write && !error) begin
      if (sel_ctrl) begin
        ctrl_q <= hold_wdata_q[1:0];
      end
      if (sel_timing[0]) begin
        trcd_q <= hold_wdata_q[5:0];
        trp_q  <= hold_wdata_q[13:8];
        tras_q <= hold_wdata_q[21:16];
        trrd_q <= hold_wdata_q[29:24];
      end
      if (sel_timing[1]) begin
        tccd_q <= hold_wdata_q[5:0];
        tfaw_q <= hold_wdata_q[13:8];
        twr_q  <= hold_wdata_q[21:16];
        trtp_q <= hold_wdata_q[29:24];
      end
      if (sel_timing[2]) begin
        twtr_q <= hold_wdata_q[5:0];
        trtw_q <= hold_wdata_q[13:8];
        tmrd_q <= hold_wdata_q[21:16];
        twl_q  <= hold_wdata_q[27:24];
      end
      if (sel_timing[3]) begin
        trfc_q <= hold_wdata_q[8:0];
      end
      if (sel_enter) begin
        mrs_enter_q[pc] <= hold_wdata_q[18:0];
      end
      if (sel_exit) begin
        mrs_exit_q[pc] <= hold_wdata_q[18:0];
      end
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_release     <= '0;
      fence_errors_clear <= '0;
    end else begin
      result_release     <= '0;
      fence_errors_clear <= '0;
      if (write && sel_release) begin
        result_release[pc] <= hold_wdata_q[1:0] & ~release_owned;
      end
      if (write && sel_errors) begin
        fence_errors_clear[pc] <= 1'b1;
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (1'b1)
      sel_id:        read_value = ID_VALUE;
      sel_ctrl:      read_value = {30'd0, ctrl_q};
      sel_timing[0]: read_value = {2'd0, trrd_q, 2'd0, tras_q, 2'd0, trp_q, 2'd0, trcd_q};
      sel_timing[1]: read_value = {2'd0, trtp_q, 2'd0, twr_q, 2'd0, tfaw_q, 2'd0, tccd_q};
      sel_timing[2]: read_value = {4'd0, twl_q, 2'd0, tmrd_q, 2'd0, trtw_q, 2'd0, twtr_q};
      sel_timing[3]: read_value = {23'd0, trfc_q};
      sel_status:    read_value = {12'd0, st_result1[pc], st_result0[pc], 1'b0, st_queue_level[pc],
                                   4'd0, st_fence_grant[pc], st_pim_mode[pc], st_fence_req[pc],
                                   st_running[pc]};
      sel_done:      read_value = st_done_count[pc];
      sel_tag:       read_value = {16'd0, st_last_tag[pc]};
      sel_errors:    read_value = st_fence_errors[pc];
      sel_enter:     read_value = {13'd0, mrs_enter_q[pc]};
      sel_exit:      read_value = {13'd0, mrs_exit_q[pc]};
      default:       read_value = '0;
    endcase
  end

  // The answer has no reset. A clk_dfi reset that comes after the
  // acknowledge has left must not change the data that pclk is about to take.
  always_ff @(posedge clk) begin
    if (access) begin
      resp_data_q  <= hold_write_q ? '0 : read_value;
      resp_error_q <= error;
    end
  end

  // CONFIGURATION
  assign cfg_run          = ctrl_q;
  assign cfg_trcd         = trcd_q;
  assign cfg_trp          = trp_q;
  assign cfg_tras         = tras_q;
  assign cfg_trrd         = trrd_q;
  assign cfg_tccd         = tccd_q;
  assign cfg_tfaw         = tfaw_q;
  assign cfg_twr          = twr_q;
  assign cfg_trtp         = trtp_q;
  assign cfg_twtr         = twtr_q;
  assign cfg_trtw         = trtw_q;
  assign cfg_tmrd         = tmrd_q;
  assign cfg_twl          = twl_q;
  assign cfg_trfc         = trfc_q;
  assign cfg_mrs_enter[0] = mrs_enter_q[0];
  assign cfg_mrs_enter[1] = mrs_enter_q[1];
  assign cfg_mrs_exit[0]  = mrs_exit_q[0];
  assign cfg_mrs_exit[1]  = mrs_exit_q[1];

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && !error && (|sel_timing) && !fences_released))
        else $error("timing register written while a fence is held");
    end
  end

endmodule
