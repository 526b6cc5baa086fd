// Operand selection of the transform from the captured buffer word and a delay line.
module dft_operand (
  input  logic             clk,

  // STEP, AT E + 3
  input  logic             step_valid,
  input  logic             fresh,           // the window comes from the captured word
  input  logic [1:0]       offset,          // first sample pair of the window in the word
  input  logic [1:0]       keep,            // what the delay line stores for the stream
  input  logic [1:0]       radix_code,      // 0, 1, 2 for radix 2, 3, 5
  input  logic             pair_mode,       // span below 4: lanes share a sample pair
  input  logic             single_span,     // span 1: lanes 2l and 2l+1 share a sample
  input  logic [7:0][31:0] word,            // captured buffer word

  // OPERANDS, AT E + 4
  output logic [3:0][15:0] operand_a,       // I
  output logic [3:0][15:0] operand_b,       // Q
  output logic [3:0][16:0] operand_sum      // I + Q
);

  localparam logic [1:0] KEEP_WINDOW = 2'd0;
  localparam logic [1:0] KEEP_UPPER = 2'd1;
  localparam logic [1:0] KEEP_NEXT_PAIR = 2'd2;

  // DELAY LINE
  // A stream comes back every radix steps, so an entry is read at the stream's next step. It
  // keeps the samples that follow in the word, or the same window for the next output.
  logic [2:0][3:0][31:0] delay;
  logic [3:0][31:0] tap;

  assign tap = radix_code == 2'd0 ? delay[1] : delay[2];

  // WINDOW
  logic [3:0][31:0] window;
  logic [3:0][31:0] stored;

  always_comb begin
    for (int sample = 0; sample < 4; sample++) begin
      window[sample] = fresh ? word[3'(2 * offset + sample)] : tap[sample];
    end

    case (keep)
      KEEP_WINDOW: stored = window;
      KEEP_UPPER: stored = word[7:4];
      KEEP_NEXT_PAIR: stored = {window[3:2], window[3:2]};
      default: stored = window;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      delay <= {delay[1:0], stored};
    end
  end

  // LANE OPERANDS
  logic [3:0][31:0] sample;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!pair_mode) begin
        sample[lane] = window[lane];
      end else if (single_span) begin
        sample[lane] = window[lane / 2];
      end else begin
        sample[lane] = window[lane % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      operand_a[lane] <= sample[lane][15:0];
      operand_b[lane] <= sample[lane][31:16];
      operand_sum[lane] <= 17'($signed(sample[lane][15:0])) + 17'($signed(sample[lane][31:16]));
    end
  end

endmodule
