// Configuration registers, status, counters and the base-sequence RAM.
module cfg_regs #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  // REGISTER ACCESS
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,

  // BASE-SEQUENCE READ PORT
  input  logic             bsp_rd_req,
  input  logic [6:0]       bsp_rd_addr,
  output logic             bsp_rd_ack,
  output logic [63:0]      bsp_rd_data,

  // EVENTS
  input  logic [6:0]       status_set,
  input  logic             symbols_inc,
  input  logic             late_inc,

  // PROFILES
  output logic [7:0][31:0] cover_coef,  // {cQ, cI}
  output logic [7:0][30:0] gold_x1,
  output logic [7:0][30:0] gold_x2,
  output logic             refused_beats
);

  localparam logic [31:0] ID_VALUE = 32'h554C_5253;
  localparam logic [31:0] PARAMS_VALUE = {16'd0, 8'd16, 4'd8, 4'(LANES)};
  localparam logic [31:0] COVER_RESET = 32'h0000_7FFF;

  // ADDRESS DECODE
  logic       hit_id;
  logic       hit_params;
  logic       hit_status;
  logic       hit_symbols;
  logic       hit_late;
  logic       hit_control;
  logic       hit_cover;
  logic       hit_gold;
  logic       hit_bsp;
  logic [2:0] profile;
  logic       gold_second;
  logic [6:0] bsp_word;
  logic       bsp_high;

  assign hit_id = reg_addr[15:2] == 14'h0000;
  assign hit_params = reg_addr[15:2] == 14'h0001;
  assign hit_status = reg_addr[15:2] == 14'h0002;
  assign hit_symbols = reg_addr[15:2] == 14'h0003;
  assign hit_late = reg_addr[15:2] == 14'h0004;
  assign hit_control = reg_addr[15:2] == 14'h0006;
  assign hit_cover = reg_addr[15:5] == 11'h008;
  assign hit_gold = reg_addr[15:6] == 10'h008;
  assign hit_bsp = reg_addr[15:10] == 6'h04;
  assign profile = hit_cover ? reg_addr[4:2] : reg_addr[5:3];
  assign gold_second = reg_addr[2];
  assign bsp_word = reg_addr[9:3];
  assign bsp_high = reg_addr[2];

  logic register_write;

  assign register_write = reg_req && reg_write && !hit_bsp;

  // STATUS
  logic [6:0] status;
  logic [6:0] status_clear;

  assign status_clear = (register_write && hit_status) ? reg_wdata[6:0] : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // COUNTERS
  logic [31:0] symbols;
  logic [31:0] late_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbols <= '0;
      late_count <= '0;
    end else begin
      if (symbols_inc) begin
        symbols <= symbols + 32'd1;
      end
      if (late_inc) begin
        late_count <= late_count + 32'd1;
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      refused_beats <= 1'b0;
    end else if (register_write && hit_control) begin
      refused_beats <= reg_wdata[0];
    end
  end

  // PROFILES
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 8; p++) begin
        cover_coef[p] <= COVER_RESET;
        gold_x1[p] <= '0;
        gold_x2[p] <= '0;
      end
    end else if (register_write) begin
      if (hit_cover) begin
        cover_coef[profile] <= reg_wdata;
      end
      if (hit_gold && !gold_second) begin
        gold_x1[profile] <= reg_wdata[30:0];
      end
      if (hit_gold && gold_second) begin
        gold_x2[profile] <= reg_wdata[30:0];
      end
    end
  end

  // REGISTER READ
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (hit_id) begin
      register_value = ID_VALUE;
    end
    if (hit_params) begin
      register_value = PARAMS_VALUE;
    end
    if (hit_status) begin
      register_value = {25'd0, status};
    end
    if (hit_symbols) begin
      register_value = symbols;
    end
    if (hit_late) begin
      register_value = late_count;
    end
    if (hit_control) begin
      register_value = {31'd0, refused_beats};
    end
    if (hit_cover) begin
      register_value = cover_coef[profile];
    end
    if (hit_gold) begin
      register_value = {1'b0, gold_second ? gold_x2[profile] : gold_x1[profile]};
    end
  end

  // BASE-SEQUENCE RAM ACCESS
  // A write to BSP_LO only fills the staging register. Every other BSP access waits in
  // bsp_wait until the preparation port leaves the RAM free. The RAM is kept idle in a reset
  // cycle, so a write cut by the reset is done once, afterwards.
  logic        bsp_wait;
  logic        bsp_wait_write;
  logic [31:0] staging;
  logic        bsp_access;
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;

  assign bsp_access = bsp_wait && !bsp_rd_req && !rst;
  assign bsp_rd_ack = bsp_rd_req;

  assign ram_ce = bsp_rd_req || bsp_access;
  assign ram_we = bsp_access && bsp_wait_write;
  assign ram_addr = bsp_rd_req ? bsp_rd_addr : bsp_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bsp_wait <= 1'b0;
      bsp_wait_write <= 1'b0;
      staging <= '0;
    end else begin
      if (reg_req && hit_bsp && !(reg_write && !bsp_high)) begin
        bsp_wait <= 1'b1;
        bsp_wait_write <= reg_write;
      end else if (bsp_access) begin
        bsp_wait <= 1'b0;
      end
      if (reg_req && hit_bsp && reg_write && !bsp_high) begin
        staging <= reg_wdata;
      end
    end
  end

  sram_128x64 u_bsp (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({reg_wdata, staging}),
    .rdata (ram_rdata)
  );

  // RAM READ PIPELINE
  logic        port_read_d1;
  logic        config_read_d1;
  logic        config_read_d2;
  logic [63:0] ram_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_read_d1 <= 1'b0;
      config_read_d1 <= 1'b0;
      config_read_d2 <= 1'b0;
    end else begin
      port_read_d1 <= bsp_rd_req;
      config_read_d1 <= bsp_access && !bsp_wait_write;
      config_read_d2 <= config_read_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read_d1 || config_read_d1) begin
      ram_read_data <= ram_rdata;
    end
  end

  assign bsp_rd_data = ram_read_data;

  // COMPLETION
  // A write returns zero read data.
  logic done_now;

  assign done_now = (reg_req && !hit_bsp) || (reg_req && hit_bsp && reg_write && !bsp_high) || (bsp_access && bsp_wait_write) || config_read_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= done_now;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req && reg_write) begin
      reg_rdata <= '0;
    end else if (reg_req && !hit_bsp) begin
      reg_rdata <= register_value;
    end else if (config_read_d2) begin
      reg_rdata <= bsp_high ? ram_read_data[63:32] : ram_read_data[31:0];
    end
  end

endmodule
