// ==========================================================================
// lane_queue.sv    Time-ordered pulse queue
// ==========================================================================

module lane_queue
  import gpe_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  // New pulse
  input  logic               insert,
  input  logic [START_W-1:0] insert_start,
  input  logic [63:0]        insert_body,

  // Head removal, released or dropped
  input  logic               pop,

  // Head entry
  output logic               head_valid,
  output logic [START_W-1:0] head_start,
  output logic [63:0]        head_body
);

  // ------------------------------------------------------------------------
  // Entries, earliest first
  // ------------------------------------------------------------------------

  logic               valid [DEPTH];
  logic [START_W-1:0] start [DEPTH];
  logic [63:0]        body  [DEPTH];

  assign head_valid = valid[0];
  assign head_start = start[0];
  assign head_body  = body[0];

  // ------------------------------------------------------------------------
  // Insert position
  // ------------------------------------------------------------------------

  // place[i] is set when the new pulse belongs at or before entry i.
  // Equal start times go behind the entries already held. The running
  // OR keeps the position unique even for start times that do not lie
  // within half the time range of each other.
  logic [DEPTH:0] place;
  logic [DEPTH:0] after;
  logic [DEPTH:0] after_above;
  logic [DEPTH:0] after_popped;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      place[i] = !valid[i] || start_earlier(insert_start, start[i]);
    end
    place[DEPTH] = 1'b1;
  end

  always_comb begin
    logic any;
    any = 1'b0;
    for (int i = 0; i <= DEPTH; i++) begin
      any      = any || place[i];
      after[i] = any;
    end
  end

  // Position of the entry above, before and after the head leaves
  assign after_above  = {after[DEPTH-1:0], 1'b0};
  assign after_popped = {after[DEPTH:1], 1'b0};

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------

  // Each entry takes the new pulse, its own value or a neighbour. With a
  // pop the queue moves up by one and the new pulse is placed among the
  // remaining entries.
  typedef enum logic [1:0] {
    TAKE_OWN,
    TAKE_NEW,
    TAKE_BELOW,
    TAKE_ABOVE
  } take_t;

  take_t take [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      take[i] = TAKE_OWN;
      if (pop) begin
        take[i] = TAKE_BELOW;
        if (insert && after[i+1]) begin
          take[i] = after_popped[i] ? TAKE_OWN : TAKE_NEW;
        end
      end else if (insert && after[i]) begin
        take[i] = after_above[i] ? TAKE_ABOVE : TAKE_NEW;
      end
    end
  end

  // Neighbours, with an empty entry past each end
  logic               column_valid [DEPTH+2];
  logic [START_W-1:0] column_start [DEPTH+2];
  logic [63:0]        column_body  [DEPTH+2];

  always_comb begin
    column_valid[0]       = 1'b0;
    column_start[0]       = '0;
    column_body[0]        = '0;
    column_valid[DEPTH+1] = 1'b0;
    column_start[DEPTH+1] = '0;
    column_body[DEPTH+1]  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      column_valid[i+1] = valid[i];
      column_start[i+1] = start[i];
      column_body[i+1]  = body[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= 1'b0;
        start[i] <= '0;
        body[i]  <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        case (take[i])
          TAKE_NEW: begin
            valid[i] <= 1'b1;
            start[i] <= insert_start;
            body[i]  <= insert_body;
          end
          TAKE_BELOW: begin
            valid[i] <= column_valid[i+2];
            start[i] <= column_start[i+2];
            body[i]  <= column_body[i+2];
          end
          TAKE_ABOVE: begin
            valid[i] <= column_valid[i];
            start[i] <= column_start[i];
            body[i]  <= column_body[i];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  // Credits bound the pulses in flight, so a full queue never takes a
  // pulse without giving one up in the same cycle. The checks wait for a
  // first reset, because a simulation may start from any register state.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(insert && !pop && valid[DEPTH-1]));
      assert (!(pop && !valid[0]));
    end
  end

endmodule
