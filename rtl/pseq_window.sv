// One timing window counter of the tracker, with its part of the permit.
module pseq_window #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] window,      // register value, 0 acts as 1
  input  logic [1:0]       out_class,   // opening command in the DFI output register, per phase
  input  logic [1:0]       next_class,  // opening command entering it
  output logic             open,
  output logic             clear        // a later command may leave in the cycle after next
);

  logic [WIDTH-1:0] length;
  logic [WIDTH-1:0] count_q;
  logic [WIDTH-1:0] count_d;
  logic             opened_phase0;
  logic             opened_phase1;

  assign length = (window == '0) ? WIDTH'(1) : window;

  // COUNT
  // A phase-1 opener adds one cycle, because the later command is always
  // in phase 0. Every later load is at least the remaining count, so no
  // compare against the running value is needed.
  assign opened_phase0 = out_class[0];
  assign opened_phase1 = out_class[1];

  always_comb begin
    if (opened_phase1) begin
      count_d = length;
    end else if (opened_phase0) begin
      count_d = length - WIDTH'(1);
    end else if (count_q != '0) begin
      count_d = count_q - WIDTH'(1);
    end else begin
      count_d = '0;
    end
  end

  // After reset the window is open at its full length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= length;
    end else begin
      count_q <= count_d;
    end
  end

  assign open = count_q != '0;

  // PERMIT
  // The opener entering the DFI output register is not in the counter yet,
  // so it blocks on its own for one cycle when its window is two or more.
  assign clear = (count_d <= WIDTH'(1)) && !next_class[1] && !(next_class[0] && (length >= WIDTH'(2)));

endmodule
