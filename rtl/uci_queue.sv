// UCI beat buffer with two registered read ports.
module uci_queue
  import ulrs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,

  // ENCODER PORT
  input  logic        uci_valid,
  output logic        uci_ready,
  input  logic [63:0] uci_data,

  // RANGE TRACKING
  output logic [5:0]  uci_received,     // beats written, modulo 64
  input  logic        uci_release,
  input  logic [5:0]  uci_release_ptr,  // first beat still in use after the release

  // READ PORTS
  input  logic [3:0]  f2_uci_addr,
  output logic [63:0] f2_uci_data,
  input  logic [3:0]  dft_uci_addr,
  output logic [63:0] dft_uci_data
);

  // INPUT REGISTERS
  logic        uci_valid_in;
  logic        uci_ready_last;
  logic [63:0] uci_data_in;
  logic        uci_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      uci_valid_in <= 1'b0;
      uci_ready_last <= 1'b0;
    end else begin
      uci_valid_in <= uci_valid;
      uci_ready_last <= uci_ready;
    end
  end

  // The data register loads only with a valid beat, so that its clock stops while the port is idle.
  always_ff @(posedge clk) begin
    if (uci_valid) begin
      uci_data_in <= uci_data;
    end
  end

  assign uci_take = uci_valid_in && uci_ready_last;

  // BUFFER
  // The write position is also kept one-hot, so the 16 entries need no address decode.
  logic [UCI_BEATS-1:0][63:0] beats;
  logic [UCI_BEATS-1:0]       write_select;
  logic [5:0]                 released;

  for (genvar entry = 0; entry < UCI_BEATS; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (uci_take && write_select[entry]) begin
        beats[entry] <= uci_data_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= UCI_BEATS'(1);
    end else if (uci_take) begin
      write_select <= {write_select[UCI_BEATS-2:0], write_select[UCI_BEATS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uci_received <= '0;
      released <= '0;
    end else begin
      if (uci_take) begin
        uci_received <= uci_received + 6'd1;
      end
      if (uci_release) begin
        released <= uci_release_ptr;
      end
    end
  end

  // A beat taken now reaches the buffer a cycle later, so ready counts it and one more.
  logic [5:0] occupied;

  assign occupied = uci_received - released + 6'(uci_take) + 6'(uci_ready);

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      uci_ready <= 1'b0;
    end else begin
      uci_ready <= occupied < 6'(UCI_BEATS);
    end
  end

  // READ PORTS
  always_ff @(posedge clk) begin
    f2_uci_data <= beats[f2_uci_addr];
    dft_uci_data <= beats[dft_uci_addr];
  end

endmodule
