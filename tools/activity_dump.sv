// Dumps the netlist's nets over one window of a bench run, then ends the run.
module activity_dump;
  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("activity_dump: +dump_file needs +dump_from_ns and +dump_to_ns");
        $fatal(1);
      end
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(1, pseq_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("activity_dump: %s holds %.0f ns to %.0f ns", file, from_ns, to_ns);
      $finish;
    end
  end
endmodule
