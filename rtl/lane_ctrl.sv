// ==========================================================================
// lane_ctrl.sv    Release, credits and waveform reset handling
// ==========================================================================

module lane_ctrl
  import gpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_wg_n,

  // Release time from the top
  input  logic [START_W-1:0] release_time,
  input  logic               release_valid,

  // Queue head
  input  logic               head_valid,
  input  logic [START_W-1:0] head_start,
  output logic               pop,
  output logic               release_head,

  // FIFO write side
  input  logic [3:0]         fifo_count,
  input  logic               fifo_room,
  input  logic               read_halted,
  input  logic               read_cleared,
  output logic               write_reset,
  output logic               write_clear,

  // Top
  output logic               credit_return,
  output logic               pulse_dropped,
  output logic               need_clock,
  output logic               wg_in_reset
);

  // ------------------------------------------------------------------------
  // Waveform reset seen on clk_core_free
  // ------------------------------------------------------------------------

  logic wg_rst_n;
  logic wg_reset_seen;

  gpe_reset_sync u_wg_reset (
    .clk       (clk),
    .rst_n_in  (rst_wg_n),
    .rst_n_out (wg_rst_n)
  );

  assign wg_reset_seen = !wg_rst_n;
  assign wg_in_reset   = read_halted;

  // ------------------------------------------------------------------------
  // Release time register
  // ------------------------------------------------------------------------

  logic [START_W-1:0] release_time_q;
  logic               release_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_time_q  <= '0;
      release_valid_q <= 1'b0;
    end else begin
      release_time_q  <= release_time;
      release_valid_q <= release_valid;
    end
  end

  // ------------------------------------------------------------------------
  // FIFO reset handshake
  // ------------------------------------------------------------------------

  // write_reset and read_cleared form a four-phase handshake with the
  // read side. A core reset goes through RESTART, which waits for the
  // previous handshake to finish so that a stale read_cleared is never
  // taken as an answer, and then holds the pair in CLEAR and HOLD.
  typedef enum logic [2:0] {
    RUN,
    HALT,
    SETTLE,
    CLEAR,
    HOLD,
    RESUME,
    RESTART
  } pair_state_t;

  pair_state_t state;
  pair_state_t state_next;
  logic [1:0]  settle;
  logic        wg_case;
  logic        running;
  logic        capture;

  assign running     = (state == RUN) || (state == RESUME);
  assign write_clear = ((state == CLEAR) || (state == HOLD)) && read_cleared;
  assign capture     = (state == SETTLE) && (settle == 2'd3);

  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (!rst_n) begin
          state_next = read_cleared ? RESTART : CLEAR;
        end else if (wg_reset_seen) begin
          state_next = HALT;
        end
      end
      HALT: begin
        if (!rst_n) begin
          state_next = RESTART;
        end else if (read_halted) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!rst_n) begin
          state_next = RESTART;
        end else if (capture) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (read_cleared) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (rst_n && !wg_reset_seen) begin
          state_next = RESUME;
        end
      end
      RESUME: begin
        if (!rst_n) begin
          state_next = RESTART;
        end else if (!read_cleared) begin
          state_next = RUN;
        end
      end
      RESTART: begin
        if (!read_cleared) begin
          state_next = CLEAR;
        end
      end
      default: begin
        state_next = RESTART;
      end
    endcase
  end

  // The state register is not forced to one value by the core reset: it
  // steps through the handshake, which needs several cycles of both clocks.
  always_ff @(posedge clk) begin
    state       <= state_next;
    write_reset <= (state_next == CLEAR) || (state_next == HOLD);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle  <= '0;
      wg_case <= 1'b0;
    end else begin
      if (state == SETTLE) begin
        settle <= settle + 2'd1;
      end else begin
        settle <= '0;
      end
      if ((state_next == RUN) || (state_next == RESUME)) begin
        wg_case <= 1'b0;
      end else if (wg_reset_seen) begin
        wg_case <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Release and drop
  // ------------------------------------------------------------------------

  // need_clock in one cycle opens the lane's gated clock at the end of
  // the next, so granted marks the edges at which the queue and the FIFO
  // storage are known to be clocked.
  logic due;
  logic releasable;
  logic granted;
  logic drop;

  assign due          = !start_earlier(release_time_q, head_start);
  assign releasable   = running && head_valid && release_valid_q && due && fifo_room;
  assign release_head = granted && releasable;
  assign drop         = granted && wg_case && head_valid;
  assign pop          = release_head || drop;

  // ------------------------------------------------------------------------
  // Credit and drop returns
  // ------------------------------------------------------------------------

  // Commands lost from the FIFO had their credit returned on release, so
  // they raise pulse_dropped alone, in cycles without a queue drop.
  logic [4:0] fifo_drops;
  logic       fifo_drop;

  assign fifo_drop = (fifo_drops != '0) && !drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_drops <= '0;
    end else if (capture) begin
      fifo_drops <= fifo_drops + 5'(fifo_count) - 5'(fifo_drop);
    end else if (fifo_drop) begin
      fifo_drops <= fifo_drops - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      pulse_dropped <= 1'b0;
      need_clock    <= 1'b1;
      granted       <= 1'b0;
    end else begin
      credit_return <= pop;
      pulse_dropped <= drop || fifo_drop;
      need_clock    <= releasable || !running || (fifo_drops != '0);
      granted       <= need_clock;
    end
  end

endmodule
