`timescale 1ns/1ps

module busy_gate_probe (
  input wire gated_clk
);

  int gate = -1;

  // The instance name is hierarchical in the RTL and escaped in a flat netlist, so the gate is
  // found by the wrapper's name anywhere in the path.
  function automatic int gate_of(string path);
    for (int g = 0; g < busy_gates_tb.ROOT_GATES; g++)
      for (int i = 0; i + busy_gates_tb.GATE_NAMES[g].len() <= path.len(); i++)
        if (path.substr(i, i + busy_gates_tb.GATE_NAMES[g].len() - 1) == busy_gates_tb.GATE_NAMES[g])
          return g;
    return -1;
  endfunction

  initial begin
    gate = gate_of($sformatf("%m"));
    if (gate >= 0)
      busy_gates_tb.gate_probes[gate]++;
  end

  always @(posedge gated_clk)
    if (gate >= 0)
      busy_gates_tb.gate_edges[gate]++;

endmodule

bind ICGx2_ASAP7_75t_R busy_gate_probe u_busy_gate_probe (.gated_clk(GCLK));
