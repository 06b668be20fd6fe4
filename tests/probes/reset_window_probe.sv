// ==========================================================================
// reset_window_probe.sv    Lane handshake margins around core resets
// ==========================================================================

`timescale 1ns/1ps

module reset_window_probe;

  vinca_gpe_tb tb ();

  // Lane 4's reset control, as the mutant list names it
  localparam int RUN    = 0;
  localparam int CLEAR  = 3;
  localparam int HOLD   = 4;
  localparam int RESUME = 5;

  wire       clk           = tb.dut.u_lane4.u_ctrl.clk;
  wire       rst_n         = tb.dut.u_lane4.u_ctrl.rst_n;
  wire [2:0] state         = tb.dut.u_lane4.u_ctrl.state;
  wire [2:0] state_next    = tb.dut.u_lane4.u_ctrl.state_next;
  wire       wg_reset_seen = tb.dut.u_lane4.u_ctrl.wg_reset_seen;
  wire       wg_case       = tb.dut.u_lane4.u_ctrl.wg_case;
  wire       head_valid    = tb.dut.u_lane4.u_ctrl.head_valid;

  int low_edges      = 0;
  int hold_entry     = -1;
  int since_rise     = -1;
  int resume_edge    = -1;
  int head_edge      = -1;
  int resets         = 0;
  int measured       = 0;
  int fewest_low     = 1 << 30;
  int latest_hold    = -1;
  int not_hold       = 0;
  int window_edges   = 0;
  int shortest_head  = 1 << 30;
  int latest_resume  = -1;
  int least_margin   = 1 << 30;
  int entry_states [8];

  // Values are read at the edge, before the registers take their new ones
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (low_edges == 0) begin
        hold_entry = -1;
        entry_states[state]++;
      end
      if (state != HOLD && state_next == HOLD) hold_entry = low_edges;
      low_edges++;
      since_rise = -1;
    end else begin
      if (low_edges > 0) begin
        resets++;
        if (low_edges < fewest_low) fewest_low = low_edges;
        if (hold_entry > latest_hold) latest_hold = hold_entry;
        if (state != HOLD) begin
          not_hold++;
          $display("PROBE %0.3f ns: core reset of %0d edges ends in state %0d", $realtime,
                   low_edges, state);
        end
        low_edges = 0;
        since_rise = 0;
        resume_edge = -1;
        head_edge = -1;
      end
      if (state_next != RUN && state_next != RESUME && !wg_reset_seen && !wg_case) window_edges++;
      if (since_rise >= 0) begin
        if (resume_edge < 0 && state == HOLD && state_next == RESUME) resume_edge = since_rise;
        if (head_edge < 0 && head_valid) head_edge = since_rise;
        if (resume_edge >= 0 && head_edge >= 0) begin
          measured++;
          if (head_edge < shortest_head) shortest_head = head_edge;
          if (resume_edge > latest_resume) latest_resume = resume_edge;
          if (head_edge - resume_edge < least_margin) least_margin = head_edge - resume_edge;
          since_rise = -1;
        end else begin
          since_rise++;
        end
      end
    end
  end

  final begin
    $display("PROBE state at the first low edge, RUN to RESTART: %0d %0d %0d %0d %0d %0d %0d",
             entry_states[0], entry_states[1], entry_states[2], entry_states[3], entry_states[4],
             entry_states[5], entry_states[6]);
    $display("PROBE core resets %0d, fewest low edges %0d, latest HOLD entry at low edge %0d",
             resets, fewest_low, latest_hold);
    $display("PROBE resets ending outside HOLD %0d, edges with the mutant's window open %0d",
             not_hold, window_edges);
    $display("PROBE resets followed by a gate %0d, HOLD left at edge %0d after the reset at the latest",
             measured, latest_resume);
    $display("PROBE first queue head at edge %0d after the reset at the earliest, least margin %0d edges",
             shortest_head, least_margin);
  end

endmodule
