`timescale 1ns / 1ps

module apb_host (
  input logic clk,
  input logic rst_n,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr
);
  import pseq_tb_pkg::*;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // One transfer at a time from the request queue. rst_apb_n ends it early, since the slave then drops PREADY.
  initial begin
    forever begin
      automatic apb_request request;
      automatic int waited = 0;
      @(posedge clk);
      if (apb_queue.size() == 0 || !rst_n) continue;
      request = apb_queue.pop_front();
      apb_active = 1;
      #1;
      apb_last_setup = $realtime;
      psel = 1;
      penable = 0;
      pwrite = request.write;
      paddr = request.address;
      pwdata = request.write ? request.data : 32'($urandom);
      @(posedge clk);
      if (!rst_n) request.result = APB_ABORTED;
      else begin
        #1;
        penable = 1;
        forever begin
          @(posedge clk);
          if (!rst_n) begin
            request.result = APB_ABORTED;
            break;
          end
          if (pready) begin
            apb_last_end = $realtime;
            apb_last_edges = waited + 2;
            request.read_data = prdata;
            request.result = pslverr ? APB_ERROR : APB_OKAY;
            break;
          end
          waited++;
          if (waited > 400) begin
            fail($sformatf("APB: no PREADY within 400 pclk cycles at address %h", request.address));
            break;
          end
        end
      end
      #1;
      psel = 0;
      penable = 0;
      apb_transfers++;
      request.done = 1;
      apb_active = 0;
    end
  end

endmodule
