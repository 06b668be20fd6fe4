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
  output logic                          issue_valid,
  output logic [2:0]                    issue_op,
  output logic [KEY_W-1:0]              issue_key_a,
  output logic [KEY_W-1:0]              issue_key_b,
  output logic [LANES-1:0]              issue_lanes_a,
  output logic [LANES-1:0]              issue_lanes_b,
  output logic                          issue_one_lane,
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
  localparam int CREDIT_W = $clog2(LANE_CREDITS + 1);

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

  // Frames written by last cycle's issue, not yet in the map
  logic [1:0]                           set_valid;
  logic [1:0][KEY_W-1:0]                set_key;

  // New gate
  logic                                 new_valid;
  logic [2:0]                           new_op;
  logic [KEY_W-1:0]                     new_key_a;
  logic                                 new_busy_a;
  logic                                 new_busy_b;
  logic                                 new_ready;
  logic [HOLD_DEPTH-1:0]                new_shares_a;
  logic [HOLD_DEPTH-1:0]                new_shares_b;
  request_t                             new_request;

  // Hold queue slots
  logic [HOLD_DEPTH-1:0]                slot_valid;
  logic [HOLD_DEPTH-1:0][2:0]           slot_op;
  logic [HOLD_DEPTH-1:0][KEY_W-1:0]     slot_key_a;
  logic [HOLD_DEPTH-1:0]                slot_busy_a;
  logic [HOLD_DEPTH-1:0]                slot_busy_b;
  logic [HOLD_DEPTH-1:0]                slot_ready;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_shares_a;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_shares_b;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_older;
  request_t [HOLD_DEPTH-1:0]            slot_request;
  logic [SLOT_W-1:0]                    slot_count;

  // Credits
  logic [LANES-1:0][CREDIT_W-1:0]       lane_credits;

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
  logic                                 oldest_first;
  logic [START_W-1:0]                   oldest_held;
  logic [START_W-1:0]                   highest_held;
  logic                                 candidate_valid;
  logic [START_W-1:0]                   release_start;
  logic                                 release_formed;
  logic                                 release_moved;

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

  assign credit_ok        = lane_credits[rec_lane] != '0;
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
  // Held entries
  // ------------------------------------------------------------------------

  logic [HOLD_DEPTH-1:0]                slot_two;
  logic [HOLD_DEPTH-1:0]                slot_writes;
  logic [HOLD_DEPTH-1:0][KEY_W-1:0]     slot_key_b;
  logic                                 new_two;
  logic                                 new_writes;
  logic [KEY_W-1:0]                     new_key_b;

  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_two[e]    = slot_op[e] == OP_TQ_PULSE;
      slot_writes[e] = slot_op[e] != OP_PULSE;
      slot_key_b[e]  = slot_request[e].angle[31:23];
    end
  end

  assign new_two    = new_op == OP_TQ_PULSE;
  assign new_writes = new_op != OP_PULSE;
  assign new_key_b  = new_request.angle[31:23];

  // Lanes read at issue. Frame B of a two-qubit gate in one lane is read a
  // cycle later by dispatch.
  logic [HOLD_DEPTH-1:0][LANES-1:0]     slot_lanes_a;
  logic [HOLD_DEPTH-1:0][LANES-1:0]     slot_lanes_b;
  logic [LANES-1:0]                     new_lanes_a;
  logic [LANES-1:0]                     new_lanes_b;

  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_lanes_a[e] = lane_bit(slot_key_a[e][8:6]);
      slot_lanes_b[e] = '0;
      if (slot_two[e] & (slot_key_b[e][8:6] != slot_key_a[e][8:6])) begin
        slot_lanes_b[e] = lane_bit(slot_key_b[e][8:6]);
      end
    end
    new_lanes_a = lane_bit(new_key_a[8:6]);
    new_lanes_b = '0;
    if (new_two & (new_key_b[8:6] != new_key_a[8:6])) begin
      new_lanes_b = lane_bit(new_key_b[8:6]);
    end
  end

  logic [HOLD_DEPTH-1:0]                slot_one_lane;
  logic                                 new_one_lane;

  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_one_lane[e] = slot_two[e] & (slot_key_b[e][8:6] == slot_key_a[e][8:6]);
    end
  end

  assign new_one_lane = new_two & (new_key_b[8:6] == new_key_a[8:6]);

  // ------------------------------------------------------------------------
  // Eligibility
  // ------------------------------------------------------------------------

  // Readiness is registered, so the issue decision starts at the clock.
  // Frames shared with older entries are found when an entry arrives, and
  // a writer that issues marks its sharers busy at the same edge. Nothing
  // is ready in the cycle after a two-qubit gate with both frames in one
  // lane issues, because dispatch then reads its frame B.
  logic [HOLD_DEPTH-1:0]                slot_eligible;
  logic [HOLD_DEPTH-1:0]                slot_pick;
  logic                                 held_issue;

  assign slot_eligible = slot_ready;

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

  logic [HOLD_DEPTH-1:0]                new_conflict_a;
  logic [HOLD_DEPTH-1:0]                new_conflict_b;
  logic                                 new_eligible;
  logic                                 new_issue;

  assign new_conflict_a = new_shares_a & slot_valid;
  assign new_conflict_b = new_shares_b & slot_valid;
  assign new_eligible   = new_valid & new_ready;
  assign new_issue      = new_eligible & !held_issue;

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

  // ------------------------------------------------------------------------
  // Frames of the entering gate or load
  // ------------------------------------------------------------------------

  logic [KEY_W-1:0]                     enter_key_a;
  logic                                 enter_two;
  logic [HOLD_DEPTH-1:0]                enter_shares_a;
  logic [HOLD_DEPTH-1:0]                enter_shares_b;
  logic                                 enter_shares_new_a;
  logic                                 enter_shares_new_b;
  logic                                 enter_written_a;
  logic                                 enter_written_b;
  logic                                 enter_busy_a;
  logic                                 enter_busy_b;

  assign enter_key_a = load_enter ? load_addr_seen : record_key_a;
  assign enter_two   = !load_enter & record_two;

  // Frames shared with each held slot and with the new-gate register
  always_comb begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      enter_shares_a[k] = (enter_key_a == slot_key_a[k])
                        | (slot_two[k] & (enter_key_a == slot_key_b[k]));
      enter_shares_b[k] = enter_two
                        & ((record_key_b == slot_key_a[k]) | (slot_two[k] & (record_key_b == slot_key_b[k])));
    end
  end

  assign enter_shares_new_a = (enter_key_a == new_key_a) | (new_two & (enter_key_a == new_key_b));
  assign enter_shares_new_b = enter_two & ((record_key_b == new_key_a) | (new_two & (record_key_b == new_key_b)));

  // Written by this cycle's issue
  assign enter_written_a = (|(enter_shares_a & slot_pick & slot_writes)) | (enter_shares_new_a & new_issue & new_writes);
  assign enter_written_b = (|(enter_shares_b & slot_pick & slot_writes)) | (enter_shares_new_b & new_issue & new_writes);

  // The map holds issues up to two cycles back. Last cycle's issue is in
  // the set registers, and this cycle's clears land at the edge.
  assign enter_busy_a = (busy_map[enter_key_a] & !key_hit(enter_key_a, clear_valid, clear_key))
                      | key_hit(enter_key_a, set_valid, set_key) | enter_written_a;
  assign enter_busy_b = (busy_map[record_key_b] & !key_hit(record_key_b, clear_valid, clear_key))
                      | key_hit(record_key_b, set_valid, set_key) | enter_written_b;

  // ------------------------------------------------------------------------
  // Issue
  // ------------------------------------------------------------------------

  // One-hot select over the slots and the new gate
  always_comb begin
    issue_op      = {3{new_issue}} & new_op;
    issue_key_a   = {KEY_W{new_issue}} & new_key_a;
    issue_key_b   = {KEY_W{new_issue}} & new_key_b;
    issue_lanes_a = {LANES{new_issue}} & new_lanes_a;
    issue_lanes_b = {LANES{new_issue}} & new_lanes_b;
    issue_one_lane = new_issue & new_one_lane;
    issue_request = {$bits(request_t){new_issue}} & new_request;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      issue_op      = issue_op | ({3{slot_pick[e]}} & slot_op[e]);
      issue_key_a   = issue_key_a | ({KEY_W{slot_pick[e]}} & slot_key_a[e]);
      issue_key_b   = issue_key_b | ({KEY_W{slot_pick[e]}} & slot_key_b[e]);
      issue_lanes_a = issue_lanes_a | ({LANES{slot_pick[e]}} & slot_lanes_a[e]);
      issue_lanes_b = issue_lanes_b | ({LANES{slot_pick[e]}} & slot_lanes_b[e]);
      issue_one_lane = issue_one_lane | (slot_pick[e] & slot_one_lane[e]);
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
    set_key[1] <= issue_key_b;
  end

  // Lanes that may take a request at the end of this cycle
  always_comb begin
    lane_wake = {LANES{new_eligible}} & (new_lanes_a | new_lanes_b);
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      lane_wake = lane_wake | ({LANES{slot_eligible[e]}} & (slot_lanes_a[e] | slot_lanes_b[e]));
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
  // Hold queue
  // ------------------------------------------------------------------------

  logic [HOLD_DEPTH-1:0]                slot_written_a;
  logic [HOLD_DEPTH-1:0]                slot_written_b;
  logic                                 new_written_a;
  logic                                 new_written_b;
  logic [HOLD_DEPTH-1:0]                slot_valid_next;
  logic [HOLD_DEPTH-1:0]                slot_two_next;
  logic [HOLD_DEPTH-1:0]                slot_busy_a_next;
  logic [HOLD_DEPTH-1:0]                slot_busy_b_next;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_shares_a_next;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0] slot_shares_b_next;
  logic [HOLD_DEPTH-1:0]                slot_ready_next;

  assign new_written_a = |(new_conflict_a & slot_pick & slot_writes);
  assign new_written_b = |(new_conflict_b & slot_pick & slot_writes);

  // Next state of each slot, with the readiness that the next issue uses
  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      slot_written_a[e] = |(slot_shares_a[e] & slot_pick & slot_writes);
      slot_written_b[e] = |(slot_shares_b[e] & slot_pick & slot_writes);
      if (slot_fill[e]) begin
        slot_valid_next[e]    = 1'b1;
        slot_two_next[e]      = new_two;
        slot_busy_a_next[e]   = (new_busy_a | new_written_a) & !key_hit(new_key_a, clear_valid, clear_key);
        slot_busy_b_next[e]   = (new_busy_b | new_written_b) & !key_hit(new_key_b, clear_valid, clear_key);
        slot_shares_a_next[e] = new_conflict_a & ~slot_pick;
        slot_shares_b_next[e] = new_conflict_b & ~slot_pick;
      end else begin
        slot_valid_next[e]    = slot_valid[e] & !slot_pick[e];
        slot_two_next[e]      = slot_two[e];
        slot_busy_a_next[e]   = (slot_busy_a[e] | slot_written_a[e]) & !key_hit(slot_key_a[e], clear_valid, clear_key);
        slot_busy_b_next[e]   = (slot_busy_b[e] | slot_written_b[e]) & !key_hit(slot_key_b[e], clear_valid, clear_key);
        slot_shares_a_next[e] = slot_shares_a[e] & ~slot_pick;
        slot_shares_b_next[e] = slot_shares_b[e] & ~slot_pick;
      end
      slot_ready_next[e] = slot_valid_next[e] & !slot_busy_a_next[e] & !(slot_two_next[e] & slot_busy_b_next[e])
                         & !(|slot_shares_a_next[e]) & !(|slot_shares_b_next[e]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      slot_valid    <= '0;
      slot_ready    <= '0;
      slot_busy_a   <= '0;
      slot_busy_b   <= '0;
      slot_shares_a <= '0;
      slot_shares_b <= '0;
      slot_older    <= '0;
      slot_count    <= '0;
    end else begin
      slot_valid    <= slot_valid_next;
      slot_ready    <= slot_ready_next & {HOLD_DEPTH{!issue_one_lane}};
      slot_busy_a   <= slot_busy_a_next;
      slot_busy_b   <= slot_busy_b_next;
      slot_shares_a <= slot_shares_a_next;
      slot_shares_b <= slot_shares_b_next;
      for (int e = 0; e < HOLD_DEPTH; e++) begin
        for (int k = 0; k < HOLD_DEPTH; k++) begin
          if (slot_fill[k]) begin
            slot_older[e][k] <= slot_valid[e];
          end
        end
        if (slot_fill[e]) begin
          slot_older[e] <= '0;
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
  // New gate register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= gate_enter | load_enter;
    end
  end

  // Loaded in every cycle and marked by new_valid. A frame load carries its
  // word in the angle and the low start bits.
  always_ff @(posedge clk_core) begin
    if (load_enter) begin
      new_op            <= OP_LOAD;
      new_key_a         <= load_addr_seen;
      new_request       <= '0;
      new_request.angle <= load_data[63:32];
      new_request.start <= {16'b0, load_data[31:0]};
    end else begin
      new_op            <= record_op;
      new_key_a         <= record_key_a;
      new_request       <= record_request;
    end
  end

  // The new-gate register moves to the lowest free slot if it stays, so
  // its sharing with that slot is its sharing with the new-gate register.
  logic [HOLD_DEPTH-1:0]                enter_conflict_a;
  logic [HOLD_DEPTH-1:0]                enter_conflict_b;

  // Sharing as it stands once the new-gate register has moved on
  always_comb begin
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      enter_conflict_a[k] = slot_valid_next[k] & (slot_free[k] ? enter_shares_new_a : enter_shares_a[k]);
      enter_conflict_b[k] = slot_valid_next[k] & (slot_free[k] ? enter_shares_new_b : enter_shares_b[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    new_busy_a <= enter_busy_a;
    new_busy_b <= enter_busy_b;
    new_ready  <= !enter_busy_a & !(enter_two & enter_busy_b) & !(|enter_conflict_a) & !(|enter_conflict_b)
                & !issue_one_lane;
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      new_shares_a[k] <= slot_free[k] ? enter_shares_new_a : enter_shares_a[k];
      new_shares_b[k] <= slot_free[k] ? enter_shares_new_b : enter_shares_b[k];
    end
  end

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        lane_credits[l] <= CREDIT_W'(LANE_CREDITS);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        lane_credits[l] <= lane_credits[l] - CREDIT_W'(credit_take[l]) + CREDIT_W'(credit_return[l]);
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

  // Three register stages: oldest held start and highest start, their
  // compares, and the running maximum. The compares against the maximum
  // hold only while it stays put, so it moves at most every second cycle
  // and may trail the candidate by a cycle, which only delays releases.
  logic move_to_oldest;
  logic move_to_highest;
  logic release_move;

  assign release_move = candidate_valid
                      & (!release_formed | (!release_moved & (oldest_first ? move_to_oldest : move_to_highest)));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      oldest_valid    <= 1'b0;
      bound_valid     <= 1'b0;
      candidate_valid <= 1'b0;
      release_formed  <= 1'b0;
      release_moved   <= 1'b0;
    end else begin
      oldest_valid    <= |slot_timed;
      bound_valid     <= highest_valid;
      candidate_valid <= bound_valid;
      release_formed  <= release_formed | candidate_valid;
      release_moved   <= release_move;
    end
  end

  always_ff @(posedge clk_core) begin
    oldest_start    <= oldest_start_next;
    bound_highest   <= highest_start;
    oldest_first    <= oldest_valid & start_earlier(oldest_start, bound_highest);
    move_to_oldest  <= start_earlier(release_start, oldest_start);
    move_to_highest <= start_earlier(release_start, bound_highest);
    oldest_held     <= oldest_start;
    highest_held    <= bound_highest;
    if (release_move) begin
      release_start <= oldest_first ? oldest_held : highest_held;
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
  logic same_frame_low_full;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      same_frame_seen <= 1'b0;
      clear_seen      <= 1'b0;
    end else begin
      same_frame_seen <= rec_valid & record_same_frame;
      clear_seen      <= clear_errors;
    end
  end

  // A flag for a full low half keeps the carry chain at 16 bits
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear_seen) begin
      err_same_frame      <= '0;
      same_frame_low_full <= 1'b0;
    end else if (same_frame_seen) begin
      err_same_frame[15:0] <= err_same_frame[15:0] + 16'd1;
      same_frame_low_full  <= err_same_frame[15:0] == 16'hFFFE;
      if (same_frame_low_full) begin
        err_same_frame[31:16] <= err_same_frame[31:16] + 16'd1;
      end
    end
  end

endmodule
