// Scrambling and modulation of the format 3 and 4 block into the DFT buffer.
module dft_modulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        format4,
  input  logic        bpsk,
  input  logic        sf4,
  input  logic [1:0]  occ,
  input  logic [4:0]  nprb,
  input  logic [3:0]  uci_first,
  input  logic        region,           // block starts at word 24 when set

  // UCI QUEUE
  output logic [3:0]  uci_addr,
  input  logic [63:0] uci_data,

  // GOLD STREAM B LOOK-AHEAD
  output logic        la_load,
  output logic        la_req,
  input  logic        la_grant,
  input  logic [63:0] la_bits,

  // BUFFER WRITES
  output logic        write,
  output logic [5:0]  write_word,
  output logic [15:0] write_signs,      // sample k: I negative in bit 2k, Q in bit 2k+1
  output logic        done
);

  // WORDS AND CHUNKS
  // A chunk is one UCI beat and 64 bits of stream B. It fills four words of QPSK, eight of
  // pi/2-BPSK, or the whole format 4 block.
  logic       active;
  logic [4:0] word;
  logic [4:0] last_word;
  logic [2:0] word_in_chunk;
  logic       chunk_end;

  assign word_in_chunk = format4 ? {2'b00, word[0]} : bpsk ? word[2:0] : {1'b0, word[1:0]};
  assign chunk_end = format4 ? word[0] : bpsk ? word[2:0] == 3'd7 : word[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (start) begin
      last_word <= format4 ? 5'd1 : 5'((6'(nprb) * 6'd3 - 6'd1) >> 1);
    end
  end

  // FETCH
  // The UCI port answers in the cycle after the address, and stream B in the cycle after the
  // grant. Both hold their data until the next request.
  logic [3:0]  chunks_left;
  logic        first_step;
  logic        gold_wanted;
  logic        gold_ready;
  logic        uci_wait;
  logic [63:0] bits;
  logic        bits_valid;
  logic        bits_free;
  logic        take;
  logic        write_next;

  assign bits_free = !bits_valid || (write_next && chunk_end);
  assign take = gold_ready && !uci_wait && bits_free && chunks_left != 4'd0;
  assign la_load = gold_wanted && first_step;
  assign la_req = gold_wanted && !first_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunks_left <= '0;
      first_step <= 1'b0;
      gold_wanted <= 1'b0;
      gold_ready <= 1'b0;
      uci_wait <= 1'b0;
      uci_addr <= '0;
    end else if (start) begin
      if (format4) begin
        chunks_left <= 4'd1;
      end else if (bpsk) begin
        chunks_left <= 4'((7'(nprb) * 7'd3 + 7'd15) >> 4);
      end else begin
        chunks_left <= 4'((7'(nprb) * 7'd3 + 7'd7) >> 3);
      end
      first_step <= 1'b1;
      gold_wanted <= 1'b1;
      gold_ready <= 1'b0;
      uci_wait <= 1'b1;
      uci_addr <= uci_first;
    end else begin
      uci_wait <= 1'b0;
      if (gold_wanted && la_grant) begin
        gold_wanted <= 1'b0;
        gold_ready <= 1'b1;
        first_step <= 1'b0;
      end
      if (take) begin
        chunks_left <= chunks_left - 4'd1;
        gold_ready <= 1'b0;
        gold_wanted <= chunks_left != 4'd1;
        uci_wait <= 1'b1;
        uci_addr <= uci_addr + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      bits <= uci_data ^ la_bits;
    end
  end

  // SIGNS
  // Format 4 repeats its L4 = 12 / SF symbols and turns repeat n by (-j)^e, with e = 2 occ n
  // for SF 2 and e = occ n for SF 4, both modulo 4.
  function automatic logic [23:0] format4_signs(logic [11:0] scrambled, logic bpsk_on,
                                                logic sf4_on, logic [1:0] code);
    logic [23:0] signs;
    for (int k = 0; k < 12; k++) begin
      int symbol;
      int repeat_index;
      logic sign_i;
      logic sign_q;
      logic [1:0] turn;
      symbol = sf4_on ? k % 3 : k % 6;
      repeat_index = sf4_on ? k / 3 : k / 6;
      if (bpsk_on) begin
        sign_q = scrambled[symbol];
        sign_i = scrambled[symbol] ^ (symbol % 2 == 1);
      end else begin
        sign_i = scrambled[2 * symbol];
        sign_q = scrambled[2 * symbol + 1];
      end
      turn = sf4_on ? 2'(code * 2'(repeat_index)) : {code[0] & (repeat_index == 1), 1'b0};
      case (turn)
        2'd0: signs[2*k +: 2] = {sign_q, sign_i};
        2'd1: signs[2*k +: 2] = {!sign_i, sign_q};
        2'd2: signs[2*k +: 2] = {!sign_q, !sign_i};
        default: signs[2*k +: 2] = {sign_i, !sign_q};
      endcase
    end
    return signs;
  endfunction

  logic [15:0] signs;
  logic [23:0] spread;
  logic [7:0]  bpsk_bits;

  assign spread = format4_signs(bits[11:0], bpsk, sf4, occ);
  assign bpsk_bits = bits[8 * word_in_chunk +: 8];

  always_comb begin
    if (format4) begin
      signs = word[0] ? {8'h00, spread[23:16]} : spread[15:0];
    end else if (bpsk) begin
      for (int sample = 0; sample < 8; sample++) begin
        signs[2 * sample] = bpsk_bits[sample] ^ (sample % 2 == 1);
        signs[2 * sample + 1] = bpsk_bits[sample];
      end
    end else begin
      signs = bits[16 * word_in_chunk[1:0] +: 16];
    end
  end

  // EMIT
  assign write_next = active && bits_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      bits_valid <= 1'b0;
      word <= '0;
      write <= 1'b0;
      done <= 1'b0;
    end else begin
      write <= write_next;
      done <= write_next && word == last_word;
      if (start) begin
        active <= 1'b1;
        bits_valid <= 1'b0;
        word <= '0;
      end else begin
        if (take) begin
          bits_valid <= 1'b1;
        end else if (write_next && chunk_end) begin
          bits_valid <= 1'b0;
        end
        if (write_next) begin
          word <= word + 5'd1;
          if (word == last_word) begin
            active <= 1'b0;
            bits_valid <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_next) begin
      write_word <= (region ? 6'd24 : 6'd0) + 6'(word);
      write_signs <= signs;
    end
  end

endmodule
