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
  // Stage 2: byte partial products
  // ------------------------------------------------------------------------

  // Only the low 32 bits of the product are kept, so only byte pairs of
  // weight below 2^32 are formed, and those of weight 2^24 keep their low
  // byte. Products wider than 8 by 8 bits miss the cycle at the slow corner.
  logic [7:0] mul_byte  [4];
  logic [7:0] time_byte [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mul_byte[i]  = s1_multiplicand[8*i +: 8];
      time_byte[i] = s1_time[8*i +: 8];
    end
  end

  // Slices grouped by weight: 2^0, 2^8 (two), 2^16 (three), 2^24 (four)
  logic [15:0] slice_weight0;
  logic [15:0] slice_weight1 [2];
  logic [15:0] slice_weight2 [3];
  logic [7:0]  slice_weight3 [4];

  always_comb begin
    slice_weight0 = {8'b0, mul_byte[0]} * {8'b0, time_byte[0]};
    for (int i = 0; i < 2; i++) begin
      slice_weight1[i] = {8'b0, mul_byte[i]} * {8'b0, time_byte[1-i]};
    end
    for (int i = 0; i < 3; i++) begin
      slice_weight2[i] = {8'b0, mul_byte[i]} * {8'b0, time_byte[2-i]};
    end
    for (int i = 0; i < 4; i++) begin
      slice_weight3[i] = mul_byte[i] * time_byte[3-i];
    end
  end

  logic                s2_write;
  logic                s2_use_product;
  logic [FRAME_W-1:0]  s2_frame;
  logic [15:0]         s2_weight0;
  logic [15:0]         s2_weight1 [2];
  logic [15:0]         s2_weight2 [3];
  logic [7:0]          s2_weight3 [4];
  logic [31:0]         s2_base;
  logic [31:0]         s2_updated;
  logic [31:0]         s2_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write       <= 1'b0;
      s2_use_product <= 1'b0;
      s2_frame       <= '0;
      s2_weight0     <= '0;
      s2_weight1     <= '{default: '0};
      s2_weight2     <= '{default: '0};
      s2_weight3     <= '{default: '0};
      s2_base        <= '0;
      s2_updated     <= '0;
      s2_freq        <= '0;
    end else begin
      s2_write       <= s1_write;
      s2_use_product <= s1_use_product;
      s2_frame       <= s1_frame;
      s2_weight0     <= slice_weight0;
      s2_weight1     <= slice_weight1;
      s2_weight2     <= slice_weight2;
      s2_weight3     <= slice_weight3;
      s2_base        <= s1_base;
      s2_updated     <= s1_updated;
      s2_freq        <= s1_freq;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 3: product in carry-save form
  // ------------------------------------------------------------------------

  // The ten slices are reduced to a sum and a carry word by five levels of
  // full adders. The carry-propagate add is left to stage 4, where it
  // takes the base as well, because a ten-input sum misses the cycle.
  function automatic logic [31:0] majority(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [31:0] operand [10];

  always_comb begin
    operand[0] = {16'b0, s2_weight0};
    for (int i = 0; i < 2; i++) begin
      operand[1+i] = {8'b0, s2_weight1[i], 8'b0};
    end
    for (int i = 0; i < 3; i++) begin
      operand[3+i] = {s2_weight2[i], 16'b0};
    end
    for (int i = 0; i < 4; i++) begin
      operand[6+i] = {s2_weight3[i], 24'b0};
    end
  end

  // Ten to seven
  logic [31:0] level1_sum   [3];
  logic [31:0] level1_carry [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1_sum[i]   = operand[3*i] ^ operand[3*i+1] ^ operand[3*i+2];
      level1_carry[i] = majority(operand[3*i], operand[3*i+1], operand[3*i+2]) << 1;
    end
  end

  // Seven to five
  logic [31:0] level2_sum   [2];
  logic [31:0] level2_carry [2];

  assign level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = majority(level1_sum[0], level1_carry[0], level1_sum[1]) << 1;
  assign level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = majority(level1_carry[1], level1_sum[2], level1_carry[2]) << 1;

  // Five to four, four to three, three to two
  logic [31:0] level3_sum;
  logic [31:0] level3_carry;
  logic [31:0] level4_sum;
  logic [31:0] level4_carry;
  logic [31:0] product_sum;
  logic [31:0] product_carry;

  assign level3_sum    = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry  = majority(level2_sum[0], level2_carry[0], level2_sum[1]) << 1;
  assign level4_sum    = level3_sum ^ level3_carry ^ level2_carry[1];
  assign level4_carry  = majority(level3_sum, level3_carry, level2_carry[1]) << 1;
  assign product_sum   = level4_sum ^ level4_carry ^ operand[9];
  assign product_carry = majority(level4_sum, level4_carry, operand[9]) << 1;

  logic                s3_write;
  logic                s3_use_product;
  logic [FRAME_W-1:0]  s3_frame;
  logic [31:0]         s3_product_sum;
  logic [31:0]         s3_product_carry;
  logic [31:0]         s3_base;
  logic [31:0]         s3_updated;
  logic [31:0]         s3_freq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write         <= 1'b0;
      s3_use_product   <= 1'b0;
      s3_frame         <= '0;
      s3_product_sum   <= '0;
      s3_product_carry <= '0;
      s3_base          <= '0;
      s3_updated       <= '0;
      s3_freq          <= '0;
    end else begin
      s3_write         <= s2_write;
      s3_use_product   <= s2_use_product;
      s3_frame         <= s2_frame;
      s3_product_sum   <= product_sum;
      s3_product_carry <= product_carry;
      s3_base          <= s2_base;
      s3_updated       <= s2_updated;
      s3_freq          <= s2_freq;
    end
  end

  // ------------------------------------------------------------------------
  // Stage 4: phase sum and write-back register
  // ------------------------------------------------------------------------

  logic [31:0] phase_sum;

  assign phase_sum = s3_product_sum + s3_product_carry + s3_base;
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
