// Pipeline registers where the intake paths meet the clock entry.
module pseq_entry (
  input  logic         clk,
  input  logic         rst_n,

  // FILL
  input  logic [1:0]   fill_valid_in,
  input  logic [1:0]   fill_region_in,
  input  logic [6:0]   fill_line_in,
  input  logic [255:0] fill_data_in,
  output logic [1:0]   fill_valid,
  output logic [1:0]   fill_region,
  output logic [6:0]   fill_line,
  output logic [255:0] fill_data,

  // VERDICTS
  input  logic [1:0]   verdict_valid_in,
  input  logic [1:0]   verdict_refused_in,
  output logic [1:0]   verdict_valid,
  output logic [1:0]   verdict_refused,

  // RESULT READ REQUESTS
  input  logic         rd_req_valid_in,
  input  logic         rd_req_pc_in,
  input  logic [5:0]   rd_req_line_in,
  output logic [1:0]   rd_req_valid,
  output logic [5:0]   rd_req_line,
  input  logic [1:0]   rd_req_ready,

  // RESULT READ RESPONSES
  input  logic [1:0]   rd_resp_valid_in,
  input  logic [1:0]   rd_resp_refused_in,
  input  logic [255:0] rd_resp_data0_in,
  input  logic [255:0] rd_resp_data1_in,
  output logic         rd_resp_valid,
  output logic         rd_resp_refused,
  output logic [255:0] rd_resp_data
);

  // FILL AND VERDICTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid      <= '0;
      verdict_valid   <= '0;
      verdict_refused <= '0;
    end else begin
      fill_valid      <= fill_valid_in;
      verdict_valid   <= verdict_valid_in;
      verdict_refused <= verdict_refused_in & verdict_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    fill_region <= fill_region_in;
    fill_line   <= fill_line_in;
    fill_data   <= fill_data_in;
  end

  // REQUEST BUFFER
  // The intake keeps at most four reads outstanding, so the buffer never
  // overflows while a channel holds its request port busy.
  logic [6:0] request_q [4];
  logic [1:0] write_ptr_q;
  logic [1:0] read_ptr_q;
  logic [2:0] count_q;
  logic       head_valid;
  logic       head_pc;
  logic       head_take;

  assign head_valid   = (count_q != '0);
  assign head_pc      = request_q[read_ptr_q][6];
  assign rd_req_line  = request_q[read_ptr_q][5:0];
  assign rd_req_valid = {head_valid && head_pc, head_valid && !head_pc};
  assign head_take    = head_valid && rd_req_ready[head_pc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (rd_req_valid_in) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (head_take) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      case ({rd_req_valid_in, head_take})
        2'b10:   count_q <= count_q + 3'd1;
        2'b01:   count_q <= count_q - 3'd1;
        default: count_q <= count_q;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req_valid_in) begin
      request_q[write_ptr_q] <= {rd_req_pc_in, rd_req_line_in};
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_resp_valid   <= 1'b0;
      rd_resp_refused <= 1'b0;
    end else begin
      rd_resp_valid   <= |rd_resp_valid_in;
      rd_resp_refused <= |(rd_resp_valid_in & rd_resp_refused_in);
    end
  end

  always_ff @(posedge clk) begin
    rd_resp_data <= rd_resp_valid_in[1] ? rd_resp_data1_in : rd_resp_data0_in;
  end

  // ASSERTIONS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_req_valid_in && count_q == 3'd4 && !head_take))
        else $error("result read request buffer overflow");
      assert (!(&rd_resp_valid_in))
        else $error("result read answers from both channels in one cycle");
    end
  end

endmodule
