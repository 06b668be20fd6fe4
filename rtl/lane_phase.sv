// ==========================================================================
// lane_phase.sv    Frame update and pulse phase pipeline
// ==========================================================================

module lane_phase
  import gpe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Request from the lane input register
  input  logic                    req_valid,
  input  lane_op_t                req_op,
  input  logic [FRAME_W-1:0]      req_frame,
  input  logic [31:0]             req_time,
  input  logic [ANGLE_W-1:0]      req_angle,
  input  logic [OFFSET_W-1:0]     req_offset,
  input  logic [FRAME_WORD_W-1:0] req_load,
  input  logic [FRAME_WORD_W-1:0] frame_word,

  // Pulse phase, valid in the cycle of the queue write
  output logic [PHASE_W-1:0]      phase,

  // Frame write-back
  output logic                    wb_valid,
  output logic [FRAME_W-1:0]      wb_frame,
  output logic [FRAME_WORD_W-1:0] wb_data
);

  // ------------------------------------------------------------------------
  // Operand selection
  // ------------------------------------------------------------------------

  logic [31:0] old_freq;
  logic [31:0] old_acc;
  logic [31:0] offset_word;
  logic [31:0] multiplicand;
  logic [31:0] pulse_offset;
  logic [31:0] increment;
  logic [31:0] acc_in;
  logic [31:0] freq_in;
  logic        writes;
  logic        use_product;

  assign old_freq    = frame_word[63:32];
  assign old_acc     = frame_word[31:0];
  assign offset_word = {req_offset, 16'b0};

  always_comb begin
    multiplicand = old_freq;
    pulse_offset = '0;
    increment    = '0;
    acc_in       = old_acc;
    freq_in      = old_freq;
    writes       = 1'b1;
    use_product  = 1'b0;
    case (req_op)
      OP_PULSE: begin
        pulse_offset = offset_word;
        writes       = 1'b0;
      end
      OP_VIRTUAL_Z: begin
        increment = req_angle;
      end
      OP_FREQ_SET: begin
        multiplicand = old_freq - req_angle;
        freq_in      = req_angle;
        use_product  = 1'b1;
      end
      OP_TQ_PULSE: begin
        increment = offset_word;
      end
      OP_TQ_ADD: begin
        increment = req_angle;
      end
      OP_LOAD: begin
        acc_in  = req_load[31:0];
        freq_in = req_load[63:32];
      end
      default: begin
        writes = 1'b0;
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Stage 1: operands, base and updated phase
  // ------------------------------------------------------------------------

  logic                s1_write;
  logic                s1_use_product;
  logic [FRAME_W-1:0]  s1_frame;
  logic [31:0]         s1_multiplicand;
  logic [31:0]         s1_time;
  logic [31:0]         s1_base;
  logic [31:0]         s1_updated;
  logic [31:0]         s1_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_write        <= 1'b0;
      s1_use_product  <= 1'b0;
      s1_frame        <= '0;
      s1_multiplicand <= '0;
      s1_time         <= '0;
      s1_base         <= '0;
      s1_updated      <= '0;
      s1_freq         <= '0;
    end else begin
      s1_write        <= req_valid && writes;
      s1_use_product  <= use_product;
      s1_frame        <= req_frame;
      s1_multiplicand <= multiplicand;
      s1_time         <= req_time;
      s1_base         <= old_acc + pulse_offset;
      s1_updated      <= acc_in + increment;
      s1_freq         <= freq_in;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 2: 16-bit partial products
  // ------------------------------------------------------------------------

  // Only the low 32 bits of the product are kept, so the two cross
  // products need their low halves alone.
  logic [31:0] product_low;
  logic [15:0] cross_low_high;
  logic [15:0] cross_high_low;

  assign product_low    = {16'b0, s1_multiplicand[15:0]} * {16'b0, s1_time[15:0]};
  assign cross_low_high = s1_multiplicand[15:0] * s1_time[31:16];
  assign cross_high_low = s1_multiplicand[31:16] * s1_time[15:0];

  logic                s2_write;
  logic                s2_use_product;
  logic [FRAME_W-1:0]  s2_frame;
  logic [31:0]         s2_product_low;
  logic [15:0]         s2_cross_low_high;
  logic [15:0]         s2_cross_high_low;
  logic [31:0]         s2_base;
  logic [31:0]         s2_updated;
  logic [31:0]         s2_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write          <= 1'b0;
      s2_use_product    <= 1'b0;
      s2_frame          <= '0;
      s2_product_low    <= '0;
      s2_cross_low_high <= '0;
      s2_cross_high_low <= '0;
      s2_base           <= '0;
      s2_updated        <= '0;
      s2_freq           <= '0;
    end else begin
      s2_write          <= s1_write;
      s2_use_product    <= s1_use_product;
      s2_frame          <= s1_frame;
      s2_product_low    <= product_low;
      s2_cross_low_high <= cross_low_high;
      s2_cross_high_low <= cross_high_low;
      s2_base           <= s1_base;
      s2_updated        <= s1_updated;
      s2_freq           <= s1_freq;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: product, low 32 bits
  // ------------------------------------------------------------------------

  logic [15:0] cross_sum;

  assign cross_sum = s2_cross_low_high + s2_cross_high_low;

  logic                s3_write;
  logic                s3_use_product;
  logic [FRAME_W-1:0]  s3_frame;
  logic [31:0]         s3_product;
  logic [31:0]         s3_base;
  logic [31:0]         s3_updated;
  logic [31:0]         s3_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write       <= 1'b0;
      s3_use_product <= 1'b0;
      s3_frame       <= '0;
      s3_product     <= '0;
      s3_base        <= '0;
      s3_updated     <= '0;
      s3_freq        <= '0;
    end else begin
      s3_write       <= s2_write;
      s3_use_product <= s2_use_product;
      s3_frame       <= s2_frame;
      s3_product     <= s2_product_low + {cross_sum, 16'b0};
      s3_base        <= s2_base;
      s3_updated     <= s2_updated;
      s3_freq        <= s2_freq;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: phase sum and write-back register
  // ------------------------------------------------------------------------

  logic [31:0] phase_sum;

  assign phase_sum = s3_product + s3_base;
  assign phase     = phase_sum[31:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_frame <= '0;
      wb_data  <= '0;
    end else begin
      wb_valid <= s3_write;
      wb_frame <= s3_frame;
      wb_data  <= {s3_freq, s3_use_product ? phase_sum : s3_updated};
    end
  end

endmodule
