// Behavioural model of the fakeram_256x64 macro for simulation.
module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [63:0]      wd_in,
  output logic [63:0]      rd_out
);

  // Two-state storage reads 0 from a word never written, so no X leaves the macro.
  bit [63:0] memory [256];
  bit [63:0] read_data;

  // A write returns the word as it was before the write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      read_data <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  assign rd_out = read_data;

endmodule
