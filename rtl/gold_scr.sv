// Gold-sequence scrambler, 64 bits a step, with a sweep and a look-ahead context.
module gold_scr (
  input  logic             clk,

  // PROFILES
  input  logic [7:0][30:0] gold_x1,     // bit i is x1(i)
  input  logic [7:0][30:0] gold_x2,     // bit i is x2(i)

  // SWEEP CONTEXT
  input  logic             sw_load,
  input  logic [2:0]       sw_profile,
  input  logic             sw_step,
  output logic [63:0]      sw_bits,     // bit k is c(n + k)

  // LOOK-AHEAD CONTEXT
  input  logic             la_load,
  input  logic [2:0]       la_profile,
  input  logic             la_req,
  output logic             la_grant,
  output logic [63:0]      la_bits
);

  localparam int SPAN = 64 + 31;

  // Runs both recurrences from x(n .. n+30) to x(n .. n+94).
  function automatic logic [SPAN-1:0] run_x1(logic [30:0] start);
    logic [SPAN-1:0] sequence_bits;
    sequence_bits = SPAN'(start);
    for (int n = 0; n < 64; n++) begin
      sequence_bits[n + 31] = sequence_bits[n + 3] ^ sequence_bits[n];
    end
    return sequence_bits;
  endfunction

  function automatic logic [SPAN-1:0] run_x2(logic [30:0] start);
    logic [SPAN-1:0] sequence_bits;
    sequence_bits = SPAN'(start);
    for (int n = 0; n < 64; n++) begin
      sequence_bits[n + 31] = sequence_bits[n + 3] ^ sequence_bits[n + 2] ^ sequence_bits[n + 1]
                              ^ sequence_bits[n];
    end
    return sequence_bits;
  endfunction

  // CONTEXT STATE
  // Each context holds x1 and x2 from the first bit after its last output word.
  logic [30:0] sweep_x1;
  logic [30:0] sweep_x2;
  logic [30:0] ahead_x1;
  logic [30:0] ahead_x2;

  // SHARED GENERATOR
  // The sweep always wins. The look-ahead moves only in a cycle of la_grant.
  logic            sweep_move;
  logic            ahead_move;
  logic            from_profile;
  logic [2:0]      profile;
  logic [30:0]     start_x1;
  logic [30:0]     start_x2;
  logic [SPAN-1:0] next_x1;
  logic [SPAN-1:0] next_x2;

  assign sweep_move = sw_load || sw_step;
  assign la_grant = (la_load || la_req) && !sweep_move;
  assign ahead_move = la_grant;
  assign from_profile = sweep_move ? sw_load : la_load;
  assign profile = sw_load ? sw_profile : la_profile;

  always_comb begin
    if (from_profile) begin
      start_x1 = gold_x1[profile];
      start_x2 = gold_x2[profile];
    end else if (sweep_move) begin
      start_x1 = sweep_x1;
      start_x2 = sweep_x2;
    end else begin
      start_x1 = ahead_x1;
      start_x2 = ahead_x2;
    end
    next_x1 = run_x1(start_x1);
    next_x2 = run_x2(start_x2);
  end

  always_ff @(posedge clk) begin
    if (sweep_move) begin
      sweep_x1 <= next_x1[SPAN-1:64];
      sweep_x2 <= next_x2[SPAN-1:64];
      sw_bits <= next_x1[63:0] ^ next_x2[63:0];
    end
    if (ahead_move) begin
      ahead_x1 <= next_x1[SPAN-1:64];
      ahead_x2 <= next_x2[SPAN-1:64];
      la_bits <= next_x1[63:0] ^ next_x2[63:0];
    end
  end

endmodule
