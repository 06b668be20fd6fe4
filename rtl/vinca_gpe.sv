// ==========================================================================
// vinca_gpe.sv    Gate-to-pulse engine, top level
// ==========================================================================

module vinca_gpe
  import gpe_pkg::*;
(
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   rst_cfg_n,
  input  logic                   clk_wg0,
  input  logic                   clk_wg1,
  input  logic                   clk_wg2,
  input  logic                   clk_wg3,
  input  logic                   clk_wg4,
  input  logic                   clk_wg5,
  input  logic                   clk_wg6,
  input  logic                   clk_wg7,
  input  logic                   rst_wg0_n,
  input  logic                   rst_wg1_n,
  input  logic                   rst_wg2_n,
  input  logic                   rst_wg3_n,
  input  logic                   rst_wg4_n,
  input  logic                   rst_wg5_n,
  input  logic                   rst_wg6_n,
  input  logic                   rst_wg7_n,
  output logic                   clk_cfg_out,

  // Gate bus
  input  logic                   gate_valid,
  input  logic [GATE_W-1:0]      gate_data,
  output logic                   gate_ready,

  // AXI4-Lite slave
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [15:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [15:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Pulse ports
  output logic                   pulse0_valid,
  output logic [PULSE_W-1:0]     pulse0_data,
  input  logic                   pulse0_ready,
  output logic                   pulse1_valid,
  output logic [PULSE_W-1:0]     pulse1_data,
  input  logic                   pulse1_ready,
  output logic                   pulse2_valid,
  output logic [PULSE_W-1:0]     pulse2_data,
  input  logic                   pulse2_ready,
  output logic                   pulse3_valid,
  output logic [PULSE_W-1:0]     pulse3_data,
  input  logic                   pulse3_ready,
  output logic                   pulse4_valid,
  output logic [PULSE_W-1:0]     pulse4_data,
  input  logic                   pulse4_ready,
  output logic                   pulse5_valid,
  output logic [PULSE_W-1:0]     pulse5_data,
  input  logic                   pulse5_ready,
  output logic                   pulse6_valid,
  output logic [PULSE_W-1:0]     pulse6_data,
  input  logic                   pulse6_ready,
  output logic                   pulse7_valid,
  output logic [PULSE_W-1:0]     pulse7_data,
  input  logic                   pulse7_ready,

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------

  logic                              clk_cfg;
  logic [LANES-1:0]                  clk_lane;
  logic                              clk_calib;
  logic                              core_rst_n;
  logic                              cfg_rst_n;
  logic [LANES-1:0]                  lane_enable;
  logic                              calib_enable;

  gpe_clock u_clock (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .scan_en      (scan_en),
    .lane_enable  (lane_enable),
    .calib_enable (calib_enable),
    .clk_cfg      (clk_cfg),
    .clk_lane     (clk_lane),
    .clk_calib    (clk_calib),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .clk_cfg_out  (clk_cfg_out)
  );

  // ------------------------------------------------------------------------
  // Configuration
  // ------------------------------------------------------------------------

  logic                              load_req;
  logic [1:0]                        load_kind;
  logic [9:0]                        load_addr;
  logic [FRAME_WORD_W-1:0]           load_data;
  logic                              load_done;
  logic                              calib_load_done;
  logic                              frame_load_done;
  logic                              clear_errors;
  logic [31:0]                       err_field;
  logic [31:0]                       err_same_frame;
  logic [31:0]                       err_order;
  logic [31:0]                       gate_count;
  logic [LANES-1:0][31:0]            drop_count;
  logic [LANES-1:0]                  wg_in_reset;

  // Only one load is busy at a time
  assign load_done = calib_load_done | frame_load_done;

  gpe_cfg u_cfg (
    .clk_cfg        (clk_cfg),
    .cfg_rst_n      (cfg_rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .load_req       (load_req),
    .load_kind      (load_kind),
    .load_addr      (load_addr),
    .load_data      (load_data),
    .load_done      (load_done),
    .clear_errors   (clear_errors),
    .err_field      (err_field),
    .err_same_frame (err_same_frame),
    .err_order      (err_order),
    .gate_count     (gate_count),
    .drop_count     (drop_count),
    .core_in_reset  (!core_rst_n),
    .wg_in_reset    (wg_in_reset)
  );

  // ------------------------------------------------------------------------
  // Ingress
  // ------------------------------------------------------------------------

  logic                              head_valid;
  logic                              head_discard;
  logic [QUBIT_W-1:0]                head_qubit;
  logic [TYPE_W-1:0]                 head_type;
  logic [ANGLE_W-1:0]                head_angle;
  logic [START_W-1:0]                head_start;
  logic                              head_in_order;
  logic                              head_take;
  logic [1:0]                        skid_count;

  gpe_ingress u_ingress (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .gate_valid    (gate_valid),
    .gate_data     (gate_data),
    .gate_ready    (gate_ready),
    .head_valid    (head_valid),
    .head_discard  (head_discard),
    .head_qubit    (head_qubit),
    .head_type     (head_type),
    .head_angle    (head_angle),
    .head_start    (head_start),
    .head_in_order (head_in_order),
    .head_take     (head_take),
    .skid_count    (skid_count),
    .clear_errors  (clear_errors),
    .err_field     (err_field),
    .err_order     (err_order),
    .gate_count    (gate_count)
  );

  // ------------------------------------------------------------------------
  // Calibration read
  // ------------------------------------------------------------------------

  logic                              rec_valid;
  logic [RECORD_W-1:0]               rec_record;
  logic [2:0]                        rec_lane;
  logic [ANGLE_W-1:0]                rec_angle;
  logic [START_W-1:0]                rec_start;
  logic                              rec_in_order;
  logic                              rec_pop;
  logic [2:0]                        upstream_gates;

  gpe_calib u_calib (
    .clk_core        (clk_core),
    .clk_calib       (clk_calib),
    .core_rst_n      (core_rst_n),
    .head_valid      (head_valid),
    .head_discard    (head_discard),
    .head_qubit      (head_qubit),
    .head_type       (head_type),
    .head_angle      (head_angle),
    .head_start      (head_start),
    .head_in_order   (head_in_order),
    .skid_count      (skid_count),
    .head_take       (head_take),
    .load_req        (load_req),
    .load_kind       (load_kind),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .calib_load_done (calib_load_done),
    .rec_valid       (rec_valid),
    .rec_record      (rec_record),
    .rec_lane        (rec_lane),
    .rec_angle       (rec_angle),
    .rec_start       (rec_start),
    .rec_in_order    (rec_in_order),
    .rec_pop         (rec_pop),
    .upstream_gates  (upstream_gates),
    .calib_enable    (calib_enable)
  );

  // ------------------------------------------------------------------------
  // Ordering
  // ------------------------------------------------------------------------

  logic                              issue_valid;
  logic [2:0]                        issue_op;
  logic [KEY_W-1:0]                  issue_key_a;
  logic [KEY_W-1:0]                  issue_key_b;
  logic [LANES-1:0]                  issue_lanes_a;
  logic [LANES-1:0]                  issue_lanes_b;
  logic                              issue_one_lane;
  request_t                          issue_request;
  logic [LANES-1:0]                  lane_wake;
  logic [1:0]                        clear_valid;
  logic [1:0][KEY_W-1:0]             clear_key;
  logic                              load_landed;
  logic [LANES-1:0]                  credit_returned;
  logic [START_W-1:0]                release_time;
  logic                              release_valid;

  gpe_order u_order (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rec_valid        (rec_valid),
    .rec_record       (rec_record),
    .rec_lane         (rec_lane),
    .rec_angle        (rec_angle),
    .rec_start        (rec_start),
    .rec_in_order     (rec_in_order),
    .rec_pop          (rec_pop),
    .upstream_gates   (upstream_gates),
    .upstream_discard (head_discard),
    .load_req         (load_req),
    .load_kind        (load_kind),
    .load_addr        (load_addr[KEY_W-1:0]),
    .load_data        (load_data),
    .load_landed      (load_landed),
    .frame_load_done  (frame_load_done),
    .credit_return    (credit_returned),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_key_a      (issue_key_a),
    .issue_key_b      (issue_key_b),
    .issue_lanes_a    (issue_lanes_a),
    .issue_lanes_b    (issue_lanes_b),
    .issue_one_lane   (issue_one_lane),
    .issue_request    (issue_request),
    .lane_wake        (lane_wake),
    .clear_valid      (clear_valid),
    .clear_key        (clear_key),
    .release_time     (release_time),
    .release_valid    (release_valid),
    .clear_errors     (clear_errors),
    .err_same_frame   (err_same_frame)
  );

  // ------------------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------------------

  logic [LANES-1:0]                  frame_ren;
  logic [LANES-1:0][FRAME_W-1:0]     frame_raddr;
  logic [LANES-1:0][FRAME_WORD_W-1:0] frame_rdata;
  logic [LANES-1:0]                  req_valid;
  logic [LANES-1:0][2:0]             req_op;
  logic [LANES-1:0][FRAME_W-1:0]     req_frame;
  request_t [LANES-1:0]              req_request;
  logic [LANES-1:0]                  wb_valid;
  logic [LANES-1:0][FRAME_W-1:0]     wb_frame;
  logic [LANES-1:0][FRAME_WORD_W-1:0] wb_data;
  logic [LANES-1:0]                  credit_return;
  logic [LANES-1:0]                  pulse_dropped;
  logic [LANES-1:0]                  need_clock;

  gpe_dispatch u_dispatch (
    .clk_core        (clk_core),
    .clk_lane        (clk_lane),
    .core_rst_n      (core_rst_n),
    .issue_valid     (issue_valid),
    .issue_op        (issue_op),
    .issue_key_a     (issue_key_a),
    .issue_key_b     (issue_key_b),
    .issue_lanes_a   (issue_lanes_a),
    .issue_lanes_b   (issue_lanes_b),
    .issue_one_lane  (issue_one_lane),
    .issue_request   (issue_request),
    .frame_ren       (frame_ren),
    .frame_raddr     (frame_raddr),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_frame       (req_frame),
    .req_request     (req_request),
    .clear_valid     (clear_valid),
    .clear_key       (clear_key),
    .load_landed     (load_landed),
    .lane_wake       (lane_wake),
    .need_clock      (need_clock),
    .lane_enable     (lane_enable),
    .credit_return   (credit_return),
    .pulse_dropped   (pulse_dropped),
    .credit_returned (credit_returned),
    .drop_count      (drop_count)
  );

  // ------------------------------------------------------------------------
  // Frame store
  // ------------------------------------------------------------------------

  gpe_frame u_frame (
    .clk_lane    (clk_lane),
    .core_rst_n  (core_rst_n),
    .frame_ren   (frame_ren),
    .frame_raddr (frame_raddr),
    .frame_rdata (frame_rdata),
    .wb_valid    (wb_valid),
    .wb_frame    (wb_frame),
    .wb_data     (wb_data)
  );

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  // A frame load's word travels in the angle and the low start bits
  gpe_lane u_lane0 (
    .clk_core      (clk_lane[0]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg0),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg0_n),
    .req_valid     (req_valid[0]),
    .req_op        (req_op[0]),
    .req_frame     (req_frame[0]),
    .req_start     (req_request[0].start),
    .req_angle     (req_request[0].angle),
    .req_amplitude (req_request[0].amplitude),
    .req_envelope  (req_request[0].envelope),
    .req_duration  (req_request[0].duration),
    .req_offset    (req_request[0].offset),
    .req_load      ({req_request[0].angle, req_request[0].start[31:0]}),
    .frame_rdata   (frame_rdata[0]),
    .wb_valid      (wb_valid[0]),
    .wb_frame      (wb_frame[0]),
    .wb_data       (wb_data[0]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[0]),
    .pulse_dropped (pulse_dropped[0]),
    .need_clock    (need_clock[0]),
    .wg_in_reset   (wg_in_reset[0]),
    .pulse_valid   (pulse0_valid),
    .pulse_data    (pulse0_data),
    .pulse_ready   (pulse0_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*0 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*0 +: LANE_CHAINS])
  );

  gpe_lane u_lane1 (
    .clk_core      (clk_lane[1]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg1),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg1_n),
    .req_valid     (req_valid[1]),
    .req_op        (req_op[1]),
    .req_frame     (req_frame[1]),
    .req_start     (req_request[1].start),
    .req_angle     (req_request[1].angle),
    .req_amplitude (req_request[1].amplitude),
    .req_envelope  (req_request[1].envelope),
    .req_duration  (req_request[1].duration),
    .req_offset    (req_request[1].offset),
    .req_load      ({req_request[1].angle, req_request[1].start[31:0]}),
    .frame_rdata   (frame_rdata[1]),
    .wb_valid      (wb_valid[1]),
    .wb_frame      (wb_frame[1]),
    .wb_data       (wb_data[1]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[1]),
    .pulse_dropped (pulse_dropped[1]),
    .need_clock    (need_clock[1]),
    .wg_in_reset   (wg_in_reset[1]),
    .pulse_valid   (pulse1_valid),
    .pulse_data    (pulse1_data),
    .pulse_ready   (pulse1_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*1 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*1 +: LANE_CHAINS])
  );

  gpe_lane u_lane2 (
    .clk_core      (clk_lane[2]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg2),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg2_n),
    .req_valid     (req_valid[2]),
    .req_op        (req_op[2]),
    .req_frame     (req_frame[2]),
    .req_start     (req_request[2].start),
    .req_angle     (req_request[2].angle),
    .req_amplitude (req_request[2].amplitude),
    .req_envelope  (req_request[2].envelope),
    .req_duration  (req_request[2].duration),
    .req_offset    (req_request[2].offset),
    .req_load      ({req_request[2].angle, req_request[2].start[31:0]}),
    .frame_rdata   (frame_rdata[2]),
    .wb_valid      (wb_valid[2]),
    .wb_frame      (wb_frame[2]),
    .wb_data       (wb_data[2]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[2]),
    .pulse_dropped (pulse_dropped[2]),
    .need_clock    (need_clock[2]),
    .wg_in_reset   (wg_in_reset[2]),
    .pulse_valid   (pulse2_valid),
    .pulse_data    (pulse2_data),
    .pulse_ready   (pulse2_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*2 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*2 +: LANE_CHAINS])
  );

  gpe_lane u_lane3 (
    .clk_core      (clk_lane[3]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg3),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg3_n),
    .req_valid     (req_valid[3]),
    .req_op        (req_op[3]),
    .req_frame     (req_frame[3]),
    .req_start     (req_request[3].start),
    .req_angle     (req_request[3].angle),
    .req_amplitude (req_request[3].amplitude),
    .req_envelope  (req_request[3].envelope),
    .req_duration  (req_request[3].duration),
    .req_offset    (req_request[3].offset),
    .req_load      ({req_request[3].angle, req_request[3].start[31:0]}),
    .frame_rdata   (frame_rdata[3]),
    .wb_valid      (wb_valid[3]),
    .wb_frame      (wb_frame[3]),
    .wb_data       (wb_data[3]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[3]),
    .pulse_dropped (pulse_dropped[3]),
    .need_clock    (need_clock[3]),
    .wg_in_reset   (wg_in_reset[3]),
    .pulse_valid   (pulse3_valid),
    .pulse_data    (pulse3_data),
    .pulse_ready   (pulse3_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*3 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*3 +: LANE_CHAINS])
  );

  gpe_lane u_lane4 (
    .clk_core      (clk_lane[4]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg4),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg4_n),
    .req_valid     (req_valid[4]),
    .req_op        (req_op[4]),
    .req_frame     (req_frame[4]),
    .req_start     (req_request[4].start),
    .req_angle     (req_request[4].angle),
    .req_amplitude (req_request[4].amplitude),
    .req_envelope  (req_request[4].envelope),
    .req_duration  (req_request[4].duration),
    .req_offset    (req_request[4].offset),
    .req_load      ({req_request[4].angle, req_request[4].start[31:0]}),
    .frame_rdata   (frame_rdata[4]),
    .wb_valid      (wb_valid[4]),
    .wb_frame      (wb_frame[4]),
    .wb_data       (wb_data[4]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[4]),
    .pulse_dropped (pulse_dropped[4]),
    .need_clock    (need_clock[4]),
    .wg_in_reset   (wg_in_reset[4]),
    .pulse_valid   (pulse4_valid),
    .pulse_data    (pulse4_data),
    .pulse_ready   (pulse4_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*4 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*4 +: LANE_CHAINS])
  );

  gpe_lane u_lane5 (
    .clk_core      (clk_lane[5]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg5),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg5_n),
    .req_valid     (req_valid[5]),
    .req_op        (req_op[5]),
    .req_frame     (req_frame[5]),
    .req_start     (req_request[5].start),
    .req_angle     (req_request[5].angle),
    .req_amplitude (req_request[5].amplitude),
    .req_envelope  (req_request[5].envelope),
    .req_duration  (req_request[5].duration),
    .req_offset    (req_request[5].offset),
    .req_load      ({req_request[5].angle, req_request[5].start[31:0]}),
    .frame_rdata   (frame_rdata[5]),
    .wb_valid      (wb_valid[5]),
    .wb_frame      (wb_frame[5]),
    .wb_data       (wb_data[5]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[5]),
    .pulse_dropped (pulse_dropped[5]),
    .need_clock    (need_clock[5]),
    .wg_in_reset   (wg_in_reset[5]),
    .pulse_valid   (pulse5_valid),
    .pulse_data    (pulse5_data),
    .pulse_ready   (pulse5_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*5 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*5 +: LANE_CHAINS])
  );

  gpe_lane u_lane6 (
    .clk_core      (clk_lane[6]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg6),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg6_n),
    .req_valid     (req_valid[6]),
    .req_op        (req_op[6]),
    .req_frame     (req_frame[6]),
    .req_start     (req_request[6].start),
    .req_angle     (req_request[6].angle),
    .req_amplitude (req_request[6].amplitude),
    .req_envelope  (req_request[6].envelope),
    .req_duration  (req_request[6].duration),
    .req_offset    (req_request[6].offset),
    .req_load      ({req_request[6].angle, req_request[6].start[31:0]}),
    .frame_rdata   (frame_rdata[6]),
    .wb_valid      (wb_valid[6]),
    .wb_frame      (wb_frame[6]),
    .wb_data       (wb_data[6]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[6]),
    .pulse_dropped (pulse_dropped[6]),
    .need_clock    (need_clock[6]),
    .wg_in_reset   (wg_in_reset[6]),
    .pulse_valid   (pulse6_valid),
    .pulse_data    (pulse6_data),
    .pulse_ready   (pulse6_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*6 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*6 +: LANE_CHAINS])
  );

  gpe_lane u_lane7 (
    .clk_core      (clk_lane[7]),
    .clk_core_free (clk_core),
    .clk_wg        (clk_wg7),
    .rst_core_n    (core_rst_n),
    .rst_wg_n      (rst_wg7_n),
    .req_valid     (req_valid[7]),
    .req_op        (req_op[7]),
    .req_frame     (req_frame[7]),
    .req_start     (req_request[7].start),
    .req_angle     (req_request[7].angle),
    .req_amplitude (req_request[7].amplitude),
    .req_envelope  (req_request[7].envelope),
    .req_duration  (req_request[7].duration),
    .req_offset    (req_request[7].offset),
    .req_load      ({req_request[7].angle, req_request[7].start[31:0]}),
    .frame_rdata   (frame_rdata[7]),
    .wb_valid      (wb_valid[7]),
    .wb_frame      (wb_frame[7]),
    .wb_data       (wb_data[7]),
    .release_time  (release_time),
    .release_valid (release_valid),
    .credit_return (credit_return[7]),
    .pulse_dropped (pulse_dropped[7]),
    .need_clock    (need_clock[7]),
    .wg_in_reset   (wg_in_reset[7]),
    .pulse_valid   (pulse7_valid),
    .pulse_data    (pulse7_data),
    .pulse_ready   (pulse7_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_CHAINS*7 +: LANE_CHAINS]),
    .scan_out      (scan_out[LANE_CHAINS*7 +: LANE_CHAINS])
  );

  // ------------------------------------------------------------------------
  // Top scan chains
  // ------------------------------------------------------------------------

  // Stitched in layout
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

endmodule
