// Symbol banks, bank guard, ordered readout and the IFFT output port.
module bank_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  // BANK WRITE PORT
  input  logic         bw_valid,
  input  logic         bw_bank,
  input  logic [9:0]   bw_word,
  input  logic [127:0] bw_data,
  input  logic         bw_first,
  input  logic         bw_last,
  input  logic [1:0]   bw_port,
  input  logic [3:0]   bw_symbol,
  input  logic [9:0]   bw_w0,

  // BANK GUARD
  input  logic         hd_start,
  input  logic         hd_bank,
  input  logic [9:0]   hd_word,
  output logic         hd_ok,

  // IFFT PORT
  output logic         ifft_valid,
  input  logic         ifft_ready,
  output logic [127:0] ifft_data,
  output logic [1:0]   ifft_port,
  output logic [3:0]   ifft_symbol,
  output logic         ifft_last,

  output logic         read_drained,  // every started port-symbol has issued word 818
  output logic         bank_busy
);

  localparam int ENTRIES = 4;           // port-symbols between head start and readout end
  localparam int FIFO_DEPTH = 4;        // beats issued and not yet in the output register
  localparam logic [9:0] LAST_WORD = 10'd818;
  localparam logic [9:0] NO_WORD = 10'd819;

  // PORT-SYMBOL ORDER
  // An entry is pushed when the head starts a port-symbol and popped when its readout has
  // issued word 818. Writes go to the oldest entry not yet fully written.
  logic [1:0]               entry_head;
  logic [1:0]               entry_tail;
  logic [1:0]               entry_write;
  logic [2:0]               entry_count;
  logic [ENTRIES-1:0]       entry_bank;
  logic [ENTRIES-1:0]       entry_written;
  logic [ENTRIES-1:0][1:0]  entry_port;
  logic [ENTRIES-1:0][3:0]  entry_symbol;
  logic [1:0][1:0]          bank_entries;         // entries of each bank

  // WRITE PROGRESS OF THE ENTRY BEING WRITTEN
  // The sweep writes w0 to 818 and then wraps, so once word 0 is in, words below fill count
  // up and words from upper_start on are all written.
  logic       zero_written;
  logic [9:0] fill;
  logic [9:0] upper_start;

  // READOUT
  logic       read_bank;
  logic [9:0] read_word;
  logic       word_ready;
  logic       write_clash;
  logic       read_issue;
  logic       read_done;
  logic [2:0] credits;
  logic       fifo_pop;

  assign read_bank = entry_bank[entry_head];
  assign word_ready = entry_written[entry_head] || (zero_written && (read_word < fill || read_word >= upper_start));
  assign write_clash = bw_valid && bw_bank == read_bank && bw_word[1:0] == read_word[1:0];
  assign read_issue = entry_count != 3'd0 && word_ready && !write_clash && credits != 3'(FIFO_DEPTH);
  assign read_done = read_issue && read_word == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
    end else if (read_issue) begin
      read_word <= read_done ? 10'd0 : read_word + 10'd1;
    end
  end

  // ENTRY BOOKKEEPING
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_head <= '0;
      entry_tail <= '0;
      entry_write <= '0;
      entry_count <= '0;
      entry_bank <= '0;
      entry_written <= '0;
      bank_entries <= '0;
    end else begin
      if (hd_start) begin
        entry_bank[entry_tail] <= hd_bank;
        entry_written[entry_tail] <= 1'b0;
        entry_tail <= entry_tail + 2'd1;
      end
      if (read_done) begin
        entry_head <= entry_head + 2'd1;
      end
      entry_count <= entry_count + 3'(hd_start) - 3'(read_done);
      for (int b = 0; b < 2; b++) begin
        bank_entries[b] <= bank_entries[b] + 2'(hd_start && hd_bank == 1'(b)) - 2'(read_done && read_bank == 1'(b));
      end
      if (bw_valid && bw_last) begin
        entry_written[entry_write] <= 1'b1;
        entry_write <= entry_write + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_written <= 1'b0;
      fill <= '0;
      upper_start <= NO_WORD;
    end else if (bw_valid && bw_last) begin
      zero_written <= 1'b0;
      fill <= '0;
    end else if (bw_valid) begin
      if (bw_word == 10'd0) begin
        zero_written <= 1'b1;
      end
      if (bw_word == 10'd0 || zero_written) begin
        fill <= bw_word + 10'd1;
      end
      if (bw_first) begin
        upper_start <= bw_w0 == 10'd0 ? NO_WORD : bw_w0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bw_valid && bw_first) begin
      entry_port[entry_write] <= bw_port;
      entry_symbol[entry_write] <= bw_symbol;
    end
  end

  // BANK GUARD
  // The head's own start counts at once, so the first word of a port-symbol is already held
  // against the bank's previous occupant. That occupant is the oldest entry of the bank, and it
  // is being read exactly when it heads the order.
  logic [2:0] guard_entries;

  assign guard_entries = 3'(bank_entries[hd_bank]) + 3'(hd_start);
  assign hd_ok = guard_entries < 3'd2 || (entry_count != 3'd0 && read_bank == hd_bank && hd_word < read_word);

  // BANK MACROS
  logic [7:0]          bank_ce;
  logic [7:0]          bank_we;
  logic [7:0]          bank_read;
  logic [7:0][7:0]     bank_addr;
  logic [7:0][127:0]   bank_rdata;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      bank_we[m] = bw_valid && {bw_bank, bw_word[1:0]} == 3'(m);
      bank_read[m] = read_issue && {read_bank, read_word[1:0]} == 3'(m);
      bank_ce[m] = bank_we[m] || bank_read[m];
      bank_addr[m] = bank_we[m] ? bw_word[9:2] : read_word[9:2];
    end
  end

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bw_data),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bw_data),
    .rdata (bank_rdata[1])
  );

  sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bw_data),
    .rdata (bank_rdata[2])
  );

  sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bw_data),
    .rdata (bank_rdata[3])
  );

  sram_256x128 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bw_data),
    .rdata (bank_rdata[4])
  );

  sram_256x128 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bw_data),
    .rdata (bank_rdata[5])
  );

  sram_256x128 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bw_data),
    .rdata (bank_rdata[6])
  );

  sram_256x128 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bw_data),
    .rdata (bank_rdata[7])
  );

  // READ PIPELINE
  // Each macro's data is captured at its pins and then selected straight into the FIFO, so
  // every macro has the same two registers to the output.
  typedef struct packed {
    logic [1:0] port;
    logic [3:0] symbol;
    logic       last;
  } tag_t;

  logic             read_valid_d1;
  logic             read_valid_d2;
  logic [7:0]       bank_read_d1;
  logic [2:0]       read_macro_d1;
  logic [2:0]       read_macro_d2;
  tag_t             read_tag_d1;
  tag_t             read_tag_d2;
  logic [7:0][127:0] pin_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_d1 <= 1'b0;
      read_valid_d2 <= 1'b0;
      bank_read_d1 <= '0;
    end else begin
      read_valid_d1 <= read_issue;
      read_valid_d2 <= read_valid_d1;
      bank_read_d1 <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_d1 <= {read_bank, read_word[1:0]};
    read_tag_d1 <= '{port: entry_port[entry_head], symbol: entry_symbol[entry_head], last: read_word == LAST_WORD};
    read_macro_d2 <= read_macro_d1;
    read_tag_d2 <= read_tag_d1;
    for (int m = 0; m < 8; m++) begin
      if (bank_read_d1[m]) begin
        pin_data[m] <= bank_rdata[m];
      end
    end
  end

  // OUTPUT FIFO
  // A read is issued only against a free credit, so every beat in flight has a FIFO entry
  // whatever ifft_ready does.
  logic [FIFO_DEPTH-1:0][127:0] fifo_data;
  tag_t [FIFO_DEPTH-1:0]        fifo_tag;
  logic [1:0]                   fifo_head;
  logic [1:0]                   fifo_tail;
  logic [2:0]                   fifo_count;
  logic                         out_valid;
  logic                         skid_valid;

  assign fifo_pop = fifo_count != 3'd0 && !skid_valid;

  // read_issue arrives late, so it only selects between two sums made ahead.
  logic [2:0] credits_popped;

  assign credits_popped = credits - 3'(fifo_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      credits <= '0;
    end else begin
      if (read_valid_d2) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(read_valid_d2) - 3'(fifo_pop);
      credits <= read_issue ? credits_popped + 3'd1 : credits_popped;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_d2) begin
      fifo_data[fifo_tail] <= pin_data[read_macro_d2];
      fifo_tag[fifo_tail] <= read_tag_d2;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // ifft_ready drives the output register's hold enable and the skid's valid bit directly. The
  // skid copies the FIFO head whenever it is empty, which keeps ifft_ready off its 135 enables,
  // and the FIFO pops on skid_valid alone, so the port input reaches no other logic.
  logic [127:0] skid_data;
  tag_t         skid_tag;
  tag_t         out_tag;
  logic         out_free;
  logic         out_load;

  assign out_free = !out_valid || ifft_ready;
  assign out_load = out_free && (skid_valid || fifo_pop);

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || fifo_pop;
      end
      if (out_load) begin
        out_tag <= skid_valid ? skid_tag : fifo_tag[fifo_head];
      end
      if (skid_valid) begin
        skid_valid <= !ifft_ready;
      end else begin
        skid_valid <= fifo_pop && out_valid && !ifft_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      ifft_data <= skid_valid ? skid_data : fifo_data[fifo_head];
    end
    if (!skid_valid) begin
      skid_data <= fifo_data[fifo_head];
      skid_tag <= fifo_tag[fifo_head];
    end
  end

  assign ifft_valid = out_valid;
  assign ifft_port = out_tag.port;
  assign ifft_symbol = out_tag.symbol;
  assign ifft_last = out_tag.last;

  assign read_drained = entry_count == 3'd0;

  // GATE ENABLE
  assign bank_busy = entry_count != 3'd0 || credits != 3'd0 || out_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hd_start && entry_count == 3'(ENTRIES))) else $error("bank_ctrl: port-symbol order overflow");
      assert (guard_entries <= 3'd2 || !hd_start) else $error("bank_ctrl: third port-symbol in one bank");
      assert (!(bw_valid && bw_first) || bw_word == bw_w0) else $error("bank_ctrl: first write is not word w0");
      assert (!bw_valid || entry_write != entry_tail || entry_count == 3'(ENTRIES)) else $error("bank_ctrl: write without a started port-symbol");
      assert (entry_written[entry_head] || entry_head == entry_write || entry_count == 3'd0) else $error("bank_ctrl: readout ahead of the writes");
    end
  end

endmodule
