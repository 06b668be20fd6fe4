// ==========================================================================
// gpe_lane.sv    Lane partition: frame update, pulse queue, FIFO
// ==========================================================================

module gpe_lane
  import gpe_pkg::*;
#(
  parameter int QUEUE_DEPTH = LANE_QUEUE_DEPTH
) (
  input  logic                    clk_core,
  input  logic                    clk_core_free,
  input  logic                    clk_wg,
  input  logic                    rst_core_n,
  input  logic                    rst_wg_n,

  // Request
  input  logic                    req_valid,
  input  logic [2:0]              req_op,
  input  logic [FRAME_W-1:0]      req_frame,
  input  logic [START_W-1:0]      req_start,
  input  logic [ANGLE_W-1:0]      req_angle,
  input  logic [AMP_W-1:0]        req_amplitude,
  input  logic [ENV_W-1:0]        req_envelope,
  input  logic [DUR_W-1:0]        req_duration,
  input  logic [OFFSET_W-1:0]     req_offset,
  input  logic [FRAME_WORD_W-1:0] req_load,
  input  logic [FRAME_WORD_W-1:0] frame_rdata,

  // Frame write-back
  output logic                    wb_valid,
  output logic [FRAME_W-1:0]      wb_frame,
  output logic [FRAME_WORD_W-1:0] wb_data,

  // Release and credits
  input  logic [START_W-1:0]      release_time,
  input  logic                    release_valid,
  output logic                    credit_return,
  output logic                    pulse_dropped,
  output logic                    need_clock,
  output logic                    wg_in_reset,

  // Waveform generator
  output logic                    pulse_valid,
  output logic [PULSE_W-1:0]      pulse_data,
  input  logic                    pulse_ready,

  // Scan
  input  logic                    scan_en,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  // A pulse requested in cycle C is written into the queue at the end of
  // cycle C+4 and can be released from cycle C+5 on. The top delays the
  // release time by the package's QUEUE_LATENCY, which must not be less.
  localparam int LANE_QUEUE_LATENCY = 5;
  localparam int CARRY_STAGES       = LANE_QUEUE_LATENCY - 2;

  // Scan chains are stitched in layout
  assign scan_out = '0;

  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);

  // ------------------------------------------------------------------------
  // Datapath reset
  // ------------------------------------------------------------------------

  // The core reset reaches some thousands of datapath flops, more than its
  // input budget leaves time for, so it passes one register first. This
  // register is on clk_core_free so that it follows the reset pin while the
  // gate is closed. The control keeps the reset pin itself, which its
  // handshake timing counts on.
  logic datapath_rst_n;

  always_ff @(posedge clk_core_free) begin
    datapath_rst_n <= rst_core_n;
  end

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic                    in_valid;
  lane_op_t                in_op;
  logic [FRAME_W-1:0]      in_frame;
  logic [START_W-1:0]      in_start;
  logic [ANGLE_W-1:0]      in_angle;
  logic [AMP_W-1:0]        in_amplitude;
  logic [ENV_W-1:0]        in_envelope;
  logic [DUR_W-1:0]        in_duration;
  logic [OFFSET_W-1:0]     in_offset;
  logic [FRAME_WORD_W-1:0] in_load;
  logic [FRAME_WORD_W-1:0] in_frame_word;

  always_ff @(posedge clk_core) begin
    if (!datapath_rst_n) begin
      in_valid      <= 1'b0;
      in_op         <= OP_PULSE;
      in_frame      <= '0;
      in_start      <= '0;
      in_angle      <= '0;
      in_amplitude  <= '0;
      in_envelope   <= '0;
      in_duration   <= '0;
      in_offset     <= '0;
      in_load       <= '0;
      in_frame_word <= '0;
    end else begin
      in_valid      <= req_valid;
      in_op         <= lane_op_t'(req_op);
      in_frame      <= req_frame;
      in_start      <= req_start;
      in_angle      <= req_angle;
      in_amplitude  <= req_amplitude;
      in_envelope   <= req_envelope;
      in_duration   <= req_duration;
      in_offset     <= req_offset;
      in_load       <= req_load;
      in_frame_word <= frame_rdata;
    end
  end

  // ------------------------------------------------------------------------
  // Phase and amplitude
  // ------------------------------------------------------------------------

  logic [PHASE_W-1:0] phase;
  logic [AMP_W-1:0]   amplitude;

  lane_phase u_phase (
    .clk        (clk_core),
    .rst_n      (datapath_rst_n),
    .req_valid  (in_valid),
    .req_op     (in_op),
    .req_frame  (in_frame),
    .req_time   (in_start[31:0]),
    .req_angle  (in_angle),
    .req_offset (in_offset),
    .req_load   (in_load),
    .frame_word (in_frame_word),
    .phase      (phase),
    .wb_valid   (wb_valid),
    .wb_frame   (wb_frame),
    .wb_data    (wb_data)
  );

  lane_amp u_amp (
    .clk           (clk_core),
    .rst_n         (datapath_rst_n),
    .req_op        (in_op),
    .req_amplitude (in_amplitude),
    .req_angle     (in_angle),
    .amplitude     (amplitude)
  );

  // ------------------------------------------------------------------------
  // Pulse fields carried to the queue
  // ------------------------------------------------------------------------

  logic               carry_pulse    [CARRY_STAGES];
  logic [START_W-1:0] carry_start    [CARRY_STAGES];
  logic [ENV_W-1:0]   carry_envelope [CARRY_STAGES];
  logic [DUR_W-1:0]   carry_duration [CARRY_STAGES];

  always_ff @(posedge clk_core) begin
    if (!datapath_rst_n) begin
      for (int i = 0; i < CARRY_STAGES; i++) begin
        carry_pulse[i]    <= 1'b0;
        carry_start[i]    <= '0;
        carry_envelope[i] <= '0;
        carry_duration[i] <= '0;
      end
    end else begin
      carry_pulse[0]    <= in_valid && ((in_op == OP_PULSE) || (in_op == OP_TQ_PULSE));
      carry_start[0]    <= in_start;
      carry_envelope[0] <= in_envelope;
      carry_duration[0] <= in_duration;
      for (int i = 1; i < CARRY_STAGES; i++) begin
        carry_pulse[i]    <= carry_pulse[i-1];
        carry_start[i]    <= carry_start[i-1];
        carry_envelope[i] <= carry_envelope[i-1];
        carry_duration[i] <= carry_duration[i-1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Queue
  // ------------------------------------------------------------------------

  logic               pop;
  logic               release_head;
  logic               head_valid;
  logic [START_W-1:0] head_start;
  logic [63:0]        head_body;

  lane_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .insert       (carry_pulse[CARRY_STAGES-1]),
    .insert_start (carry_start[CARRY_STAGES-1]),
    .insert_body  ({phase, amplitude, carry_envelope[CARRY_STAGES-1], carry_duration[CARRY_STAGES-1]}),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_start   (head_start),
    .head_body    (head_body)
  );

  // ------------------------------------------------------------------------
  // FIFO and control
  // ------------------------------------------------------------------------

  logic [3:0] fifo_count;
  logic       fifo_room;
  logic       read_halted;
  logic       read_cleared;
  logic       write_reset;
  logic       write_clear;

  lane_fifo u_fifo (
    .clk_core      (clk_core),
    .clk_core_free (clk_core_free),
    .clk_wg        (clk_wg),
    .rst_wg_n      (rst_wg_n),
    .write         (release_head),
    .write_data    ({head_start, head_body}),
    .write_reset   (write_reset),
    .write_clear   (write_clear),
    .count         (fifo_count),
    .room          (fifo_room),
    .read_halted   (read_halted),
    .read_cleared  (read_cleared),
    .pulse_valid   (pulse_valid),
    .pulse_data    (pulse_data),
    .pulse_ready   (pulse_ready)
  );

  lane_ctrl u_ctrl (
    .clk           (clk_core_free),
    .rst_n         (rst_core_n),
    .rst_wg_n      (rst_wg_n),
    .release_time  (release_time),
    .release_valid (release_valid),
    .head_valid    (head_valid),
    .head_start    (head_start),
    .pop           (pop),
    .release_head  (release_head),
    .fifo_count    (fifo_count),
    .fifo_room     (fifo_room),
    .read_halted   (read_halted),
    .read_cleared  (read_cleared),
    .write_reset   (write_reset),
    .write_clear   (write_clear),
    .credit_return (credit_return),
    .pulse_dropped (pulse_dropped),
    .need_clock    (need_clock),
    .wg_in_reset   (wg_in_reset)
  );

endmodule
