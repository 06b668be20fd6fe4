// ==========================================================================
// gpe_calib.sv    Calibration SRAMs, record read and calibration load
// ==========================================================================

module gpe_calib
  import gpe_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_calib,
  input  logic                    core_rst_n,

  // Skid head
  input  logic                    head_valid,
  input  logic                    head_discard,
  input  logic [QUBIT_W-1:0]      head_qubit,
  input  logic [TYPE_W-1:0]       head_type,
  input  logic [ANGLE_W-1:0]      head_angle,
  input  logic [START_W-1:0]      head_start,
  input  logic                    head_in_order,
  input  logic [1:0]              skid_count,
  output logic                    head_take,

  // Calibration load
  input  logic                    load_req,
  input  logic [1:0]              load_kind,
  input  logic [9:0]              load_addr,
  input  logic [RECORD_W-1:0]     load_data,
  output logic                    calib_load_done,

  // Record stage toward the ordering unit
  output logic                    rec_valid,
  output logic [RECORD_W-1:0]     rec_record,
  output logic [2:0]              rec_lane,
  output logic [ANGLE_W-1:0]      rec_angle,
  output logic [START_W-1:0]      rec_start,
  output logic                    rec_in_order,
  input  logic                    rec_pop,
  output logic [2:0]              upstream_gates,

  // Next-cycle enable of the calibration clock gate
  output logic                    calib_enable
);

  localparam int BANKS = 4;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  // Address stage, beside the SRAM inputs
  logic                           address_valid;
  logic                           address_read;
  logic [1:0]                     address_bank;
  logic [7:0]                     address_row;
  logic [2:0]                     address_lane;
  logic [ANGLE_W-1:0]             address_angle;
  logic [START_W-1:0]             address_start;
  logic                           address_in_order;

  logic [BANKS-1:0]               ram_ce;
  logic [BANKS-1:0]               ram_we;
  logic [BANKS-1:0][7:0]          ram_addr;
  logic [RECORD_W-1:0]            ram_wdata;
  logic [BANKS-1:0][RECORD_W-1:0] ram_rdata;

  // Read stage, while the SRAM output is valid
  logic                           read_valid;
  logic [1:0]                     read_bank;
  logic [2:0]                     read_lane;
  logic [ANGLE_W-1:0]             read_angle;
  logic [START_W-1:0]             read_start;
  logic                           read_in_order;

  // Two-entry record buffer; entry 0 is the record stage
  logic [1:0]                     buffer_count;
  logic [1:0][RECORD_W-1:0]       buffer_record;
  logic [1:0][2:0]                buffer_lane;
  logic [1:0][ANGLE_W-1:0]        buffer_angle;
  logic [1:0][START_W-1:0]        buffer_start;
  logic [1:0]                     buffer_in_order;

  // Load
  logic                           load_req_seen;
  logic [1:0]                     load_kind_seen;
  logic [9:0]                     load_addr_seen;
  logic                           calib_load_waiting;
  logic [1:0]                     calib_load_ahead;
  logic [4:0]                     calib_load_waited;
  logic                           calib_load_writing;

  // ------------------------------------------------------------------------
  // Stage movement
  // ------------------------------------------------------------------------

  logic                           buffer_room;
  logic                           address_moves;
  logic                           address_valid_next;
  logic [1:0]                     address_bank_next;
  logic [7:0]                     address_row_next;
  logic [1:0]                     buffer_count_next;
  logic                           load_clear;
  logic                           load_force;
  logic                           load_write;
  logic [1:0]                     load_bank;
  logic [7:0]                     load_row;

  // A read leaves the address stage only when its record is sure of a
  // place in the buffer, because the SRAM output lasts one cycle. An
  // address stage that cannot move reads again.
  assign buffer_room   = (3'(buffer_count) + 3'(read_valid) - 3'(rec_pop)) <= 3'd1;
  assign address_moves = address_valid & address_read & buffer_room;

  assign load_bank  = load_addr_seen[9:8];
  assign load_row   = load_addr_seen[7:0];
  assign load_clear = calib_load_waiting & (calib_load_ahead == 2'd0) & load_req;
  assign load_force = load_clear & (calib_load_waited >= 5'(CALIB_WAIT_LIMIT));

  // After the wait limit the load takes the next cycle and no gate enters
  assign head_take = head_valid & (!address_valid | address_moves) & !load_force;

  assign address_valid_next = head_take | (address_valid & !address_moves);
  assign address_bank_next  = head_take ? head_qubit[6:5] : address_bank;
  assign address_row_next   = head_take ? {head_qubit[4:0], head_type} : address_row;

  assign load_write = load_clear & (load_force | !(address_valid_next & (address_bank_next == load_bank)));

  assign buffer_count_next = buffer_count + 2'(read_valid) - 2'(rec_pop);

  logic [BANKS-1:0]               ram_ce_next;
  logic [BANKS-1:0]               ram_we_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ram_we_next[b] = load_write & (load_bank == 2'(b));
      ram_ce_next[b] = ram_we_next[b] | (address_valid_next & (address_bank_next == 2'(b)));
    end
  end

  // ------------------------------------------------------------------------
  // Address stage
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      address_valid <= 1'b0;
      address_read  <= 1'b0;
      ram_ce        <= '0;
      ram_we        <= '0;
    end else begin
      address_valid <= address_valid_next;
      address_read  <= address_valid_next & !ram_we_next[address_bank_next];
      ram_ce        <= ram_ce_next;
      ram_we        <= ram_we_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (head_take) begin
      address_bank     <= address_bank_next;
      address_row      <= address_row_next;
      address_lane     <= head_qubit[6:4];
      address_angle    <= head_angle;
      address_start    <= head_start;
      address_in_order <= head_in_order;
    end
    for (int b = 0; b < BANKS; b++) begin
      if (ram_we_next[b]) begin
        ram_addr[b] <= load_row;
      end else if (ram_ce_next[b]) begin
        ram_addr[b] <= address_row_next;
      end
    end
    if (load_write) begin
      ram_wdata <= load_data;
    end
  end

  // ------------------------------------------------------------------------
  // Calibration SRAMs
  // ------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gpe_sram_calib u_sram (
      .clk   (clk_calib),
      .ce    (ram_ce[b]),
      .we    (ram_we[b]),
      .addr  (ram_addr[b]),
      .wdata (ram_wdata),
      .rdata (ram_rdata[b])
    );
  end

  // ------------------------------------------------------------------------
  // Read stage and record buffer
  // ------------------------------------------------------------------------

  logic [RECORD_W-1:0] read_record;

  assign read_record = ram_rdata[read_bank];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_valid   <= 1'b0;
      buffer_count <= '0;
    end else begin
      read_valid   <= address_moves;
      buffer_count <= buffer_count_next;
    end
  end

  // Loaded on every edge of the calibration clock, and used only when
  // read_valid says that the address stage moved
  always_ff @(posedge clk_calib) begin
    read_bank     <= address_bank;
    read_lane     <= address_lane;
    read_angle    <= address_angle;
    read_start    <= address_start;
    read_in_order <= address_in_order;
  end

  // Read registers, entry 0 fixed at the head
  always_ff @(posedge clk_calib) begin
    if (buffer_count == 2'd2 && rec_pop) begin
      buffer_record[0]   <= buffer_record[1];
      buffer_lane[0]     <= buffer_lane[1];
      buffer_angle[0]    <= buffer_angle[1];
      buffer_start[0]    <= buffer_start[1];
      buffer_in_order[0] <= buffer_in_order[1];
    end else if (read_valid && (buffer_count == 2'd0 || (buffer_count == 2'd1 && rec_pop))) begin
      buffer_record[0]   <= read_record;
      buffer_lane[0]     <= read_lane;
      buffer_angle[0]    <= read_angle;
      buffer_start[0]    <= read_start;
      buffer_in_order[0] <= read_in_order;
    end
    if (read_valid && buffer_count_next == 2'd2) begin
      buffer_record[1]   <= read_record;
      buffer_lane[1]     <= read_lane;
      buffer_angle[1]    <= read_angle;
      buffer_start[1]    <= read_start;
      buffer_in_order[1] <= read_in_order;
    end
  end

  assign rec_valid    = buffer_count != 2'd0;
  assign rec_record   = buffer_record[0];
  assign rec_lane     = buffer_lane[0];
  assign rec_angle    = buffer_angle[0];
  assign rec_start    = buffer_start[0];
  assign rec_in_order = buffer_in_order[0];

  assign upstream_gates = 3'(skid_count) + 3'(address_valid) + 3'(read_valid) + 3'(buffer_count);

  // ------------------------------------------------------------------------
  // Calibration load
  // ------------------------------------------------------------------------

  logic       calib_load_start;
  logic [1:0] unread_leaving;
  logic [1:0] unread_start;
  logic [1:0] unread_next;

  // Gates already past the gate bus are read before the load lands, so
  // they see the old record. At most three are unread.
  assign unread_leaving = 2'(address_moves) + 2'(head_discard);
  assign unread_start   = skid_count + 2'(address_valid) - unread_leaving;
  assign unread_next    = (calib_load_ahead > unread_leaving) ? calib_load_ahead - unread_leaving : 2'd0;

  assign calib_load_start = load_req_seen & (load_kind_seen == LOAD_KIND_CALIBRATION) & !calib_load_waiting
                          & !calib_load_writing & !calib_load_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      load_req_seen <= 1'b0;
    end else begin
      load_req_seen <= load_req;
    end
  end

  always_ff @(posedge clk_core) begin
    load_kind_seen <= load_kind;
    load_addr_seen <= load_addr;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      calib_load_waiting <= 1'b0;
      calib_load_ahead   <= '0;
      calib_load_waited  <= '0;
      calib_load_writing <= 1'b0;
      calib_load_done    <= 1'b0;
    end else begin
      if (calib_load_start) begin
        calib_load_waiting <= 1'b1;
        calib_load_ahead   <= unread_start;
        calib_load_waited  <= 5'd1;
      end else if (load_write | !load_req_seen) begin
        calib_load_waiting <= 1'b0;
      end else begin
        calib_load_ahead   <= unread_next;
        if (calib_load_waited < 5'(CALIB_WAIT_LIMIT)) begin
          calib_load_waited <= calib_load_waited + 5'd1;
        end
      end

      calib_load_writing <= load_write;

      if (!load_req_seen) begin
        calib_load_done <= 1'b0;
      end else if (calib_load_writing) begin
        calib_load_done <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Calibration clock enable
  // ------------------------------------------------------------------------

  // Open for an SRAM access, a record capture or a buffer shift at the end
  // of the next cycle
  assign calib_enable = (|ram_ce_next) | address_moves | (buffer_count_next == 2'd2);

endmodule
