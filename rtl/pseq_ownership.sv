// Judges host fill beats and result reads against the running descriptor.
module pseq_ownership (
  input  logic         clk,
  input  logic         clk_fetch,        // gated, loads the program copy
  input  logic         clk_tile,         // gated, loads the tile copies
  input  logic         rst_n,

  // OWNERSHIP
  input  logic         own_tile_a,
  input  logic         own_tile_b,
  input  logic         own_program,      // microkernel store and row list
  input  logic [1:0]   own_result,       // result half is OWNED

  // FILL FROM THE INTAKE
  input  logic         fill_ahead_valid, // the beat one register before fill_valid
  input  logic [1:0]   fill_ahead_region,
  input  logic         fill_valid,
  input  logic [1:0]   fill_region,
  input  logic [6:0]   fill_line,
  input  logic [255:0] fill_data,
  output logic         fill_verdict_valid,
  output logic         fill_verdict_refused,

  // FILL TO THE UNITS
  output logic         tile_fill_valid,
  output logic         tile_fill_half,
  output logic [6:0]   tile_fill_line,
  output logic         store_wr_valid,
  output logic [5:0]   store_wr_line,
  output logic         rl_wr_valid,
  output logic [4:0]   rl_wr_beat,
  output logic [255:0] tile_a_fill_data,
  output logic [255:0] tile_b_fill_data,
  output logic [255:0] program_fill_data,

  // RESULT READ FROM THE INTAKE
  input  logic         rd_req_valid,
  input  logic [5:0]   rd_req_line,
  output logic         rd_req_ready,
  output logic         rd_resp_valid,
  output logic         rd_resp_refused,
  output logic [255:0] rd_resp_data,

  // RESULT READ TO THE TILE
  output logic         tile_rd_req_valid,
  output logic [5:0]   tile_rd_req_line,
  input  logic         tile_rd_req_ready,
  input  logic         tile_rd_resp_valid,
  input  logic [255:0] tile_rd_resp_data,

  // ACTIVITY
  output logic         fetch_work,       // store or row-list write on its way
  output logic         tile_work         // tile write or result read on its way
);

  localparam logic [1:0] RegionTileA    = 2'd0;
  localparam logic [1:0] RegionTileB    = 2'd1;
  localparam logic [1:0] RegionStore    = 2'd2;
  localparam logic [1:0] RegionRowList  = 2'd3;
  localparam logic [3:0] RowListHold    = 4'd10;  // eight macro writes in the expand unit, plus its registers
  localparam logic [3:0] WriteHold      = 4'd3;

  // FILL STAGE
  logic         fill_valid_q;
  logic [1:0]   fill_region_q;
  logic [6:0]   fill_line_q;
  logic [255:0] tile_a_data_q;
  logic [255:0] tile_b_data_q;
  logic [255:0] program_data_q;
  logic         refused;
  logic         accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_region_q <= fill_region;
    fill_line_q   <= fill_line;
  end

  // Each destination has its own copy of the beat, loaded only for it and
  // placed beside its memories, so that one 256-bit bus passes the columns
  // instead of one more from this stage back to the farther tile half.
  // The copies run on their destination's gated clock. Its gate opens one
  // edge after the work term below, so that term takes the beat a register
  // ahead of this stage.
  always_ff @(posedge clk_tile) begin
    if (fill_valid && (fill_region == RegionTileA)) begin
      tile_a_data_q <= fill_data;
    end
    if (fill_valid && (fill_region == RegionTileB)) begin
      tile_b_data_q <= fill_data;
    end
  end

  always_ff @(posedge clk_fetch) begin
    if (fill_valid && fill_region[1]) begin
      program_data_q <= fill_data;
    end
  end

  always_comb begin
    case (fill_region_q)
      RegionTileA: refused = own_tile_a;
      RegionTileB: refused = own_tile_b;
      default:     refused = own_program;
    endcase
  end

  assign accepted        = fill_valid_q && !refused;
  assign tile_fill_valid = accepted && ((fill_region_q == RegionTileA) || (fill_region_q == RegionTileB));
  assign tile_fill_half  = fill_region_q[0];
  assign tile_fill_line  = fill_line_q;
  assign store_wr_valid  = accepted && (fill_region_q == RegionStore);
  assign store_wr_line   = fill_line_q[5:0];
  assign rl_wr_valid     = accepted && (fill_region_q == RegionRowList);
  assign rl_wr_beat      = fill_line_q[4:0];
  assign tile_a_fill_data  = tile_a_data_q;
  assign tile_b_fill_data  = tile_b_data_q;
  assign program_fill_data = program_data_q;

  // VERDICT
  logic verdict_valid_q;
  logic verdict_refused_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid_q   <= 1'b0;
      verdict_refused_q <= 1'b0;
    end else begin
      verdict_valid_q   <= fill_valid_q;
      verdict_refused_q <= fill_valid_q && refused;
    end
  end

  assign fill_verdict_valid   = verdict_valid_q;
  assign fill_verdict_refused = verdict_refused_q;

  // WRITES IN FLIGHT
  // The fetch and tile clocks stay on while an accepted beat is written. A
  // tile or store beat is written on the edge that registers its verdict,
  // and a row-list beat takes eight more macro writes in the expand unit,
  // whose ACT reads wait behind them.
  logic [3:0] program_hold_q;
  logic [3:0] tile_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_hold_q <= '0;
    end else if (rl_wr_valid) begin
      program_hold_q <= RowListHold;
    end else if (store_wr_valid && (program_hold_q < WriteHold)) begin
      program_hold_q <= WriteHold;
    end else if (program_hold_q != '0) begin
      program_hold_q <= program_hold_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_hold_q <= '0;
    end else if (tile_fill_valid) begin
      tile_hold_q <= WriteHold;
    end else if (tile_hold_q != '0) begin
      tile_hold_q <= tile_hold_q - 4'd1;
    end
  end

  // RESULT READ
  typedef enum logic [1:0] {
    ReadIdle,
    ReadRefuse,
    ReadRequest,
    ReadWait
  } read_state_t;

  read_state_t read_state_q;
  logic [5:0]  read_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q <= ReadIdle;
    end else begin
      case (read_state_q)
        ReadIdle: begin
          if (rd_req_valid && own_result[rd_req_line[5]]) begin
            read_state_q <= ReadRefuse;
          end else if (rd_req_valid) begin
            read_state_q <= ReadRequest;
          end
        end
        ReadRefuse: begin
          read_state_q <= ReadIdle;
        end
        ReadRequest: begin
          if (tile_rd_req_ready && tile_rd_resp_valid) begin
            read_state_q <= ReadIdle;
          end else if (tile_rd_req_ready) begin
            read_state_q <= ReadWait;
          end
        end
        default: begin
          if (tile_rd_resp_valid) begin
            read_state_q <= ReadIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_state_q == ReadIdle) begin
      read_line_q <= rd_req_line;
    end
  end

  assign rd_req_ready      = read_state_q == ReadIdle;
  assign tile_rd_req_valid = read_state_q == ReadRequest;
  assign tile_rd_req_line  = read_line_q;
  assign rd_resp_valid     = (read_state_q == ReadRefuse) ||
                             (tile_rd_resp_valid && ((read_state_q == ReadRequest) || (read_state_q == ReadWait)));
  assign rd_resp_refused   = read_state_q == ReadRefuse;
  assign rd_resp_data      = (read_state_q == ReadRefuse) ? '0 : tile_rd_resp_data;

  // ACTIVITY
  assign fetch_work = (fill_ahead_valid && fill_ahead_region[1]) ||
                      (fill_valid && fill_region[1]) || (fill_valid_q && fill_region_q[1]) ||
                      (program_hold_q != '0);
  assign tile_work  = (fill_ahead_valid && !fill_ahead_region[1]) ||
                      (fill_valid && !fill_region[1]) || (fill_valid_q && !fill_region_q[1]) ||
                      (tile_hold_q != '0) || rd_req_valid || (read_state_q != ReadIdle);

endmodule
