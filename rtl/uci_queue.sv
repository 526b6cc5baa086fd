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

  // REFUSED UCI JOBS
  input  logic        refused_beats,
  input  logic        uci_decoded,
  input  logic [3:0]  uci_decoded_beats,
  input  logic        uci_drop,
  output logic        uci_drop_full,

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

  // DROP QUEUE
  // Each refused UCI job leaves a record of its first stream position and its beat count. The
  // stream counter counts every beat taken, the decoded end every beat of every decoded UCI job.
  localparam int DROPS = 4;

  logic [6:0]             stream_position;
  logic [6:0]             decoded_end;
  logic [DROPS-1:0][6:0]  drop_first;
  logic [DROPS-1:0][3:0]  drop_count;
  logic [1:0]             drop_head;
  logic [1:0]             drop_tail;
  logic [2:0]             drop_records;
  logic                   drop_done;
  logic                   uci_store;

  // A record is written a cycle after its job leaves decode, from registered copies, to keep the
  // decode logic off the record registers. Its beats are taken two cycles later at the earliest,
  // because uci_ready follows the decoded end with a cycle of its own. The queue counts as full
  // with the record in flight.
  logic       drop_in;
  logic [6:0] drop_first_in;
  logic [3:0] drop_count_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_in <= 1'b0;
    end else begin
      drop_in <= uci_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (uci_drop) begin
      drop_first_in <= decoded_end;
      drop_count_in <= uci_decoded_beats;
    end
  end

  assign uci_drop_full = drop_records == 3'(DROPS) || (drop_records == 3'(DROPS - 1) && drop_in);

  // Whether the beat at the next stream position is dropped, and is the last of its record, is
  // registered a cycle ahead, so that a taken beat only gates the writes. The record written in
  // this cycle is left out, since none of its beats can be the next one.
  logic       drop_beat;
  logic       drop_last;
  logic [6:0] next_position;
  logic [1:0] next_head;
  logic [2:0] next_records;
  logic [6:0] next_offset;

  assign drop_done = uci_take && drop_beat && drop_last;
  assign next_position = stream_position + 7'(uci_take);
  assign next_head = drop_head + 2'(drop_done);
  assign next_records = drop_records - 3'(drop_done);
  assign next_offset = next_position - drop_first[next_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_beat <= 1'b0;
      drop_last <= 1'b0;
    end else begin
      drop_beat <= refused_beats && next_records != 3'd0 && next_offset < 7'(drop_count[next_head]);
      drop_last <= next_offset == 7'(drop_count[next_head] - 4'd1);
    end
  end

  // A dropped beat is taken from the port but never written. REFUSED_BEATS gates the flag in the
  // same cycle, so that at 0 no new register reaches the write path.
  assign uci_store = uci_take && !(refused_beats && drop_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_position <= '0;
      decoded_end <= '0;
      drop_head <= '0;
      drop_tail <= '0;
      drop_records <= '0;
    end else begin
      if (uci_take) begin
        stream_position <= next_position;
      end
      if (uci_decoded) begin
        decoded_end <= decoded_end + 7'(uci_decoded_beats);
      end
      if (drop_in) begin
        drop_tail <= drop_tail + 2'd1;
      end
      if (drop_done) begin
        drop_head <= next_head;
      end
      drop_records <= next_records + 3'(drop_in);
    end
  end

  always_ff @(posedge clk) begin
    if (drop_in) begin
      drop_first[drop_tail] <= drop_first_in;
      drop_count[drop_tail] <= drop_count_in;
    end
  end

  // BUFFER
  // The write position is also kept one-hot, so the 16 entries need no address decode.
  logic [UCI_BEATS-1:0][63:0] beats;
  logic [UCI_BEATS-1:0]       write_select;
  logic [5:0]                 released;

  for (genvar entry = 0; entry < UCI_BEATS; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (uci_store && write_select[entry]) begin
        beats[entry] <= uci_data_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= UCI_BEATS'(1);
    end else if (uci_store) begin
      write_select <= {write_select[UCI_BEATS-2:0], write_select[UCI_BEATS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      uci_received <= '0;
      released <= '0;
    end else begin
      if (uci_store) begin
        uci_received <= uci_received + 6'd1;
      end
      if (uci_release) begin
        released <= uci_release_ptr;
      end
    end
  end

  // A beat taken now reaches the buffer a cycle later, so ready counts it and one more.
  // With REFUSED_BEATS ready follows the decoded beats instead of the free entries, because
  // every stored beat then has its ring position already.
  logic [5:0] occupied;
  logic [6:0] beats_open;

  assign occupied = uci_received - released + 6'(uci_take) + 6'(uci_ready);
  assign beats_open = decoded_end - stream_position - 7'(uci_take) - 7'(uci_ready);

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      uci_ready <= 1'b0;
    end else if (refused_beats) begin
      uci_ready <= 7'(beats_open - 7'd1) < 7'd64;
    end else begin
      uci_ready <= occupied < 6'(UCI_BEATS);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (6'(uci_received - released) <= 6'(UCI_BEATS)) else $error("uci_queue: ring overflow");
      assert (!drop_in || drop_records != 3'(DROPS)) else $error("uci_queue: drop queue overflow");
    end
  end

  // READ PORTS
  always_ff @(posedge clk) begin
    f2_uci_data <= beats[f2_uci_addr];
    dft_uci_data <= beats[dft_uci_addr];
  end

endmodule
