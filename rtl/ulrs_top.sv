// Uplink reference-signal and PUCCH generator, one carrier.
module ulrs_top #(
  parameter int LANES = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // SCHEDULER
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // ENCODER
  input  logic         uci_valid,
  output logic         uci_ready,
  input  logic [63:0]  uci_data,

  // SYMBOL TIMING
  input  logic         sym_strobe,

  // IFFT
  output logic         ifft_valid,
  input  logic         ifft_ready,
  output logic [127:0] ifft_data,
  output logic [1:0]   ifft_port,
  output logic [3:0]   ifft_symbol,
  output logic         ifft_last,

  // CONFIGURATION
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

endmodule
