// ==========================================================================
// lane_amp.sv    Amplitude scaling by the gate angle
// ==========================================================================

module lane_amp
  import gpe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Request from the lane input register
  input  lane_op_t           req_op,
  input  logic [AMP_W-1:0]   req_amplitude,
  input  logic [ANGLE_W-1:0] req_angle,

  // Amplitude for the pulse command, valid in the cycle of the queue write
  output logic [AMP_W-1:0]   amplitude
);

  // ------------------------------------------------------------------------
  // Stage 1: byte partial products
  // ------------------------------------------------------------------------

  // The amplitude is signed and the angle signed Q2.30, so the top byte of
  // each is signed and the lower bytes are zero-extended. Products wider
  // than 8 by 8 bits miss the cycle at the slow corner.
  logic signed [8:0]  amp_byte   [2];
  logic signed [8:0]  angle_byte [4];
  logic signed [17:0] slice      [2][4];

  always_comb begin
    amp_byte[0] = $signed({1'b0, req_amplitude[7:0]});
    amp_byte[1] = $signed({req_amplitude[15], req_amplitude[15:8]});
    for (int j = 0; j < 3; j++) begin
      angle_byte[j] = $signed({1'b0, req_angle[8*j +: 8]});
    end
    angle_byte[3] = $signed({req_angle[31], req_angle[31:24]});
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 4; j++) begin
        slice[i][j] = amp_byte[i] * angle_byte[j];
      end
    end
  end

  logic signed [17:0] s1_slice [2][4];
  logic               s1_unscaled;
  logic [AMP_W-1:0]   s1_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 4; j++) begin
          s1_slice[i][j] <= '0;
        end
      end
      s1_unscaled <= 1'b0;
      s1_record   <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        for (int j = 0; j < 4; j++) begin
          s1_slice[i][j] <= slice[i][j];
        end
      end
      s1_unscaled <= req_op == OP_TQ_PULSE;
      s1_record   <= req_amplitude;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: sum and round half up
  // ------------------------------------------------------------------------

  // Bits 47:8 of product + 2^29. The low byte of the lowest slice cannot
  // carry into them, so it is shifted out first.
  logic signed [39:0] upper_sum;
  logic signed [17:0] rounded;

  always_comb begin
    upper_sum = 40'(s1_slice[0][0] >>> 8) + 40'sd2097152;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i + j > 0) begin
          upper_sum = upper_sum + (40'(s1_slice[i][j]) <<< (8 * (i + j - 1)));
        end
      end
    end
  end

  assign rounded = 18'(upper_sum >>> 22);

  logic signed [17:0] s2_rounded;
  logic               s2_unscaled;
  logic [AMP_W-1:0]   s2_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_rounded  <= '0;
      s2_unscaled <= 1'b0;
      s2_record   <= '0;
    end else begin
      s2_rounded  <= rounded;
      s2_unscaled <= s1_unscaled;
      s2_record   <= s1_record;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: saturation and two-qubit bypass
  // ------------------------------------------------------------------------

  logic             above;
  logic             below;
  logic [AMP_W-1:0] saturated;

  assign above = !s2_rounded[17] && (s2_rounded[16:15] != 2'b00);
  assign below = s2_rounded[17] && (s2_rounded[16:15] != 2'b11);

  always_comb begin
    if (above) begin
      saturated = 16'h7fff;
    end else if (below) begin
      saturated = 16'h8000;
    end else begin
      saturated = s2_rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude <= '0;
    end else begin
      amplitude <= s2_unscaled ? s2_record : saturated;
    end
  end

endmodule
