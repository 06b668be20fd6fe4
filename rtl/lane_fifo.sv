// ==========================================================================
// lane_fifo.sv    Pulse command FIFO to the waveform clock
// ==========================================================================

module lane_fifo
  import gpe_pkg::*;
(
  input  logic               clk_core,
  input  logic               clk_core_free,
  input  logic               clk_wg,
  input  logic               rst_wg_n,

  // Write side, clk_core
  input  logic               write,
  input  logic [PULSE_W-1:0] write_data,

  // Write side control, clk_core_free
  input  logic               write_reset,
  input  logic               write_clear,
  output logic [3:0]         count,
  output logic               room,
  output logic               read_halted,
  output logic               read_cleared,

  // Read side, clk_wg
  output logic               pulse_valid,
  output logic [PULSE_W-1:0] pulse_data,
  input  logic               pulse_ready
);

  // ------------------------------------------------------------------------
  // Storage, gated clk_core
  // ------------------------------------------------------------------------

  // The entries have no reset. A core reset reaches this array several
  // clk_wg cycles before the read side halts, and a cleared entry would be
  // shown and delivered as a pulse. Only entries between the pointers are
  // ever read.
  logic [PULSE_W-1:0] storage [8];
  logic [3:0]         write_bin;

  always_ff @(posedge clk_core) begin
    if (write) begin
      storage[write_bin[2:0]] <= write_data;
    end
  end

  // ------------------------------------------------------------------------
  // Write pointer, clk_core_free
  // ------------------------------------------------------------------------

  // The pointer is cleared by the reset handshake alone, never straight
  // by the core reset: a jump of several Gray bits would show the read
  // side entries that were never written.
  logic [3:0] write_gray;

  always_ff @(posedge clk_core_free) begin
    if (write_clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin + 4'd1;
      write_gray <= (write_bin + 4'd1) ^ ((write_bin + 4'd1) >> 1);
    end
  end

  // ------------------------------------------------------------------------
  // Read side state seen on clk_core_free
  // ------------------------------------------------------------------------

  logic [3:0] read_gray;
  logic [3:0] read_gray_core;
  logic [3:0] read_bin_core;
  logic       halted;
  logic       cleared;

  gpe_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk (clk_core_free),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  gpe_sync u_halted_sync (
    .clk (clk_core_free),
    .d   (halted),
    .q   (read_halted)
  );

  gpe_sync u_cleared_sync (
    .clk (clk_core_free),
    .d   (cleared),
    .q   (read_cleared)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_bin_core[i] = ^(read_gray_core >> i);
    end
  end

  assign count = write_bin - read_bin_core;
  assign room  = !count[3];

  // ------------------------------------------------------------------------
  // Resets seen on clk_wg
  // ------------------------------------------------------------------------

  logic own_rst_n;
  logic pair_rst_n;

  gpe_reset_sync u_own_reset (
    .clk       (clk_wg),
    .rst_n_in  (rst_wg_n),
    .rst_n_out (own_rst_n)
  );

  gpe_reset_sync u_pair_reset (
    .clk       (clk_wg),
    .rst_n_in  (!write_reset),
    .rst_n_out (pair_rst_n)
  );

  // ------------------------------------------------------------------------
  // Read side reset handshake
  // ------------------------------------------------------------------------

  // A reset of the waveform side alone halts reading with the read
  // pointer frozen, so the core side can count what is left. The pointer
  // is cleared only under the pair reset, and the read side stays halted
  // until it has seen that reset.
  logic seen;

  always_ff @(posedge clk_wg) begin
    if (!pair_rst_n) begin
      seen <= 1'b1;
    end else if (!own_rst_n && !halted) begin
      seen <= 1'b0;
    end
  end

  always_ff @(posedge clk_wg) begin
    if (!own_rst_n || !pair_rst_n) begin
      halted <= 1'b1;
    end else if (seen) begin
      halted <= 1'b0;
    end
  end

  always_ff @(posedge clk_wg) begin
    if (!pair_rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Read pointer, clk_wg
  // ------------------------------------------------------------------------

  // The read pointer counts delivered commands, so the entry held in the
  // output register still counts as stored.
  logic [3:0] read_bin;
  logic       deliver;

  assign deliver = pulse_valid && pulse_ready;

  always_ff @(posedge clk_wg) begin
    if (!pair_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (deliver) begin
      read_bin  <= read_bin + 4'd1;
      read_gray <= (read_bin + 4'd1) ^ ((read_bin + 4'd1) >> 1);
    end
  end

  // ------------------------------------------------------------------------
  // Output register, clk_wg
  // ------------------------------------------------------------------------

  logic [3:0] write_gray_wg;
  logic [3:0] write_bin_wg;
  logic [3:0] look;
  logic       advance;
  logic       available;

  gpe_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (clk_wg),
    .d   (write_gray),
    .q   (write_gray_wg)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_bin_wg[i] = ^(write_gray_wg >> i);
    end
  end

  // The next entry to show does not depend on pulse_ready, which arrives
  // late in the cycle.
  assign look      = pulse_valid ? read_bin + 4'd1 : read_bin;
  assign available = (look != write_bin_wg) && !halted;
  assign advance   = !pulse_valid || pulse_ready;

  always_ff @(posedge clk_wg) begin
    if (!own_rst_n || !pair_rst_n) begin
      pulse_valid <= 1'b0;
      pulse_data  <= '0;
    end else if (advance) begin
      pulse_valid <= available;
      if (available) begin
        pulse_data <= storage[look[2:0]];
      end
    end
  end

endmodule
