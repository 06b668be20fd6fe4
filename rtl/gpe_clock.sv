// ==========================================================================
// gpe_clock.sv    Regional gates, clk_cfg divider and reset synchronizers
// ==========================================================================

module gpe_clock
  import gpe_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             rst_cfg_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] lane_enable,
  input  logic             calib_enable,

  output logic             clk_cfg,
  output logic [LANES-1:0] clk_lane,
  output logic             clk_calib,
  output logic             core_rst_n,
  output logic             cfg_rst_n,
  output logic             clk_cfg_out
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  gpe_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (core_rst_n)
  );

  // ------------------------------------------------------------------------
  // Enable registers
  // ------------------------------------------------------------------------

  logic [LANES-1:0] lane_gate_open;
  logic             calib_gate_open;

  // Each Q drives its gate's ENA pin with no logic between them. The gates
  // open while the core domain is in reset so that synchronous resets act.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lane_gate_open  <= '1;
      calib_gate_open <= 1'b1;
    end else begin
      lane_gate_open  <= lane_enable;
      calib_gate_open <= calib_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Regional gates
  // ------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    gpe_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (lane_gate_open[lane]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[lane])
    );
  end

  gpe_clock_gate u_calib_gate (
    .clk         (clk_core),
    .enable      (calib_gate_open),
    .test_enable (scan_en),
    .gated_clk   (clk_calib)
  );

  // ------------------------------------------------------------------------
  // clk_cfg divider
  // ------------------------------------------------------------------------

  logic cfg_reset_seen_n;
  logic cfg_reset_seen_last_n;
  logic divider_clear;
  logic divider_toggle;

  gpe_sync u_cfg_reset_watch (
    .clk (clk_core),
    .d   (rst_cfg_n),
    .q   (cfg_reset_seen_n)
  );

  assign divider_clear = cfg_reset_seen_last_n & !cfg_reset_seen_n;

  // Neither flop has a reset. A reset that held the toggle would stop clk_cfg
  // and with it the cfg reset synchronizer. The clear only fixes the phase of
  // clk_cfg, which may stretch one clk_cfg period to three clk_core cycles.
  always_ff @(posedge clk_core) begin
    cfg_reset_seen_last_n <= cfg_reset_seen_n;
    divider_toggle        <= !divider_toggle & !divider_clear;
  end

  gpe_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (divider_toggle),
    .test_enable (scan_en),
    .gated_clk   (clk_cfg)
  );

  assign clk_cfg_out = clk_cfg;

  // ------------------------------------------------------------------------
  // Cfg reset
  // ------------------------------------------------------------------------

  gpe_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .rst_n_out (cfg_rst_n)
  );

endmodule
