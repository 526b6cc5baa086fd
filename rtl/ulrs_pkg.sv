// Shared types and constants of the generator.
package ulrs_pkg;

  // SIZES
  localparam int WORDS = 819;           // words of a port-symbol
  localparam int MAP_WORDS = 205;       // 16 owner codes a map word
  localparam int SLOTS = 8;             // job slots a set
  localparam int UCI_BEATS = 16;        // UCI buffer depth
  localparam int SRC_LAT = 3;           // sweep head to source outputs
  localparam int IQ_LAT = 5;            // phase_iq pipeline
  localparam int COVER_LAT = 6;         // cover_amp pipeline

  // JOB KINDS
  localparam logic [3:0] KIND_ZC = 4'd0;
  localparam logic [3:0] KIND_SHORT = 4'd1;
  localparam logic [3:0] KIND_GOLD = 4'd2;
  localparam logic [3:0] KIND_F0 = 4'd3;
  localparam logic [3:0] KIND_F1 = 4'd4;
  localparam logic [3:0] KIND_F2 = 4'd5;
  localparam logic [3:0] KIND_F3 = 4'd6;
  localparam logic [3:0] KIND_F4 = 4'd7;
  localparam logic [3:0] KIND_EMPTY = 4'd15;

  // STATUS BITS
  localparam int ST_OVERLAP = 0;
  localparam int ST_SOURCE = 1;
  localparam int ST_LATE = 2;
  localparam int ST_BAD_DESC = 3;
  localparam int ST_SLOTS = 4;
  localparam int ST_DFT = 5;
  localparam int ST_STROBE = 6;

  // DECODED JOB
  typedef struct packed {
    logic        valid;                 // slot holds a job that passed decode
    logic [3:0]  kind;
    logic [8:0]  start;                 // start_eff, after hopping
    logic [8:0]  nprb;
    logic [1:0]  comb;                  // code: 0 for 1, 1 for 2, 2 for 4
    logic [1:0]  comb_offset;
    logic [15:0] ramp;
    logic [11:0] zc_prime;              // group in bits 4:0 for short sequences
    logic [11:0] zc_root;
    logic [15:0] amplitude;
    logic [2:0]  cover_profile;
    logic [2:0]  gold_a;
    logic [2:0]  gold_b;
    logic        bpsk;
    logic [1:0]  payload;
    logic        sf4;
    logic [1:0]  occ;
    logic [3:0]  uci_first;             // first beat in the UCI buffer
    logic [3:0]  uci_count;             // beats of this job
  } job_t;

endpackage
