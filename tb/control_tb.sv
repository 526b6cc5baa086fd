`timescale 1ns/1ps

module control_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CONTROL = 16'h0018;
  localparam logic [31:0] CHIP_ID = 32'h554C5253;
  localparam int RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int ACK_CYCLES = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         desc_ready;
  logic         uci_ready;
  logic         ifft_valid;
  logic [127:0] ifft_data;
  logic [1:0]   ifft_port;
  logic [3:0]   ifft_symbol;
  logic         ifft_last;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [16:0]  scan_out;

  ulrs_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   (128'b0),
    .uci_valid   (1'b0),
    .uci_ready   (uci_ready),
    .uci_data    (64'b0),
    .sym_strobe  (1'b0),
    .ifft_valid  (ifft_valid),
    .ifft_ready  (1'b1),
    .ifft_data   (ifft_data),
    .ifft_port   (ifft_port),
    .ifft_symbol (ifft_symbol),
    .ifft_last   (ifft_last),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .scan_in     (17'b0),
    .scan_out    (scan_out)
  );

  real period_ns = 0.74;
  int  error_count = 0;

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.313;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $error("control_tb timed out");
    $finish(0);
  end

  // CONFIGURATION PORT
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= wdata;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!cfg_ack && waited <= 4 * ACK_CYCLES);
    rdata = cfg_rdata;
    if (!cfg_ack)
      fail($sformatf("no acknowledge for address %h", address));
    cfg_req <= 1'b0;
    while (cfg_ack)
      @(negedge cfg_clk);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    access(1'b0, address, '0, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic compute_reset();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (16) @(negedge clk);
  endtask

  task automatic cfg_reset();
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (4) @(negedge cfg_clk);
  endtask

  // CHECKS
  initial begin
    repeat (RESET_CYCLES + 8) @(negedge clk);
    fork
      begin
        @(negedge clk);
        rst_n <= 1'b1;
      end
      begin
        @(negedge cfg_clk);
        cfg_rst_n <= 1'b1;
      end
    join
    repeat (16) @(negedge clk);

    // Reset value, the one bit, and address bits 1:0
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    write_reg(ADDR_CONTROL, 32'hFFFFFFFF);
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after writing ones");
    expect_reg(ADDR_CONTROL + 16'h3, 32'h1, "CONTROL at an unaligned address");
    write_reg(ADDR_CONTROL, 32'hFFFFFFFE);
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after writing ones above bit 0");
    write_reg(ADDR_CONTROL + 16'h2, 32'h1);
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL written at an unaligned address");

    // Neighbours keep their own values
    expect_reg(ADDR_ID, CHIP_ID, "ID beside CONTROL");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS beside CONTROL");
    write_reg(ADDR_STATUS, 32'hFFFFFFFF);
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after a STATUS write");

    // A configuration reset keeps it, a compute reset clears it
    cfg_reset();
    expect_reg(ADDR_CONTROL, 32'h1, "CONTROL after a configuration reset");
    compute_reset();
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after a compute reset");

    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("control_tb: %0d errors", error_count);
      $display("BENCH FAIL");
      $error("control_tb failed");
    end
    $finish(0);
  end

endmodule
