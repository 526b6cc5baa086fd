// Wraps the top-level testbench and dumps the activity of the design in one window of a run.
`timescale 1ns/1ps

module activity_tb;

  ulrs_tb bench ();

  string dump_file;
  real from_ns;
  real to_ns;

  // The run ends with the window, so the dump is never switched off and holds no unknown values.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("ACTIVITY FAIL: dump_from_ns and dump_to_ns must give a window");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.3f %0.3f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
