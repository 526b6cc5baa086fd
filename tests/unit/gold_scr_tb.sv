// Random check of gold_scr against bit-serial LFSRs.
`timescale 1ns / 1ps
module gold_scr_tb;

  localparam int OPERATIONS = 20000;

  logic clk = 1'b0;
  logic [7:0][30:0] gold_x1;
  logic [7:0][30:0] gold_x2;
  logic sw_load = 1'b0;
  logic [2:0] sw_profile = '0;
  logic sw_step = 1'b0;
  logic [63:0] sw_bits;
  logic la_load = 1'b0;
  logic [2:0] la_profile = '0;
  logic la_req = 1'b0;
  logic la_grant;
  logic [63:0] la_bits;

  gold_scr dut (.*);

  always #0.37 clk = ~clk;

  // BIT-SERIAL REFERENCE
  // A context is x1(n .. n+30) and x2(n .. n+30), shifted one bit at a time.
  typedef struct {
    logic [30:0] x1;
    logic [30:0] x2;
    logic [63:0] bits;
    bit loaded;
  } context_t;

  function automatic context_t serial_word(context_t value);
    context_t result = value;
    for (int k = 0; k < 64; k++) begin
      logic new_x1;
      logic new_x2;
      result.bits[k] = result.x1[0] ^ result.x2[0];
      new_x1 = result.x1[3] ^ result.x1[0];
      new_x2 = result.x2[3] ^ result.x2[2] ^ result.x2[1] ^ result.x2[0];
      result.x1 = {new_x1, result.x1[30:1]};
      result.x2 = {new_x2, result.x2[30:1]};
    end
    return result;
  endfunction

  context_t sweep;
  context_t ahead;
  int errors = 0;
  int sweep_checks = 0;
  int ahead_checks = 0;
  int refused = 0;

  task automatic check(string name, logic [63:0] got, logic [63:0] expected, int operation);
    if (got !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("MISMATCH %s at operation %0d: got %h, expected %h", name, operation, got, expected);
      end
    end
  endtask

  initial begin
    int seed;
    bit expected_grant;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int profile = 0; profile < 8; profile++) begin
      gold_x1[profile] = 31'($urandom());
      gold_x2[profile] = 31'($urandom());
    end
    // Profile 0 of x1 is the 3GPP start state x1(0) = 1.
    gold_x1[0] = 31'd1;
    sweep.loaded = 0;
    ahead.loaded = 0;

    for (int operation = 0; operation < OPERATIONS; operation++) begin
      @(posedge clk);
      #0.2;
      sw_load = ($urandom_range(0, 15) == 0) || !sweep.loaded;
      sw_step = $urandom_range(0, 2) == 0;
      sw_profile = 3'($urandom());
      la_load = ($urandom_range(0, 15) == 0) || !ahead.loaded;
      la_req = $urandom_range(0, 1) == 0;
      la_profile = 3'($urandom());
      if ($urandom_range(0, 3) == 0) begin
        sw_load = 1'b0;
        sw_step = 1'b0;
      end

      #0.1;
      expected_grant = (la_load || la_req) && !(sw_load || sw_step);
      if (la_grant !== expected_grant) begin
        errors++;
        $display("MISMATCH la_grant at operation %0d", operation);
      end
      if ((la_load || la_req) && !expected_grant) begin
        refused++;
      end

      if (sw_load) begin
        sweep.x1 = gold_x1[sw_profile];
        sweep.x2 = gold_x2[sw_profile];
        sweep.loaded = 1;
        sweep = serial_word(sweep);
      end else if (sw_step) begin
        sweep = serial_word(sweep);
      end
      if (expected_grant && la_load) begin
        ahead.x1 = gold_x1[la_profile];
        ahead.x2 = gold_x2[la_profile];
        ahead.loaded = 1;
        ahead = serial_word(ahead);
      end else if (expected_grant) begin
        ahead = serial_word(ahead);
      end

      @(posedge clk);
      #0.1;
      if (sweep.loaded) begin
        check("sw_bits", sw_bits, sweep.bits, operation);
        sweep_checks++;
      end
      if (ahead.loaded) begin
        check("la_bits", la_bits, ahead.bits, operation);
        ahead_checks++;
      end
      sw_load = 1'b0;
      sw_step = 1'b0;
      la_load = 1'b0;
      la_req = 1'b0;
    end

    if (errors != 0 || refused == 0) begin
      $error("gold_scr: %0d errors, %0d refused look-ahead requests", errors, refused);
      $display("UNIT FAIL");
    end else begin
      $display("gold_scr: %0d sweep and %0d look-ahead words match, %0d look-ahead requests waited",
               sweep_checks, ahead_checks, refused);
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
