// Reset synchroniser giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst,
  output logic rst_early                // rst one cycle ahead
);

  logic sync_stage1;
  logic sync_stage2;

  // The first stage samples the pin directly, so the reset takes hold while the pin is still low.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_async;
    sync_stage2 <= sync_stage1;
    rst <= !sync_stage2;
  end

  // Port registers that must be idle in the first cycle of rst are cleared from this.
  assign rst_early = !sync_stage2;

endmodule
