`timescale 1ns / 1ps

// RULES OF THE SEVEN REGIONAL CLOCK-GATE ENABLES (doc/spec.rst, Clock gates)
// The enables are not ports, so these rules look inside the design, which the design's bench may not do: the sign-off
// command's design check fails a bench that names dut's insides (bench/inside), and gatesim runs the design's bench on
// netlists. This file is therefore an extra bench of the same top (the design's bench files and this one), for the
// coverage and mutants checks only; runs/bench_checks.rst gives its [[extra_bench]] entry.
//
// The checker is bound into the kit's ICG cell, which every gate wrapper holds (doc/spec.rst: "the kit's ICG behind the
// wrapper pseq_clock_gate"), so it finds the gates both in the RTL and in the flattened form that the mutants check
// simulates. It acts only in the seven clk_dfi gates, which it knows by their fixed instance names, and reads the reset
// levels and the quiet-window mark from the bench's package.
//
// Rule 1: "Each enable flop is set while its domain's reset or any synchronized peer reset is asserted." Checked while
// the port reset has been low for the last few clk_dfi edges, which leaves room for the synchronizers and the enable
// flop: 2 edges for rst_dfi_n, whose synchronizer asserts at once, and 5 for rst_noc_n and rst_apb_n, which reach clk_dfi
// through a two-stage pseq_sync. The synchronized resets end later than the ports, so the check is a subset of the rule.
//
// Rule 2: with no traffic the regional gates are closed (doc/spec.rst, Power; test plan: "idle window with the gates
// closed", run workload). The design's bench raises gates_closed_expected in the quiet window of the workload run, once
// every enable condition of the gate table has been false for a while; every enable must then be low.
package pseq_gate_rules_pkg;
  int found = 0;
  bit counted = 0;
endpackage

module pseq_gate_rule (
  input wire clk,
  input wire ena
);
  import pseq_tb_pkg::*;

  string gates[7] = '{"u_cg_intake", "u_cg_pc0_fetch", "u_cg_pc0_tracker", "u_cg_pc0_tile", "u_cg_pc1_fetch",
                      "u_cg_pc1_tracker", "u_cg_pc1_tile"};
  string gate = "";
  int dfi_low = 0;
  int noc_low = 0;
  int apb_low = 0;
  int reported = 0;

  function automatic bit holds(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    string where = $sformatf("%m");
    foreach (gates[i]) if (holds(where, {gates[i], "."}) || holds(where, {gates[i], "\\."})) gate = gates[i];
    if (gate != "") pseq_gate_rules_pkg::found++;
    #100ns;
    if (!pseq_gate_rules_pkg::counted && pseq_gate_rules_pkg::found != 7)
      fail($sformatf("gate rules: bound into %0d of the seven clk_dfi gates", pseq_gate_rules_pkg::found));
    pseq_gate_rules_pkg::counted = 1;
  end

  always @(posedge clk) begin
    if (gate != "") begin
      dfi_low = rst_dfi_n ? 0 : dfi_low + 1;
      noc_low = rst_noc_n ? 0 : noc_low + 1;
      apb_low = rst_apb_n ? 0 : apb_low + 1;
      if (reported < 5 && (dfi_low > 2 || noc_low > 5 || apb_low > 5) && ena !== 1'b1) begin
        fail($sformatf("gate rule 1: %s enable is %b with rst_dfi_n low for %0d, rst_noc_n for %0d, rst_apb_n for %0d clk_dfi edges",
                       gate, ena, dfi_low, noc_low, apb_low));
        reported++;
      end
      if (reported < 5 && gates_closed_expected && ena !== 1'b0) begin
        fail($sformatf("gate rule 2: %s enable is %b in the quiet window of the workload, with no traffic", gate, ena));
        reported++;
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R pseq_gate_rule u_gate_rule (.clk(CLK), .ena(ENA));
