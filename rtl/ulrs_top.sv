// Uplink reference-signal and PUCCH generator, one carrier.

// The lane count of a configuration comes from its design description.
`ifndef ULRS_LANES
`define ULRS_LANES 2
`endif

module ulrs_top #(
  parameter int LANES = `ULRS_LANES
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // SCHEDULER
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // ENCODER
  input  logic         uci_valid,
  output logic         uci_ready,
  input  logic [63:0]  uci_data,

  // SYMBOL TIMING
  input  logic         sym_strobe,

  // IFFT
  output logic         ifft_valid,
  input  logic         ifft_ready,
  output logic [127:0] ifft_data,
  output logic [1:0]   ifft_port,
  output logic [3:0]   ifft_symbol,
  output logic         ifft_last,

  // CONFIGURATION
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import ulrs_pkg::*;

  // RESETS
  // The port registers take rst_early, a cycle ahead of rst, so that no transfer is taken in
  // the first cycle in which the logic behind the port is in reset.
  logic rst;
  logic rst_early;
  logic cfg_rst;
  logic cfg_rst_early;

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst),
    .rst_early   (rst_early)
  );

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_n_async (cfg_rst_n),
    .rst         (cfg_rst),
    .rst_early   (cfg_rst_early)
  );

  // ROOT CLOCK GATES
  logic clk_map;
  logic clk_seq;
  logic clk_mod;
  logic clk_dft;
  logic clk_lane;
  logic clk_bank;

  logic gate_map_request;
  logic gate_seq_request;
  logic gate_mod_request;
  logic gate_dft_request;
  logic gate_lane_request;
  logic gate_bank_request;

  logic map_busy;
  logic dft_busy;
  logic mapper_busy;
  logic bank_busy;

  logic gate_map_enable;
  logic gate_seq_enable;
  logic gate_mod_enable;
  logic gate_dft_enable;
  logic gate_lane_enable;
  logic gate_bank_enable;

  // Each enable register is placed beside its gate and is held open through reset, because the
  // flops behind a gate have a synchronous reset only.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      gate_map_enable <= 1'b1;
      gate_seq_enable <= 1'b1;
      gate_mod_enable <= 1'b1;
      gate_dft_enable <= 1'b1;
      gate_lane_enable <= 1'b1;
      gate_bank_enable <= 1'b1;
    end else begin
      gate_map_enable <= gate_map_request || map_busy;
      gate_seq_enable <= gate_seq_request;
      gate_mod_enable <= gate_mod_request;
      gate_dft_enable <= gate_dft_request || dft_busy;
      gate_lane_enable <= gate_lane_request || mapper_busy;
      gate_bank_enable <= gate_bank_request || bank_busy;
    end
  end

  // rst_early also opens every gate directly, a cycle before its enable register does, so that
  // the port registers behind the bank gate clear in the first cycle of internal reset.
  clock_gate gate_map (
    .clk         (clk),
    .enable      (gate_map_enable || rst_early),
    .test_enable (scan_en),
    .gated_clk   (clk_map)
  );

  clock_gate gate_seq (
    .clk         (clk),
    .enable      (gate_seq_enable || rst_early),
    .test_enable (scan_en),
    .gated_clk   (clk_seq)
  );

  clock_gate gate_mod (
    .clk         (clk),
    .enable      (gate_mod_enable || rst_early),
    .test_enable (scan_en),
    .gated_clk   (clk_mod)
  );

  clock_gate gate_dft (
    .clk         (clk),
    .enable      (gate_dft_enable || rst_early),
    .test_enable (scan_en),
    .gated_clk   (clk_dft)
  );

  clock_gate gate_lane (
    .clk         (clk),
    .enable      (gate_lane_enable || rst_early),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  clock_gate gate_bank (
    .clk         (clk),
    .enable      (gate_bank_enable || rst_early),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  // CONFIGURATION
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;

  logic [6:0]        status_set;
  logic              symbols_inc;
  logic              late_inc;
  logic [7:0][31:0]  cover_coef;
  logic [7:0][30:0]  gold_x1;
  logic [7:0][30:0]  gold_x2;
  logic              refused_beats;

  logic        bsp_rd_req;
  logic [6:0]  bsp_rd_addr;
  logic        bsp_rd_ack;
  logic [63:0] bsp_rd_data;

  cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_rst_early (cfg_rst_early),
    .clk           (clk),
    .rst           (rst),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata)
  );

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk         (clk),
    .rst         (rst),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .status_set  (status_set),
    .symbols_inc (symbols_inc),
    .late_inc    (late_inc),
    .cover_coef  (cover_coef),
    .gold_x1     (gold_x1),
    .gold_x2     (gold_x2),
    .refused_beats (refused_beats),
    .bsp_rd_req  (bsp_rd_req),
    .bsp_rd_addr (bsp_rd_addr),
    .bsp_rd_ack  (bsp_rd_ack),
    .bsp_rd_data (bsp_rd_data)
  );

  // QUEUES AND JOB SLOTS
  job_t [1:0][7:0] jobs;
  logic [1:0][1:0] set_port;
  logic [1:0][3:0] set_symbol;
  logic [1:0][9:0] set_w0;

  logic [1:0] map_start;
  logic [1:0] map_done;
  logic [9:0] map_w0;
  logic [7:0] map_refused;
  logic [2:0] map_status;
  logic [1:0] prep_start;
  logic [1:0] zc_prep_done;
  logic [1:0] short_prep_done;
  logic [1:0] dft_start;
  logic [2:0] dft_start_slot;
  logic [1:0] dft_done;
  logic       prime;
  logic       prime_set;
  logic       prime_done;
  logic       sweep_go;
  logic       sweep_set;
  logic       head_done;
  logic       head_done_set;
  logic       sweep_done;
  logic       sweep_done_set;

  logic       uci_release;
  logic [5:0] uci_release_ptr;
  logic [5:0] uci_received;
  logic       uci_decoded;
  logic [3:0] uci_decoded_beats;
  logic       uci_drop;
  logic       uci_drop_full;
  logic [3:0]  f2_uci_addr;
  logic [63:0] f2_uci_data;
  logic [3:0]  dft_uci_addr;
  logic [63:0] dft_uci_data;

  desc_queue u_desc_queue (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .sym_strobe        (sym_strobe),
    .jobs              (jobs),
    .set_port          (set_port),
    .set_symbol        (set_symbol),
    .set_w0            (set_w0),
    .map_start         (map_start),
    .map_done          (map_done),
    .map_w0            (map_w0),
    .map_refused       (map_refused),
    .map_status        (map_status),
    .prep_start        (prep_start),
    .zc_prep_done      (zc_prep_done),
    .short_prep_done   (short_prep_done),
    .dft_start         (dft_start),
    .dft_slot          (dft_start_slot),
    .dft_done          (dft_done),
    .prime             (prime),
    .prime_set         (prime_set),
    .prime_done        (prime_done),
    .sweep_go          (sweep_go),
    .sweep_set         (sweep_set),
    .head_done         (head_done),
    .head_done_set     (head_done_set),
    .sweep_done        (sweep_done),
    .sweep_done_set    (sweep_done_set),
    .uci_release       (uci_release),
    .uci_release_ptr   (uci_release_ptr),
    .uci_received      (uci_received),
    .refused_beats     (refused_beats),
    .uci_decoded       (uci_decoded),
    .uci_decoded_beats (uci_decoded_beats),
    .uci_drop          (uci_drop),
    .uci_drop_full     (uci_drop_full),
    .status_set        (status_set),
    .symbols_inc       (symbols_inc),
    .late_inc          (late_inc),
    .gate_map_request  (gate_map_request),
    .gate_seq_request  (gate_seq_request),
    .gate_mod_request  (gate_mod_request),
    .gate_dft_request  (gate_dft_request),
    .gate_lane_request (gate_lane_request),
    .gate_bank_request (gate_bank_request)
  );

  uci_queue u_uci_queue (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .uci_valid       (uci_valid),
    .uci_ready       (uci_ready),
    .uci_data        (uci_data),
    .uci_received    (uci_received),
    .uci_release     (uci_release),
    .uci_release_ptr (uci_release_ptr),
    .refused_beats   (refused_beats),
    .uci_decoded     (uci_decoded),
    .uci_decoded_beats (uci_decoded_beats),
    .uci_drop        (uci_drop),
    .uci_drop_full   (uci_drop_full),
    .f2_uci_addr     (f2_uci_addr),
    .f2_uci_data     (f2_uci_data),
    .dft_uci_addr    (dft_uci_addr),
    .dft_uci_data    (dft_uci_data)
  );

  // MAP
  logic        map_rd_en;
  logic        map_rd_set;
  logic [7:0]  map_rd_addr;
  logic [1:0][63:0] map_rd_data;

  map_build u_map_build (
    .clk         (clk_map),
    .ram_clk     (clk),
    .rst         (rst),
    .jobs        (jobs),
    .map_start   (map_start),
    .map_done    (map_done),
    .map_w0      (map_w0),
    .map_refused (map_refused),
    .map_status  (map_status),
    .map_busy    (map_busy),
    .map_rd_en   (map_rd_en),
    .map_rd_set  (map_rd_set),
    .map_rd_addr (map_rd_addr),
    .map_rd_data (map_rd_data)
  );

  // SWEEP SOURCES
  logic       zc_valid;
  logic       zc_set;
  logic [2:0] zc_slot;
  logic       zc_first;
  logic [3:0] zc_mask;
  logic       short_valid;
  logic       short_set;
  logic [2:0] short_slot;
  logic       short_first;
  logic [3:0] short_mask;
  logic       golda_valid;
  logic       golda_set;
  logic [2:0] golda_slot;
  logic       golda_first;
  logic [3:0] golda_mask;
  logic       f2data_valid;
  logic       f2data_set;
  logic [2:0] f2data_slot;
  logic       f2data_first;
  logic [3:0] f2data_mask;
  logic       dft_valid;
  logic       dft_set;
  logic [2:0] dft_slot;
  logic       dft_first;
  logic [3:0] dft_mask;

  logic [3:0][15:0] zc_phase;
  logic [3:0][15:0] short_phase;
  logic [3:0][15:0] mod_phase;
  logic [3:0][31:0] dft_iq;

  zc_gen u_zc_gen (
    .clk        (clk_seq),
    .rst        (rst),
    .jobs       (jobs),
    .prep_start (prep_start),
    .prep_done  (zc_prep_done),
    .zc_valid   (zc_valid),
    .zc_set     (zc_set),
    .zc_slot    (zc_slot),
    .zc_first   (zc_first),
    .zc_mask    (zc_mask),
    .zc_phase   (zc_phase)
  );

  short_seq u_short_seq (
    .clk         (clk_seq),
    .rst         (rst),
    .jobs        (jobs),
    .prep_start  (prep_start),
    .prep_done   (short_prep_done),
    .bsp_rd_req  (bsp_rd_req),
    .bsp_rd_addr (bsp_rd_addr),
    .bsp_rd_ack  (bsp_rd_ack),
    .bsp_rd_data (bsp_rd_data),
    .short_valid (short_valid),
    .short_set   (short_set),
    .short_slot  (short_slot),
    .short_first (short_first),
    .short_mask  (short_mask),
    .short_phase (short_phase)
  );

  // Stream A serves the sweep only. Stream B serves the format 2 sweep and the look-ahead.
  logic        a_sw_load;
  logic [2:0]  a_sw_profile;
  logic        a_sw_step;
  logic [63:0] a_sw_bits;
  logic        b_sw_load;
  logic [2:0]  b_sw_profile;
  logic        b_sw_step;
  logic [63:0] b_sw_bits;
  logic        b_la_load;
  logic [2:0]  b_la_profile;
  logic        b_la_req;
  logic        b_la_grant;
  logic [63:0] b_la_bits;

  gold_scr u_gold_a (
    .clk        (clk_mod),
    .gold_x1    (gold_x1),
    .gold_x2    (gold_x2),
    .sw_load    (a_sw_load),
    .sw_profile (a_sw_profile),
    .sw_step    (a_sw_step),
    .sw_bits    (a_sw_bits),
    .la_load    (1'b0),
    .la_profile (3'd0),
    .la_req     (1'b0),
    .la_grant   (),
    .la_bits    ()
  );

  gold_scr u_gold_b (
    .clk        (clk_mod),
    .gold_x1    (gold_x1),
    .gold_x2    (gold_x2),
    .sw_load    (b_sw_load),
    .sw_profile (b_sw_profile),
    .sw_step    (b_sw_step),
    .sw_bits    (b_sw_bits),
    .la_load    (b_la_load),
    .la_profile (b_la_profile),
    .la_req     (b_la_req),
    .la_grant   (b_la_grant),
    .la_bits    (b_la_bits)
  );

  pucch_mod u_pucch_mod (
    .clk          (clk_mod),
    .rst          (rst),
    .jobs         (jobs),
    .golda_valid  (golda_valid),
    .golda_set    (golda_set),
    .golda_slot   (golda_slot),
    .golda_first  (golda_first),
    .golda_mask   (golda_mask),
    .f2data_valid (f2data_valid),
    .f2data_set   (f2data_set),
    .f2data_slot  (f2data_slot),
    .f2data_first (f2data_first),
    .f2data_mask  (f2data_mask),
    .a_sw_load    (a_sw_load),
    .a_sw_profile (a_sw_profile),
    .a_sw_step    (a_sw_step),
    .a_sw_bits    (a_sw_bits),
    .b_sw_load    (b_sw_load),
    .b_sw_profile (b_sw_profile),
    .b_sw_step    (b_sw_step),
    .b_sw_bits    (b_sw_bits),
    .f2_uci_addr  (f2_uci_addr),
    .f2_uci_data  (f2_uci_data),
    .mod_phase    (mod_phase)
  );

  dft_engine #(
    .LANES (LANES)
  ) u_dft_engine (
    .clk          (clk_dft),
    .rst          (rst),
    .jobs         (jobs),
    .dft_start    (dft_start),
    .dft_slot     (dft_start_slot),
    .dft_done     (dft_done),
    .dft_busy     (dft_busy),
    .dft_uci_addr (dft_uci_addr),
    .dft_uci_data (dft_uci_data),
    .la_load      (b_la_load),
    .la_profile   (b_la_profile),
    .la_req       (b_la_req),
    .la_grant     (b_la_grant),
    .la_bits      (b_la_bits),
    .sw_valid     (dft_valid),
    .sw_set       (dft_set),
    .sw_slot      (dft_slot),
    .sw_first     (dft_first),
    .sw_mask      (dft_mask),
    .dft_iq       (dft_iq)
  );

  // SWEEP HEAD AND LANES
  logic         hd_bank;
  logic [9:0]   hd_word;
  logic         hd_start;
  logic         hd_ok;
  logic         read_drained;
  logic         bw_valid;
  logic         bw_bank;
  logic [9:0]   bw_word;
  logic [127:0] bw_data;
  logic         bw_first;
  logic         bw_last;
  logic [1:0]   bw_port;
  logic [3:0]   bw_symbol;
  logic [9:0]   bw_w0;

  re_mapper #(
    .LANES (LANES)
  ) u_re_mapper (
    .clk            (clk_lane),
    .rst            (rst),
    .jobs           (jobs),
    .set_port       (set_port),
    .set_symbol     (set_symbol),
    .set_w0         (set_w0),
    .cover_coef     (cover_coef),
    .prime          (prime),
    .prime_set      (prime_set),
    .prime_done     (prime_done),
    .sweep_go       (sweep_go),
    .sweep_set      (sweep_set),
    .head_done      (head_done),
    .head_done_set  (head_done_set),
    .sweep_done     (sweep_done),
    .sweep_done_set (sweep_done_set),
    .mapper_busy    (mapper_busy),
    .map_rd_en      (map_rd_en),
    .map_rd_set     (map_rd_set),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (map_rd_data),
    .zc_valid       (zc_valid),
    .zc_set         (zc_set),
    .zc_slot        (zc_slot),
    .zc_first       (zc_first),
    .zc_mask        (zc_mask),
    .short_valid    (short_valid),
    .short_set      (short_set),
    .short_slot     (short_slot),
    .short_first    (short_first),
    .short_mask     (short_mask),
    .golda_valid    (golda_valid),
    .golda_set      (golda_set),
    .golda_slot     (golda_slot),
    .golda_first    (golda_first),
    .golda_mask     (golda_mask),
    .f2data_valid   (f2data_valid),
    .f2data_set     (f2data_set),
    .f2data_slot    (f2data_slot),
    .f2data_first   (f2data_first),
    .f2data_mask    (f2data_mask),
    .dft_valid      (dft_valid),
    .dft_set        (dft_set),
    .dft_slot       (dft_slot),
    .dft_first      (dft_first),
    .dft_mask       (dft_mask),
    .zc_phase       (zc_phase),
    .short_phase    (short_phase),
    .mod_phase      (mod_phase),
    .dft_iq         (dft_iq),
    .hd_bank        (hd_bank),
    .hd_word        (hd_word),
    .hd_start       (hd_start),
    .hd_ok          (hd_ok),
    .read_drained   (read_drained),
    .bw_valid       (bw_valid),
    .bw_bank        (bw_bank),
    .bw_word        (bw_word),
    .bw_data        (bw_data),
    .bw_first       (bw_first),
    .bw_last        (bw_last),
    .bw_port        (bw_port),
    .bw_symbol      (bw_symbol),
    .bw_w0          (bw_w0)
  );

  // SYMBOL BANKS AND IFFT PORT
  bank_ctrl u_bank_ctrl (
    .clk         (clk_bank),
    .rst         (rst),
    .rst_early   (rst_early),
    .bw_valid    (bw_valid),
    .bw_bank     (bw_bank),
    .bw_word     (bw_word),
    .bw_data     (bw_data),
    .bw_first    (bw_first),
    .bw_last     (bw_last),
    .bw_port     (bw_port),
    .bw_symbol   (bw_symbol),
    .bw_w0       (bw_w0),
    .hd_bank     (hd_bank),
    .hd_word     (hd_word),
    .hd_start    (hd_start),
    .hd_ok       (hd_ok),
    .ifft_valid  (ifft_valid),
    .ifft_ready  (ifft_ready),
    .ifft_data   (ifft_data),
    .ifft_port   (ifft_port),
    .ifft_symbol (ifft_symbol),
    .ifft_last   (ifft_last),
    .read_drained (read_drained),
    .bank_busy   (bank_busy)
  );

  // SCAN
  // The chains are stitched after placement, so scan_in stays unread and the outputs low until then.
  assign scan_out = '0;

endmodule
