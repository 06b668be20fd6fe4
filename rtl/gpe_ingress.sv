// ==========================================================================
// gpe_ingress.sv    Gate bus skid buffer, field and order checks
// ==========================================================================

module gpe_ingress
  import gpe_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 core_rst_n,

  // Gate bus
  input  logic                 gate_valid,
  input  logic [GATE_W-1:0]    gate_data,
  output logic                 gate_ready,

  // Skid head toward the calibration read
  output logic                 head_valid,
  output logic                 head_discard,
  output logic [QUBIT_W-1:0]   head_qubit,
  output logic [TYPE_W-1:0]    head_type,
  output logic [ANGLE_W-1:0]   head_angle,
  output logic [START_W-1:0]   head_start,
  output logic                 head_in_order,
  input  logic                 head_take,
  output logic [1:0]           skid_count,

  // Counters
  input  logic                 clear_errors,
  output logic [31:0]          err_field,
  output logic [31:0]          err_order,
  output logic [31:0]          gate_count
);

  localparam int ENTRY_W = GATE_W - 6;

  // ------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------

  logic               push;
  logic               pop;
  logic [1:0]         count_next;
  logic [ENTRY_W-1:0] head_entry;
  logic               head_bad;
  logic [ENTRY_W-1:0] tail_entry;
  logic               tail_bad;
  logic               gate_bad;

  assign gate_bad   = gate_reserved(gate_data) != 6'd0;
  assign push       = gate_valid & gate_ready;
  assign pop        = head_take | head_discard;
  assign count_next = skid_count + 2'(push) - 2'(pop);

  // gate_ready is registered, so a second entry catches the gate that
  // arrives in the cycle after the buffer fills.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      skid_count <= '0;
      gate_ready <= 1'b0;
    end else begin
      skid_count <= count_next;
      gate_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk_core) begin
    if (skid_count == 2'd2 && pop) begin
      head_entry <= tail_entry;
      head_bad   <= tail_bad;
    end else if (push && (skid_count == 2'd0 || (skid_count == 2'd1 && pop))) begin
      head_entry <= gate_data[ENTRY_W-1:0];
      head_bad   <= gate_bad;
    end
    if (push && count_next == 2'd2) begin
      tail_entry <= gate_data[ENTRY_W-1:0];
      tail_bad   <= gate_bad;
    end
  end

  // A gate with reserved bits set leaves the head at once
  assign head_valid   = (skid_count != 2'd0) & !head_bad;
  assign head_discard = (skid_count != 2'd0) & head_bad;
  assign head_qubit   = gate_qubit(GATE_W'(head_entry));
  assign head_type    = gate_type(GATE_W'(head_entry));
  assign head_angle   = gate_angle(GATE_W'(head_entry));
  assign head_start   = gate_start(GATE_W'(head_entry));

  // ------------------------------------------------------------------------
  // Order check
  // ------------------------------------------------------------------------

  logic [START_W-1:0] highest_start;
  logic               highest_valid;

  assign head_in_order = !highest_valid | !start_earlier(head_start, highest_start);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      highest_valid <= 1'b0;
    end else if (head_take) begin
      highest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_take & head_in_order) begin
      highest_start <= head_start;
    end
  end

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  logic accept_seen;
  logic field_seen;
  logic order_seen;
  logic clear_seen;
  logic gate_low_full;
  logic field_low_full;
  logic order_low_full;

  // A flag for a full low half keeps each carry chain at 16 bits
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      accept_seen    <= 1'b0;
      field_seen     <= 1'b0;
      order_seen     <= 1'b0;
      clear_seen     <= 1'b0;
      gate_count     <= '0;
      gate_low_full  <= 1'b0;
    end else begin
      accept_seen <= push;
      field_seen  <= head_discard;
      order_seen  <= head_take & !head_in_order;
      clear_seen  <= clear_errors;
      if (accept_seen) begin
        gate_count[15:0] <= gate_count[15:0] + 16'd1;
        gate_low_full    <= gate_count[15:0] == 16'hFFFE;
        if (gate_low_full) begin
          gate_count[31:16] <= gate_count[31:16] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || clear_seen) begin
      err_field      <= '0;
      err_order      <= '0;
      field_low_full <= 1'b0;
      order_low_full <= 1'b0;
    end else begin
      if (field_seen) begin
        err_field[15:0] <= err_field[15:0] + 16'd1;
        field_low_full  <= err_field[15:0] == 16'hFFFE;
        if (field_low_full) begin
          err_field[31:16] <= err_field[31:16] + 16'd1;
        end
      end
      if (order_seen) begin
        err_order[15:0] <= err_order[15:0] + 16'd1;
        order_low_full  <= err_order[15:0] == 16'hFFFE;
        if (order_low_full) begin
          err_order[31:16] <= err_order[31:16] + 16'd1;
        end
      end
    end
  end

endmodule
