`timescale 1ns/1ps

module uci_point_probe (
  input logic       clk,
  input logic       rst,
  input logic       uci_valid_in,
  input logic       uci_take,
  input logic       drop_beat,
  input logic       refused_beats,
  input logic [2:0] drop_records,
  input logic [6:0] drop_offset,
  input logic [5:0] uci_received,
  input logic [5:0] released,
  input logic [6:0] stream_position,
  input logic [6:0] decoded_end
);

  localparam int POINTS = 5;
  localparam int LONG_WAIT = 64;                // cycles that make a stall or an early offer

  string names [POINTS] = '{"ring_full_drop", "drop_queue_full", "stall_in_drop", "offer_before_decode",
                            "reset_in_drop"};
  bit    wanted [POINTS];
  bit    reached [POINTS];
  int    stall_run = 0;
  int    offer_run = 0;

  // A run names the points that its case must reach with +probe_NAME. Each named point counts
  // as a bench error until it is reached, so a case that misses one fails. The count starts
  // after the power-up reset, because the bench stops on any error found while reading its case.
  initial begin
    wait (ulrs_tb.monitors_on);
    for (int p = 0; p < POINTS; p++) begin
      wanted[p] = $test$plusargs({"probe_", names[p]});
      if (wanted[p]) begin
        ulrs_tb.error_count++;
        $display("probe: waiting for %s", names[p]);
      end
    end
  end

  function automatic void mark(int p);
    if (wanted[p] && !reached[p]) begin
      reached[p] = 1'b1;
      ulrs_tb.error_count--;
      $display("probe: %s reached in cycle %0d", names[p], ulrs_tb.cycle);
    end
  endfunction

  always @(posedge clk) begin
    if (rst && drop_records != 3'd0)
      mark(4);
    if (!rst) begin
      // A dropped beat taken while the ring holds 16 stored beats
      if (uci_take && drop_beat && 6'(uci_received - released) == 6'd16)
        mark(0);
      if (drop_records == 3'd4)
        mark(1);

      // The encoder idle inside the beats of a refused job
      stall_run = drop_beat && drop_offset != 7'd0 && !uci_valid_in ? stall_run + 1 : 0;
      if (stall_run >= LONG_WAIT)
        mark(2);

      // A beat offered while no decoded job owns it
      offer_run = refused_beats && uci_valid_in && decoded_end == stream_position ? offer_run + 1 : 0;
      if (offer_run >= LONG_WAIT)
        mark(3);
    end
  end

endmodule

module desc_point_probe (
  input logic clk,
  input logic rst,
  input logic d2_valid,
  input logic refused_beats,
  input logic uci_drop_full,
  input logic uci_refusal
);

  bit wanted;
  bit reached = 1'b0;

  initial begin
    wait (ulrs_tb.monitors_on);
    wanted = $test$plusargs("probe_decode_wait");
    if (wanted) begin
      ulrs_tb.error_count++;
      $display("probe: waiting for decode_wait");
    end
  end

  // A refused UCI job held at decode by a full drop queue
  always @(posedge clk)
    if (!rst && wanted && !reached && d2_valid && refused_beats && uci_drop_full && uci_refusal) begin
      reached = 1'b1;
      ulrs_tb.error_count--;
      $display("probe: decode_wait reached in cycle %0d", ulrs_tb.cycle);
    end

endmodule

bind uci_queue uci_point_probe u_uci_point_probe (
  .clk             (clk),
  .rst             (rst),
  .uci_valid_in    (uci_valid_in),
  .uci_take        (uci_take),
  .drop_beat       (drop_beat),
  .refused_beats   (refused_beats),
  .drop_records    (drop_records),
  .drop_offset     (stream_position - drop_first[drop_head]),
  .uci_received    (uci_received),
  .released        (released),
  .stream_position (stream_position),
  .decoded_end     (decoded_end)
);

bind desc_queue desc_point_probe u_desc_point_probe (
  .clk           (clk),
  .rst           (rst),
  .d2_valid      (d2_valid),
  .refused_beats (refused_beats),
  .uci_drop_full (uci_drop_full),
  .uci_refusal   (uci_refusal)
);
