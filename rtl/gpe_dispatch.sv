// ==========================================================================
// gpe_dispatch.sv    Frame reads, lane requests, wake-up and drop counts
// ==========================================================================

module gpe_dispatch
  import gpe_pkg::*;
(
  input  logic                          clk_core,
  input  logic [LANES-1:0]              clk_lane,
  input  logic                          core_rst_n,

  // Issue from the ordering unit
  input  logic                          issue_valid,
  input  logic [2:0]                    issue_op,
  input  logic [KEY_W-1:0]              issue_key_a,
  input  logic [KEY_W-1:0]              issue_key_b,
  input  logic [LANES-1:0]              issue_lanes_a,
  input  logic [LANES-1:0]              issue_lanes_b,
  input  logic                          issue_one_lane,
  input  request_t                      issue_request,

  // Frame store read port
  output logic [LANES-1:0]              frame_ren,
  output logic [LANES-1:0][FRAME_W-1:0] frame_raddr,

  // Requests toward the lanes
  output logic [LANES-1:0]              req_valid,
  output logic [LANES-1:0][2:0]         req_op,
  output logic [LANES-1:0][FRAME_W-1:0] req_frame,
  output request_t [LANES-1:0]          req_request,

  // Frame writes about to land
  output logic [1:0]                    clear_valid,
  output logic [1:0][KEY_W-1:0]         clear_key,
  output logic                          load_landed,

  // Lane wake-up
  input  logic [LANES-1:0]              lane_wake,
  input  logic [LANES-1:0]              need_clock,
  output logic [LANES-1:0]              lane_enable,

  // Credits and drops from the lanes
  input  logic [LANES-1:0]              credit_return,
  input  logic [LANES-1:0]              pulse_dropped,
  output logic [LANES-1:0]              credit_returned,
  output logic [LANES-1:0][31:0]        drop_count
);

  // The clear reaches the busy map one cycle before the frame write, so the
  // bit is clear in the write cycle. The lane clock stays open from the
  // frame read through the write.
  localparam int CLEAR_STAGES  = WRITE_BACK_LATENCY + 1;
  localparam int FLIGHT_CYCLES = WRITE_BACK_LATENCY + 1;

  // ------------------------------------------------------------------------
  // Dispatch register
  // ------------------------------------------------------------------------

  logic                                 dispatch_valid;
  logic                                 dispatch_second;
  logic                                 issue_hold;
  logic [2:0]                           dispatch_op;
  logic [KEY_W-1:0]                     dispatch_key_a;
  logic [KEY_W-1:0]                     dispatch_key_b;
  request_t                             dispatch_request;

  logic                                 dispatch_two;
  logic                                 dispatch_one_lane;
  logic                                 port_a_valid;
  logic                                 port_b_valid;

  assign dispatch_two      = dispatch_op == OP_TQ_PULSE;
  assign dispatch_one_lane = dispatch_two & (dispatch_key_a[8:6] == dispatch_key_b[8:6]);

  // A two-qubit gate with both frames in one lane reads frame B a cycle
  // later. The ordering unit issues nothing in that cycle (issue_hold).
  assign port_a_valid = dispatch_valid & !dispatch_second;
  assign port_b_valid = dispatch_valid & dispatch_two & (!dispatch_one_lane | dispatch_second);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_second <= 1'b0;
      issue_hold      <= 1'b0;
    end else begin
      dispatch_valid  <= issue_valid | issue_hold;
      dispatch_second <= issue_hold;
      issue_hold      <= issue_valid & issue_one_lane;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_valid) begin
      dispatch_op      <= issue_op;
      dispatch_key_a   <= issue_key_a;
      dispatch_key_b   <= issue_key_b;
      dispatch_request <= issue_request;
    end
  end

  // ------------------------------------------------------------------------
  // Frame store read address
  // ------------------------------------------------------------------------

  logic [LANES-1:0]                     hold_lane_b;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hold_lane_b[l] = issue_hold & (dispatch_key_b[8:6] == 3'(l));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      frame_ren <= '0;
    end else begin
      frame_ren <= issue_lanes_a | issue_lanes_b | hold_lane_b;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < LANES; l++) begin
      if (issue_lanes_a[l]) begin
        frame_raddr[l] <= issue_key_a[5:0];
      end else if (issue_lanes_b[l]) begin
        frame_raddr[l] <= issue_key_b[5:0];
      end else begin
        frame_raddr[l] <= dispatch_key_b[5:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Request registers, one set per lane on its gated clock
  // ------------------------------------------------------------------------

  logic [LANES-1:0]                     lane_port_a;
  logic [LANES-1:0]                     lane_port_b;
  request_t                             lane_request;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_port_a[l] = port_a_valid & (dispatch_key_a[8:6] == 3'(l));
      lane_port_b[l] = port_b_valid & (dispatch_key_b[8:6] == 3'(l));
    end
  end

  // TQ_ADD takes the increment already shifted. TQ_PULSE reads no angle, so
  // both halves of a two-qubit gate can share it.
  always_comb begin
    lane_request = dispatch_request;
    if (dispatch_two) begin
      lane_request.angle = {dispatch_request.angle[22:0], 9'b0};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_request

    logic             lane_valid;
    logic [2:0]       lane_op;
    logic [FRAME_W-1:0] lane_frame;
    request_t         lane_fields;

    always_ff @(posedge clk_lane[l]) begin
      if (!core_rst_n) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= lane_port_a[l] | lane_port_b[l];
      end
    end

    // The fields follow dispatch on every edge of the lane clock, since
    // the lane reads them only with req_valid.
    always_ff @(posedge clk_lane[l]) begin
      lane_fields <= lane_request;
      if (lane_port_b[l]) begin
        lane_op    <= OP_TQ_ADD;
        lane_frame <= dispatch_key_b[5:0];
      end else begin
        lane_op    <= dispatch_op;
        lane_frame <= dispatch_key_a[5:0];
      end
    end

    assign req_valid[l]   = lane_valid;
    assign req_op[l]      = lane_op;
    assign req_frame[l]   = lane_frame;
    assign req_request[l] = lane_fields;

  end

  // ------------------------------------------------------------------------
  // Writes in flight
  // ------------------------------------------------------------------------

  logic                                 dispatch_writes;
  logic                                 clear_now;
  logic [CLEAR_STAGES-1:0][1:0]         flight_valid;
  logic [CLEAR_STAGES-1:0][1:0][KEY_W-1:0] flight_key;
  logic [CLEAR_STAGES-1:0]              flight_load;

  // Both frames of a two-qubit gate clear with its later write
  assign dispatch_writes = dispatch_op != OP_PULSE;
  assign clear_now       = dispatch_one_lane ? (dispatch_valid & dispatch_second) : port_a_valid;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flight_valid <= '0;
      flight_load  <= '0;
      load_landed  <= 1'b0;
    end else begin
      flight_valid[0][0] <= clear_now & dispatch_writes;
      flight_valid[0][1] <= clear_now & dispatch_two;
      flight_load[0]     <= clear_now & (dispatch_op == OP_LOAD);
      for (int s = 1; s < CLEAR_STAGES; s++) begin
        flight_valid[s] <= flight_valid[s-1];
        flight_load[s]  <= flight_load[s-1];
      end
      load_landed <= flight_load[CLEAR_STAGES-1];
    end
  end

  always_ff @(posedge clk_core) begin
    flight_key[0][0] <= dispatch_key_a;
    flight_key[0][1] <= dispatch_key_b;
    for (int s = 1; s < CLEAR_STAGES; s++) begin
      flight_key[s] <= flight_key[s-1];
    end
  end

  assign clear_valid = flight_valid[CLEAR_STAGES-1];
  assign clear_key   = flight_key[CLEAR_STAGES-1];

  // ------------------------------------------------------------------------
  // Lane wake-up
  // ------------------------------------------------------------------------

  logic [LANES-1:0][2:0]                lane_flight;
  logic [LANES-1:0]                     lane_dispatch;

  assign lane_dispatch = lane_port_a | lane_port_b;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_flight <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_dispatch[l]) begin
          lane_flight[l] <= 3'(FLIGHT_CYCLES);
        end else if (lane_flight[l] != 3'd0) begin
          lane_flight[l] <= lane_flight[l] - 3'd1;
        end
      end
    end
  end

  // Each bit opens its gate for the edge at the end of the next cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = lane_wake[l] | lane_dispatch[l] | (lane_flight[l] != 3'd0) | need_clock[l];
    end
  end

  // ------------------------------------------------------------------------
  // Credits and drop counters
  // ------------------------------------------------------------------------

  logic [LANES-1:0] drop_seen;
  logic [LANES-1:0] drop_low_full;

  // A flag for a full low half keeps each carry chain at 16 bits
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      credit_returned <= '0;
      drop_seen       <= '0;
      drop_count      <= '0;
      drop_low_full   <= '0;
    end else begin
      credit_returned <= credit_return;
      drop_seen       <= pulse_dropped;
      for (int l = 0; l < LANES; l++) begin
        if (drop_seen[l]) begin
          drop_count[l][15:0] <= drop_count[l][15:0] + 16'd1;
          drop_low_full[l]    <= drop_count[l][15:0] == 16'hFFFE;
          if (drop_low_full[l]) begin
            drop_count[l][31:16] <= drop_count[l][31:16] + 16'd1;
          end
        end
      end
    end
  end

endmodule
