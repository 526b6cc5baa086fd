// Short base-sequence source for lengths 6 to 24, with the cyclic-shift ramp.
module short_seq
  import ulrs_pkg::*;
#(
  parameter int BSP_LAT = 2               // accepted request to bsp_rd_data, cycles
) (
  input  logic                   clk,
  input  logic                   rst,

  // JOB SLOTS
  input  job_t [1:0][SLOTS-1:0]  jobs,

  // PREPARATION
  input  logic [1:0]             prep_start,
  output logic [1:0]             prep_done,      // level, cleared by the next prep_start of the set

  // BASE-SEQUENCE RAM READ PORT
  output logic                   bsp_rd_req,
  output logic [6:0]             bsp_rd_addr,
  input  logic                   bsp_rd_ack,
  input  logic [63:0]            bsp_rd_data,

  // SWEEP
  input  logic                   short_valid,
  input  logic                   short_set,
  input  logic [2:0]             short_slot,
  input  logic                   short_first,
  input  logic [3:0]             short_mask,
  output logic [3:0][15:0]       short_phase
);

  localparam int CODES = 24;
  localparam int WAIT_BITS = $clog2(BSP_LAT + 1);

  // SEQUENCE STORE
  // Code n of a slot's sequence sits in bits 2n+1:2n.
  logic [2*CODES-1:0] codes [2][SLOTS];

  // PREPARATION CONTROL
  logic [1:0]           prep_pending;
  logic                 prep_busy;
  logic                 prep_set;
  logic [2:0]           prep_slot;
  logic                 read_sent;               // request accepted, data awaited
  logic [WAIT_BITS-1:0] read_wait;

  job_t        prep_job;
  logic        prep_is_short;
  logic [9:0]  double_length;
  logic [1:0]  length_index;
  logic        data_here;
  logic        slot_end;
  logic        set_end;

  assign prep_job = jobs[prep_set][prep_slot];
  assign prep_is_short = prep_job.valid
                         && (prep_job.kind == KIND_SHORT || prep_job.kind == KIND_F0 || prep_job.kind == KIND_F1);

  // Word 4u + l holds group u, length 6 (l + 1), and M / 6 = 2 nprb / comb size.
  assign double_length = {prep_job.nprb, 1'b0} >> prep_job.comb;
  assign length_index = 2'(double_length - 10'd1);

  assign data_here = read_sent && read_wait == WAIT_BITS'(BSP_LAT);
  assign slot_end = !prep_is_short || data_here;
  assign set_end = slot_end && prep_slot == 3'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_pending <= '0;
      prep_busy <= 1'b0;
      prep_set <= 1'b0;
      prep_slot <= '0;
      prep_done <= '0;
      bsp_rd_req <= 1'b0;
      read_sent <= 1'b0;
      read_wait <= '0;
    end else begin
      prep_pending <= prep_pending | prep_start;
      prep_done <= prep_done & ~prep_start;

      if (!prep_busy) begin
        if (prep_pending[0] || prep_pending[1]) begin
          prep_busy <= 1'b1;
          prep_set <= !prep_pending[0];
          prep_slot <= '0;
          prep_pending[!prep_pending[0]] <= prep_start[!prep_pending[0]];
        end
      end else if (set_end) begin
        prep_busy <= 1'b0;
        read_sent <= 1'b0;
        prep_done[prep_set] <= !prep_start[prep_set] && !prep_pending[prep_set];
      end else if (slot_end) begin
        prep_slot <= prep_slot + 3'd1;
        read_sent <= 1'b0;
      end else if (!read_sent) begin
        if (bsp_rd_req && bsp_rd_ack) begin
          bsp_rd_req <= 1'b0;
          read_sent <= 1'b1;
          read_wait <= WAIT_BITS'(1);
        end else begin
          bsp_rd_req <= 1'b1;
        end
      end else begin
        read_wait <= read_wait + WAIT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    bsp_rd_addr <= {prep_job.zc_prime[4:0], length_index};
  end

  always_ff @(posedge clk) begin
    if (prep_busy && prep_is_short && data_here) begin
      codes[prep_set][prep_slot] <= bsp_rd_data[2*CODES-1:0];
    end
  end

  // SWEEP STEP
  // Each word takes c = 4 / comb codes, one for each lane slot of the job.
  job_t               sweep_job;
  logic [2*CODES-1:0] word_codes;
  logic [1:0]         word_comb;
  logic [15:0]        payload_phase;
  logic [15:0]        ramp_step;
  logic [15:0]        ramp_phase [4];

  assign sweep_job = jobs[short_set][short_slot];

  function automatic logic [15:0] qpsk(logic x0, logic x1);
    return {x1, x0 ^ x1, 14'h2000};
  endfunction

  always_ff @(posedge clk) begin
    if (short_valid) begin
      if (short_first) begin
        word_codes <= codes[short_set][short_slot];
        word_comb <= sweep_job.comb;
        ramp_step <= sweep_job.ramp << (3'd2 - {1'b0, sweep_job.comb});
        if (sweep_job.kind != KIND_F1) begin
          payload_phase <= '0;
        end else if (sweep_job.bpsk) begin
          payload_phase <= qpsk(sweep_job.payload[0], sweep_job.payload[0]);
        end else begin
          payload_phase <= qpsk(sweep_job.payload[0], sweep_job.payload[1]);
        end
      end else begin
        word_codes <= word_codes >> (4'd8 >> word_comb);
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] sub_slot;

    assign sub_slot = 2'(lane >> sweep_job.comb);

    always_ff @(posedge clk) begin
      if (short_valid && short_mask[lane]) begin
        if (short_first) begin
          ramp_phase[lane] <= 16'(sweep_job.ramp * sub_slot);
        end else begin
          ramp_phase[lane] <= ramp_phase[lane] + ramp_step;
        end
      end
    end
  end

  // PHASE
  // phi = 2 code - 3 eighths of a turn, plus the ramp and the format 1 payload.
  logic [3:0][15:0] sum_phase;

  for (genvar lane = 0; lane < 4; lane++) begin : g_phase
    logic [1:0] sub_slot;
    logic [1:0] code;

    assign sub_slot = 2'(lane >> word_comb);
    assign code = word_codes[2*sub_slot +: 2];

    always_ff @(posedge clk) begin
      sum_phase[lane] <= {code, 14'd0} - 16'd24576 + ramp_phase[lane] + payload_phase;
      short_phase[lane] <= sum_phase[lane];
    end
  end

endmodule
