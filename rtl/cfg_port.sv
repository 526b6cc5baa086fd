// Configuration port front end and its crossing into the compute clock.
module cfg_port (
  // CONFIGURATION DOMAIN
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_early,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // COMPUTE DOMAIN
  input  logic        clk,
  input  logic        rst,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata
);

  // PORT REGISTERS
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // REQUEST CROSSING
  // The request synchroniser takes no compute reset. A compute reset must neither fake a falling
  // request, which would clear the acknowledge, nor a rising one, which would repeat the access.
  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_sync)
  );

  // ACCESS START
  logic ack_level;
  logic pending;
  logic start;

  assign start = request_sync && !ack_level && !pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        pending <= 1'b1;
      end else if (reg_done) begin
        pending <= 1'b0;
      end
    end
  end

  // The request words are held by the outside until cfg_ack, so they are stable two
  // synchroniser stages after the request register that they were captured with.
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= request_write;
      reg_addr <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // ACKNOWLEDGE LEVEL AND READ DATA
  // Both follow the handshake alone. reg_done is taken even while rst is asserted, because
  // the access that it closes was performed before the reset.
  logic [31:0] read_data;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack_level <= 1'b0;
      read_data <= '0;
    end else if (reg_done) begin
      ack_level <= 1'b1;
      read_data <= reg_rdata;
    end
  end

  // ACKNOWLEDGE CROSSING
  logic ack_sync;

  sync_2ff u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (ack_level),
    .q   (ack_sync)
  );

  // PORT OUTPUTS
  // read_data has been stable since before ack_level rose.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst || cfg_rst_early) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= ack_sync;
      if (ack_sync && !cfg_ack) begin
        cfg_rdata <= read_data;
      end
    end
  end

endmodule
