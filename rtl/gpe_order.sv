// ==========================================================================
// gpe_order.sv    Ordering unit: busy map, hold queue, release time
// ==========================================================================

module gpe_order
  import gpe_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          core_rst_n,

  // Record stage
  input  logic                          rec_valid,
  input  logic [RECORD_W-1:0]           rec_record,
  input  logic [2:0]                    rec_lane,
  input  logic [ANGLE_W-1:0]            rec_angle,
  input  logic [START_W-1:0]            rec_start,
  input  logic                          rec_in_order,
  output logic                          rec_pop,

  // Gates between the gate bus and the record stage
  input  logic [2:0]                    upstream_gates,
  input  logic                          upstream_discard,

  // Frame load
  input  logic                          load_req,
  input  logic [1:0]                    load_kind,
  input  logic [KEY_W-1:0]              load_addr,
  input  logic [FRAME_WORD_W-1:0]       load_data,
  input  logic                          load_landed,
  output logic                          frame_load_done,

  // Credits returned by the lanes
  input  logic [LANES-1:0]              credit_return,

  // Issue
  input  logic                          issue_hold,
  output logic                          issue_valid,
  output logic [2:0]                    issue_op,
  output logic [KEY_W-1:0]              issue_key_a,
  output request_t                      issue_request,
  output logic [LANES-1:0]              lane_wake,

  // Frame writes about to land
  input  logic [1:0]                    clear_valid,
  input  logic [1:0][KEY_W-1:0]         clear_key,

  // Release time
  output logic [START_W-1:0]            release_time,
  output logic                          release_valid,

  // Counter
  input  logic                          clear_errors,
  output logic [31:0]                   err_same_frame
);

  localparam int SLOT_W = $clog2(HOLD_DEPTH + 1);

  // ------------------------------------------------------------------------
  // Frame key helpers
  // ------------------------------------------------------------------------

  // A key hits a pair when either valid entry of the pair names it
  function automatic logic key_hit(
    input logic [KEY_W-1:0]      key,
    input logic [1:0]            valid,
    input logic [1:0][KEY_W-1:0] keys
  );
    return (valid[0] & (keys[0] == key)) | (valid[1] & (keys[1] == key));
  endfunction

  function automatic logic [LANES-1:0] lane_bit(input logic [2:0] lane);
    return LANES'(1) << lane;
  endfunction

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  // Busy map, indexed by {lane, frame}
  logic [LANES*FRAMES-1:0]              busy_map;

  // Frames set by last cycle's issue, not yet in the map or the slots
  logic [1:0]                           set_valid;
  logic [1:0][KEY_W-1:0]                set_key;

  // New gate
  logic                                 new_valid;
  logic [2:0]                           new_op;
  logic [KEY_W-1:0]                     new_key_a;
  logic                                 new_busy_a;
  logic                                 new_busy_b;
  request_t                             new_request;

  // Hold queue slots
  logic [HOLD_DEPTH-1:0]                slot_valid;
  logic [HOLD_DEPTH-1:0][2:0]           slot_op;
  logic [HOLD_DEPTH-1:0][KEY_W-1:0]     slot_key_a;
  logic [HOLD_DEPTH-1:0]                slot_busy_a;
  logic [HOLD_DEPTH-1:0]                slot_busy_b;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_depends;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_older;
  request_t [HOLD_DEPTH-1:0]            slot_request;
  logic [SLOT_W-1:0]                    slot_count;

  // Credits
  logic [LANES-1:0][3:0]                lane_credits;

  // Frame load
  logic                                 load_req_seen;
  logic [1:0]                           load_kind_seen;
  logic [KEY_W-1:0]                     load_addr_seen;
  logic                                 frame_load_waiting;
  logic [2:0]                           frame_load_ahead;
  logic                                 frame_load_in_flight;
  logic                                 frame_load_abandoned;

  // Release time
  logic [START_W-1:0]                   highest_start;
  logic                                 highest_valid;
  logic [START_W-1:0]                   oldest_start;
  logic                                 oldest_valid;
  logic [START_W-1:0]                   bound_highest;
  logic                                 bound_valid;
  logic [START_W-1:0]                   candidate_start;
  logic                                 candidate_valid;
  logic [START_W-1:0]                   release_start;
  logic                                 release_formed;

  // ------------------------------------------------------------------------
  // Record decode
  // ------------------------------------------------------------------------

  action_t                              record_action;
  logic [KEY_W-1:0]                     record_key_a;
  logic [KEY_W-1:0]                     record_key_b;
  logic                                 record_two;
  logic                                 record_same_frame;
  logic                                 record_takes_credit;
  logic [2:0]                           record_op;
  request_t                             record_request;

  assign record_action       = rec_action(rec_record);
  assign record_key_a        = {rec_lane, rec_frame(rec_record)};
  assign record_key_b        = rec_angle[31:23];
  assign record_two          = record_action == ACT_TWO_QUBIT;
  assign record_same_frame   = record_two & (record_key_a == record_key_b);
  assign record_takes_credit = (record_action == ACT_PULSE) | record_two;

  always_comb begin
    case (record_action)
      ACT_PULSE:     record_op = OP_PULSE;
      ACT_VIRTUAL_Z: record_op = OP_VIRTUAL_Z;
      ACT_FREQ_SET:  record_op = OP_FREQ_SET;
      default:       record_op = OP_TQ_PULSE;
    endcase
  end

  assign record_request.start     = rec_start;
  assign record_request.angle     = rec_angle;
  assign record_request.amplitude = rec_amplitude(rec_record);
  assign record_request.envelope  = rec_envelope(rec_record);
  assign record_request.duration  = rec_duration(rec_record);
  assign record_request.offset    = rec_offset(rec_record);

  // ------------------------------------------------------------------------
  // Entry into the ordering unit
  // ------------------------------------------------------------------------

  logic                                 new_room;
  logic                                 credit_ok;
  logic                                 frame_load_ready;
  logic                                 load_enter;
  logic                                 gate_enter;
  logic [LANES-1:0]                     credit_take;

  // The new-gate register always leaves, by issue or into a free slot, so a
  // count that leaves room for it is enough.
  assign new_room = (slot_count + SLOT_W'(new_valid)) < SLOT_W'(HOLD_DEPTH);

  assign credit_ok        = lane_credits[rec_lane] != 4'd0;
  assign frame_load_ready = frame_load_waiting & (frame_load_ahead == 3'd0) & load_req;
  assign load_enter       = frame_load_ready & new_room;
  assign gate_enter       = rec_valid & !record_same_frame & new_room & !load_enter
                          & (credit_ok | !record_takes_credit);
  assign rec_pop          = gate_enter | (rec_valid & record_same_frame);

  always_comb begin
    credit_take = '0;
    if (gate_enter & record_takes_credit) begin
      credit_take[rec_lane] = 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Busy map lookup for the entering gate or load
  // ------------------------------------------------------------------------

  logic [KEY_W-1:0]                     enter_key_a;
  logic                                 enter_busy_a;
  logic                                 enter_busy_b;

  // The map lags the issue by a cycle and the slots see this cycle's
  // clears at the edge, so both are folded into the lookup here.
  assign enter_key_a  = load_enter ? load_addr_seen : record_key_a;
  assign enter_busy_a = (busy_map[enter_key_a] & !key_hit(enter_key_a, clear_valid, clear_key))
                      | key_hit(enter_key_a, set_valid, set_key);
  assign enter_busy_b = (busy_map[record_key_b] & !key_hit(record_key_b, clear_valid, clear_key))
                      | key_hit(record_key_b, set_valid, set_key);

  // ------------------------------------------------------------------------
  // Eligibility
  // ------------------------------------------------------------------------

  logic [HOLD_DEPTH-1:0]                slot_two;
  logic [HOLD_DEPTH-1:0][KEY_W-1:0]     slot_key_b;
  logic [HOLD_DEPTH-1:0]                slot_blocked_a;
  logic [HOLD_DEPTH-1:0]                slot_blocked_b;
  logic [HOLD_DEPTH-1:0]                slot_eligible;
  logic [HOLD_DEPTH-1:0]                slot_pick;
  logic                                 held_issue;

  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_two[e]       = slot_op[e] == OP_TQ_PULSE;
      slot_key_b[e]     = slot_request[e].angle[31:23];
      slot_blocked_a[e] = slot_busy_a[e] | key_hit(slot_key_a[e], set_valid, set_key);
      slot_blocked_b[e] = slot_two[e] & (slot_busy_b[e] | key_hit(slot_key_b[e], set_valid, set_key));
      slot_eligible[e]  = slot_valid[e] & !slot_blocked_a[e] & !slot_blocked_b[e]
                        & !(|slot_depends[e]) & !issue_hold;
    end
  end

  // Oldest eligible slot
  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_pick[e] = slot_eligible[e];
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        if (slot_older[k][e] & slot_eligible[k]) begin
          slot_pick[e] = 1'b0;
        end
      end
    end
  end

  assign held_issue = |slot_eligible;

  logic                                 new_two;
  logic [KEY_W-1:0]                     new_key_b;
  logic [HOLD_DEPTH-1:0]                new_conflict;
  logic                                 new_blocked;
  logic                                 new_eligible;
  logic                                 new_issue;

  assign new_two   = new_op == OP_TQ_PULSE;
  assign new_key_b = new_request.angle[31:23];

  // Held slots that share a frame with the new gate
  always_comb begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      new_conflict[k] = slot_valid[k]
                      & ((new_key_a == slot_key_a[k])
                      | (slot_two[k] & (new_key_a == slot_key_b[k]))
                      | (new_two & (new_key_b == slot_key_a[k]))
                      | (new_two & slot_two[k] & (new_key_b == slot_key_b[k])));
    end
  end

  assign new_blocked  = new_busy_a | key_hit(new_key_a, set_valid, set_key)
                      | (new_two & (new_busy_b | key_hit(new_key_b, set_valid, set_key)));
  assign new_eligible = new_valid & !new_blocked & !(|new_conflict) & !issue_hold;
  assign new_issue    = new_eligible & !held_issue;

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  // One-hot select over the slots and the new gate
  always_comb begin
    issue_op      = {3{new_issue}} & new_op;
    issue_key_a   = {KEY_W{new_issue}} & new_key_a;
    issue_request = {$bits(request_t){new_issue}} & new_request;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      issue_op      = issue_op | ({3{slot_pick[e]}} & slot_op[e]);
      issue_key_a   = issue_key_a | ({KEY_W{slot_pick[e]}} & slot_key_a[e]);
      issue_request = issue_request | ({$bits(request_t){slot_pick[e]}} & slot_request[e]);
    end
  end

  assign issue_valid = held_issue | new_issue;

  logic                                 issue_writes;
  logic                                 issue_two;

  assign issue_writes = issue_op != OP_PULSE;
  assign issue_two    = issue_op == OP_TQ_PULSE;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      set_valid <= '0;
    end else begin
      set_valid[0] <= issue_valid & issue_writes;
      set_valid[1] <= issue_valid & issue_two;
    end
  end

  always_ff @(posedge clk_core) begin
    set_key[0] <= issue_key_a;
    set_key[1] <= issue_request.angle[31:23];
  end

  // Lanes that may take a request at the end of this cycle
  always_comb begin
    lane_wake = '0;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      if (slot_eligible[e]) begin
        lane_wake = lane_wake | lane_bit(slot_key_a[e][8:6]);
      end
      if (slot_eligible[e] & slot_two[e]) begin
        lane_wake = lane_wake | lane_bit(slot_key_b[e][8:6]);
      end
    end
    if (new_eligible) begin
      lane_wake = lane_wake | lane_bit(new_key_a[8:6]);
    end
    if (new_eligible & new_two) begin
      lane_wake = lane_wake | lane_bit(new_key_b[8:6]);
    end
  end

  // ------------------------------------------------------------------------
  // Busy map
  // ------------------------------------------------------------------------

  // A frame is never set and cleared in one cycle, because a write in
  // flight keeps it busy until the clear.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy_map <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (clear_valid[i]) begin
          busy_map[clear_key[i]] <= 1'b0;
        end
      end
      for (int i = 0; i < 2; i++) begin
        if (set_valid[i]) begin
          busy_map[set_key[i]] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // New gate register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= gate_enter | load_enter;
    end
  end

  // A frame load carries its word in the angle and the low start bits
  always_ff @(posedge clk_core) begin
    if (load_enter) begin
      new_op                <= OP_LOAD;
      new_key_a             <= load_addr_seen;
      new_busy_a            <= enter_busy_a;
      new_busy_b            <= 1'b0;
      new_request           <= '0;
      new_request.angle     <= load_data[63:32];
      new_request.start     <= {16'b0, load_data[31:0]};
    end else if (gate_enter) begin
      new_op                <= record_op;
      new_key_a             <= record_key_a;
      new_busy_a            <= enter_busy_a;
      new_busy_b            <= enter_busy_b;
      new_request           <= record_request;
    end
  end

  // ------------------------------------------------------------------------
  // Hold queue
  // ------------------------------------------------------------------------

  logic                                 new_to_slot;
  logic [HOLD_DEPTH-1:0]                slot_free;
  logic [HOLD_DEPTH-1:0]                slot_fill;

  assign new_to_slot = new_valid & !new_issue;

  // Lowest free slot
  always_comb begin
    slot_free = '0;
    for (int e = HOLD_DEPTH - 1; e >= 0; e--) begin
      if (!slot_valid[e]) begin
        slot_free = '0;
        slot_free[e] = 1'b1;
      end
    end
  end

  assign slot_fill = slot_free & {HOLD_DEPTH{new_to_slot}};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slot_valid   <= '0;
      slot_busy_a  <= '0;
      slot_busy_b  <= '0;
      slot_depends <= '0;
      slot_older   <= '0;
      slot_count   <= '0;
    end else begin
      for (int e = 0; e < HOLD_DEPTH; e++) begin
        slot_busy_a[e]  <= (slot_busy_a[e] | key_hit(slot_key_a[e], set_valid, set_key))
                         & !key_hit(slot_key_a[e], clear_valid, clear_key);
        slot_busy_b[e]  <= (slot_busy_b[e] | key_hit(slot_key_b[e], set_valid, set_key))
                         & !key_hit(slot_key_b[e], clear_valid, clear_key);
        slot_depends[e] <= slot_depends[e] & ~slot_pick;
        if (slot_pick[e]) begin
          slot_valid[e] <= 1'b0;
        end
        for (int k = 0; k < HOLD_DEPTH; k++) begin
          if (slot_fill[k]) begin
            slot_older[e][k] <= slot_valid[e];
          end
        end
        if (slot_fill[e]) begin
          slot_valid[e]   <= 1'b1;
          slot_busy_a[e]  <= (new_busy_a | key_hit(new_key_a, set_valid, set_key))
                           & !key_hit(new_key_a, clear_valid, clear_key);
          slot_busy_b[e]  <= (new_busy_b | key_hit(new_key_b, set_valid, set_key))
                           & !key_hit(new_key_b, clear_valid, clear_key);
          slot_depends[e] <= new_conflict & ~slot_pick;
          slot_older[e]   <= '0;
        end
      end
      slot_count <= slot_count + SLOT_W'(new_to_slot) - SLOT_W'(held_issue);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      if (slot_fill[e]) begin
        slot_op[e]      <= new_op;
        slot_key_a[e]   <= new_key_a;
        slot_request[e] <= new_request;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_credits[l] <= 4'(LANE_CREDITS);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_credits[l] <= lane_credits[l] - 4'(credit_take[l]) + 4'(credit_return[l]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame load
  // ------------------------------------------------------------------------

  logic                                 frame_load_start;
  logic [2:0]                           ahead_leaving;
  logic [2:0]                           ahead_start;
  logic [2:0]                           ahead_next;

  assign ahead_leaving = 3'(rec_pop) + 3'(upstream_discard);
  assign ahead_start   = upstream_gates - ahead_leaving;
  assign ahead_next    = (frame_load_ahead > ahead_leaving) ? frame_load_ahead - ahead_leaving : 3'd0;

  assign frame_load_start = load_req_seen & (load_kind_seen == LOAD_KIND_FRAME) & !frame_load_waiting
                          & !frame_load_in_flight & !frame_load_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      load_req_seen <= 1'b0;
    end else begin
      load_req_seen <= load_req;
    end
  end

  always_ff @(posedge clk_core) begin
    load_kind_seen <= load_kind;
    load_addr_seen <= load_addr;
  end

  // The load waits for the gates that were already past the gate bus when
  // it arrived, so that they see the old frame word.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_load_waiting   <= 1'b0;
      frame_load_ahead     <= '0;
      frame_load_in_flight <= 1'b0;
      frame_load_abandoned <= 1'b0;
      frame_load_done      <= 1'b0;
    end else begin
      if (frame_load_start) begin
        frame_load_waiting <= 1'b1;
        frame_load_ahead   <= ahead_start;
      end else if (load_enter | !load_req_seen) begin
        frame_load_waiting <= 1'b0;
      end else begin
        frame_load_ahead   <= ahead_next;
      end

      if (load_enter) begin
        frame_load_in_flight <= 1'b1;
      end else if (load_landed) begin
        frame_load_in_flight <= 1'b0;
      end

      // A cfg reset can drop the request while the load is in flight
      if (load_landed) begin
        frame_load_abandoned <= 1'b0;
      end else if (frame_load_in_flight & !load_req_seen) begin
        frame_load_abandoned <= 1'b1;
      end

      if (!load_req_seen) begin
        frame_load_done <= 1'b0;
      end else if (load_landed & frame_load_in_flight & !frame_load_abandoned) begin
        frame_load_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Release time
  // ------------------------------------------------------------------------

  logic [HOLD_DEPTH-1:0]                slot_timed;
  logic [HOLD_DEPTH-1:0]                slot_oldest;
  logic [START_W-1:0]                   oldest_start_next;

  // Oldest held gate; frame loads carry no start time
  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_timed[e] = slot_valid[e] & (slot_op[e] != OP_LOAD);
    end
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_oldest[e] = slot_timed[e];
      for (int k = 0; k < HOLD_DEPTH; k++) begin
        if (slot_older[k][e] & slot_timed[k]) begin
          slot_oldest[e] = 1'b0;
        end
      end
    end
    oldest_start_next = '0;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      oldest_start_next = oldest_start_next | ({START_W{slot_oldest[e]}} & slot_request[e].start);
    end
  end

  // The first gate after reset sets the highest start without a compare
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      highest_valid <= 1'b0;
    end else if (rec_pop & rec_in_order) begin
      highest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rec_pop & rec_in_order) begin
      highest_start <= rec_start;
    end
  end

  // Three register stages: oldest held start, candidate, running maximum
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      oldest_valid    <= 1'b0;
      bound_valid     <= 1'b0;
      candidate_valid <= 1'b0;
      release_formed  <= 1'b0;
    end else begin
      oldest_valid    <= |slot_timed;
      bound_valid     <= highest_valid;
      candidate_valid <= bound_valid;
      release_formed  <= release_formed | candidate_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    oldest_start  <= oldest_start_next;
    bound_highest <= highest_start;
    if (oldest_valid & start_earlier(oldest_start, bound_highest)) begin
      candidate_start <= oldest_start;
    end else begin
      candidate_start <= bound_highest;
    end
    if (candidate_valid & (!release_formed | start_earlier(release_start, candidate_start))) begin
      release_start <= candidate_start;
    end
  end

  // Delay to the lanes, so that every gate issued before a value was
  // formed is in its queue when the lanes see that value
  localparam int RELEASE_STAGES = RELEASE_DELAY - 3;

  logic [RELEASE_STAGES-1:0][START_W-1:0] release_pipe;
  logic [RELEASE_STAGES-1:0]              release_pipe_valid;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      release_pipe_valid <= '0;
    end else begin
      release_pipe_valid <= {release_pipe_valid[RELEASE_STAGES-2:0], release_formed};
    end
  end

  always_ff @(posedge clk_core) begin
    release_pipe <= {release_pipe[RELEASE_STAGES-2:0], release_start};
  end

  assign release_time  = release_pipe[RELEASE_STAGES-1];
  assign release_valid = release_pipe_valid[RELEASE_STAGES-1];

  // ------------------------------------------------------------------------
  // Same-frame counter
  // ------------------------------------------------------------------------

  logic same_frame_seen;
  logic clear_seen;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      same_frame_seen <= 1'b0;
      clear_seen      <= 1'b0;
      err_same_frame  <= '0;
    end else begin
      same_frame_seen <= rec_valid & record_same_frame;
      clear_seen      <= clear_errors;
      if (clear_seen) begin
        err_same_frame <= '0;
      end else begin
        err_same_frame <= err_same_frame + 32'(same_frame_seen);
      end
    end
  end

endmodule
