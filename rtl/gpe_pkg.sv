// ==========================================================================
// gpe_pkg.sv    Word layouts, actions and sizes
// ==========================================================================

package gpe_pkg;

  // Sizes
  localparam int LANES       = 8;
  localparam int FRAMES      = 64;
  /* verilator lint_off UNUSEDPARAM */
  localparam int RECORDS     = 1024;
  /* verilator lint_on UNUSEDPARAM */
  localparam int LANE_CHAINS = 10;
  localparam int TOP_CHAINS  = 16;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // Gate word
  localparam int GATE_W      = 96;
  localparam int START_W     = 48;
  localparam int ANGLE_W     = 32;
  localparam int QUBIT_W     = 7;
  localparam int TYPE_W      = 3;

  // Calibration record
  localparam int RECORD_W    = 64;
  localparam int AMP_W       = 16;
  localparam int ENV_W       = 8;
  localparam int DUR_W       = 16;
  localparam int FRAME_W     = 6;
  localparam int OFFSET_W    = 16;

  // Frame word and pulse command
  localparam int FRAME_WORD_W = 64;
  localparam int PHASE_W      = 24;
  localparam int PULSE_W      = 112;

  // Ordering, lane timing and loads. The lane's queue latency must not
  // exceed QUEUE_LATENCY.
  localparam int LANE_QUEUE_DEPTH   = 16;
  localparam int KEY_W              = 9;
  localparam int HOLD_DEPTH         = 8;
  localparam int LANE_CREDITS       = LANE_QUEUE_DEPTH;
  localparam int QUEUE_LATENCY      = 6;
  localparam int ISSUE_TO_REQUEST   = 2;
  localparam int WRITE_BACK_LATENCY = 5;
  localparam int RELEASE_DELAY      = ISSUE_TO_REQUEST + QUEUE_LATENCY;
  localparam int CALIB_WAIT_LIMIT   = 16;

  localparam logic [1:0] LOAD_KIND_CALIBRATION = 2'd1;
  localparam logic [1:0] LOAD_KIND_FRAME       = 2'd2;

  // Record actions
  typedef enum logic [1:0] {
    ACT_PULSE     = 2'd0,
    ACT_VIRTUAL_Z = 2'd1,
    ACT_FREQ_SET  = 2'd2,
    ACT_TWO_QUBIT = 2'd3
  } action_t;

  // Lane request operations
  typedef enum logic [2:0] {
    OP_PULSE     = 3'd0,
    OP_VIRTUAL_Z = 3'd1,
    OP_FREQ_SET  = 3'd2,
    OP_TQ_PULSE  = 3'd3,
    OP_TQ_ADD    = 3'd4,
    OP_LOAD      = 3'd5
  } lane_op_t;

  // Request fields carried from the record stage to the lane
  typedef struct packed {
    logic [START_W-1:0]  start;
    logic [ANGLE_W-1:0]  angle;
    logic [AMP_W-1:0]    amplitude;
    logic [ENV_W-1:0]    envelope;
    logic [DUR_W-1:0]    duration;
    logic [OFFSET_W-1:0] offset;
  } request_t;

  // Gate word fields
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] gate_reserved(input logic [GATE_W-1:0] gate);
    return gate[95:90];
  endfunction

  function automatic logic [TYPE_W-1:0] gate_type(input logic [GATE_W-1:0] gate);
    return gate[89:87];
  endfunction

  function automatic logic [QUBIT_W-1:0] gate_qubit(input logic [GATE_W-1:0] gate);
    return gate[86:80];
  endfunction

  function automatic logic [ANGLE_W-1:0] gate_angle(input logic [GATE_W-1:0] gate);
    return gate[79:48];
  endfunction

  function automatic logic [START_W-1:0] gate_start(input logic [GATE_W-1:0] gate);
    return gate[47:0];
  endfunction

  // Calibration record fields
  function automatic action_t rec_action(input logic [RECORD_W-1:0] rec);
    return action_t'(rec[63:62]);
  endfunction

  function automatic logic [ENV_W-1:0] rec_envelope(input logic [RECORD_W-1:0] rec);
    return rec[61:54];
  endfunction

  function automatic logic [AMP_W-1:0] rec_amplitude(input logic [RECORD_W-1:0] rec);
    return rec[53:38];
  endfunction

  function automatic logic [DUR_W-1:0] rec_duration(input logic [RECORD_W-1:0] rec);
    return rec[37:22];
  endfunction

  function automatic logic [FRAME_W-1:0] rec_frame(input logic [RECORD_W-1:0] rec);
    return rec[21:16];
  endfunction

  function automatic logic [OFFSET_W-1:0] rec_offset(input logic [RECORD_W-1:0] rec);
    return rec[15:0];
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Start times compare modulo 2^48: a is earlier than b when (b - a) mod
  // 2^48 lies in [1, 2^47). The top bit of that difference is formed from a
  // magnitude compare of the lower bits, which builds a shallower tree than
  // the subtraction.
  function automatic logic start_earlier(input logic [START_W-1:0] a, input logic [START_W-1:0] b);
    logic borrow;
    borrow = b[START_W-2:0] < a[START_W-2:0];
    return (a != b) && !(a[START_W-1] ^ b[START_W-1] ^ borrow);
  endfunction

endpackage
