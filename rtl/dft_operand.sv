// Operand registers of the transform: the last stream words and the x_0 samples of a chunk.
module dft_operand #(
  parameter int LANES = 2
) (
  input  logic                   clk,

  // READ LANDING, AT E + 2
  input  logic [7:0][31:0]       word,             // read data at the buffer pins
  input  logic                   load_stream,      // keep the word for later steps
  input  logic                   stream_target,    // register that takes it
  input  logic                   load_low,         // x_0 items 0 to 3 from a half of the word
  input  logic                   load_high,        // x_0 items 4 to 7
  input  logic                   half_low,
  input  logic                   half_high,

  // STEP, AT E + 3
  input  logic [1:0]             stream_slot,      // two lanes: sample pair of x_r in its word
  input  logic [LANES-1:0]       stream_pick,      // stream register of each lane's x_r
  input  logic [LANES-1:0][2:0]  stream_position,  // sample of each lane's x_r in it
  input  logic [1:0]             step_slot,        // step p, lane l takes item LANES p + l

  // OPERANDS, AT E + 4
  output logic [LANES-1:0][15:0] operand_a,        // I of x_r
  output logic [LANES-1:0][15:0] operand_b,        // Q of x_r
  output logic [LANES-1:0][16:0] operand_sum,      // I + Q of x_r
  output logic [LANES-1:0][15:0] first_a,          // I of x_0
  output logic [LANES-1:0][15:0] first_b           // Q of x_0
);

  // Two lanes never need a second stream word, because a pair of samples never crosses a word.
  localparam int STREAM_WORDS = LANES == 2 ? 1 : 2;

  // REGISTERS
  logic [STREAM_WORDS-1:0][7:0][31:0] stream;
  logic [7:0][31:0]                   first;

  always_ff @(posedge clk) begin
    if (load_stream) begin
      stream[STREAM_WORDS == 2 ? stream_target : 1'b0] <= word;
    end
    if (load_low) begin
      first[3:0] <= half_low ? word[7:4] : word[3:0];
    end
    if (load_high) begin
      first[7:4] <= half_high ? word[7:4] : word[3:0];
    end
  end

  // SELECTION
  // At three lanes the last step of a pass has a lane past item 7. Its item is taken modulo 8
  // here, and the engine drops that lane's result. Two lanes take an aligned pair of one word.
  logic [LANES-1:0][31:0] stream_sample;
  logic [LANES-1:0][31:0] first_sample;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] item;
      logic [2:0] position;
      item = 4'(LANES * int'(step_slot) + lane);
      position = LANES == 2 ? {stream_slot, 1'(lane)} : stream_position[lane];
      stream_sample[lane] = stream[STREAM_WORDS == 2 ? stream_pick[lane] : 1'b0][position];
      first_sample[lane] = first[item[2:0]];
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
