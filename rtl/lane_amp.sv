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
  // Stage 1: two 16-bit partial products
  // ------------------------------------------------------------------------

  // The angle is signed Q2.30. Its upper half is signed and its lower
  // half unsigned, so the low product takes a zero-extended operand.
  logic signed [31:0] product_high;
  logic signed [32:0] product_low;
  logic signed [16:0] product_low_upper;

  assign product_high      = $signed(req_amplitude) * $signed(req_angle[31:16]);
  assign product_low       = $signed(req_amplitude) * $signed({1'b0, req_angle[15:0]});
  assign product_low_upper = 17'(product_low >>> 16);

  logic signed [31:0] s1_product_high;
  logic signed [16:0] s1_product_low;
  logic               s1_unscaled;
  logic [AMP_W-1:0]   s1_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_product_high <= '0;
      s1_product_low  <= '0;
      s1_unscaled     <= 1'b0;
      s1_record       <= '0;
    end else begin
      s1_product_high <= product_high;
      s1_product_low  <= product_low_upper;
      s1_unscaled     <= req_op == OP_TQ_PULSE;
      s1_record       <= req_amplitude;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: sum and round half up
  // ------------------------------------------------------------------------

  // Bits 47:16 of product + 2^29. The low 16 bits of the low product
  // cannot carry into them, so they are not kept.
  logic signed [31:0] upper_sum;
  logic signed [17:0] rounded;

  assign upper_sum = s1_product_high + 32'(s1_product_low) + 32'sd8192;
  assign rounded   = 18'(upper_sum >>> 14);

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
