// Operand registers of the transform: the last stream word and the x_0 samples of a chunk.
module dft_operand #(
  parameter int LANES = 2
) (
  input  logic                   clk,

  // READ LANDING, AT E + 2
  input  logic [7:0][31:0]       word,             // read data at the buffer pins
  input  logic                   load_stream,      // keep the word for later steps
  input  logic                   load_low,         // x_0 pairs 0 and 1 from a half of the word
  input  logic                   load_high,        // x_0 pairs 2 and 3
  input  logic                   half_low,
  input  logic                   half_high,

  // STEP, AT E + 3
  input  logic [1:0]             stream_slot,      // sample pair of x_r in its word
  input  logic [1:0]             step_slot,        // sample pair of x_0 in the x_0 register

  // OPERANDS, AT E + 4
  output logic [LANES-1:0][15:0] operand_a,        // I of x_r
  output logic [LANES-1:0][15:0] operand_b,        // Q of x_r
  output logic [LANES-1:0][16:0] operand_sum,      // I + Q of x_r
  output logic [LANES-1:0][15:0] first_a,          // I of x_0
  output logic [LANES-1:0][15:0] first_b           // Q of x_0
);

  // REGISTERS
  logic [7:0][31:0] stream;
  logic [7:0][31:0] first;

  always_ff @(posedge clk) begin
    if (load_stream) begin
      stream <= word;
    end
    if (load_low) begin
      first[3:0] <= half_low ? word[7:4] : word[3:0];
    end
    if (load_high) begin
      first[7:4] <= half_high ? word[7:4] : word[3:0];
    end
  end

  // SELECTION
  logic [LANES-1:0][31:0] stream_sample;
  logic [LANES-1:0][31:0] first_sample;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stream_sample[lane] = stream[3'(LANES * stream_slot + lane)];
      first_sample[lane] = first[3'(LANES * step_slot + lane)];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_a[lane] <= stream_sample[lane][15:0];
      operand_b[lane] <= stream_sample[lane][31:16];
      operand_sum[lane] <= 17'($signed(stream_sample[lane][15:0]))
                           + 17'($signed(stream_sample[lane][31:16]));
      first_a[lane] <= first_sample[lane][15:0];
      first_b[lane] <= first_sample[lane][31:16];
    end
  end

endmodule
