// ==========================================================================
// gpe_cfg.sv    AXI4-Lite slave and configuration registers
// ==========================================================================

module gpe_cfg
  import gpe_pkg::*;
(
  input  logic                   clk_cfg,
  input  logic                   cfg_rst_n,

  // AXI4-Lite slave, address bits [1:0] ignored
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Loads and clear toward the core
  output logic                   load_req,
  output logic [1:0]             load_kind,
  output logic [9:0]             load_addr,
  output logic [63:0]            load_data,
  input  logic                   load_done,
  output logic                   clear_errors,

  // Core state, clk_core registers
  input  logic [31:0]            err_field,
  input  logic [31:0]            err_same_frame,
  input  logic [31:0]            err_order,
  input  logic [31:0]            gate_count,
  input  logic [LANES-1:0][31:0] drop_count,
  input  logic                   core_in_reset,
  input  logic [LANES-1:0]       wg_in_reset
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [15:0] ID_OFFSET             = 16'h0000;
  localparam logic [15:0] STATUS_OFFSET         = 16'h0004;
  localparam logic [15:0] CTRL_OFFSET           = 16'h0008;
  localparam logic [15:0] ERR_FIELD_OFFSET      = 16'h0010;
  localparam logic [15:0] ERR_SAME_FRAME_OFFSET = 16'h0014;
  localparam logic [15:0] ERR_ORDER_OFFSET      = 16'h0018;
  localparam logic [15:0] GATE_COUNT_OFFSET     = 16'h001C;
  localparam logic [15:0] DROP_COUNT_OFFSET     = 16'h0020;
  localparam logic [15:0] LOAD_DATA_LO_OFFSET   = 16'h0100;
  localparam logic [15:0] LOAD_DATA_HI_OFFSET   = 16'h0104;
  localparam logic [15:0] LOAD_ADDR_OFFSET      = 16'h0108;
  localparam logic [15:0] LOAD_CMD_OFFSET       = 16'h010C;

  localparam logic [31:0] ID_VALUE              = 32'h5647_5031;
  localparam logic [1:0]  RESP_OKAY             = 2'b00;
  localparam logic [1:0]  LOAD_CALIBRATION      = 2'd1;
  localparam logic [1:0]  LOAD_FRAME            = 2'd2;

  assign axi_bresp = RESP_OKAY;
  assign axi_rresp = RESP_OKAY;

  // ------------------------------------------------------------------------
  // Write address and data
  // ------------------------------------------------------------------------

  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic        w_full;
  logic [13:0] held_word_addr;
  logic [31:0] held_data;
  logic [3:0]  held_strb;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take  = axi_wvalid & axi_wready;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      held_word_addr <= '0;
      held_data      <= '0;
      held_strb      <= '0;
    end else begin
      if (aw_take) begin
        held_word_addr <= axi_awaddr[15:2];
      end
      if (w_take) begin
        held_data <= axi_wdata;
        held_strb <= axi_wstrb;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Write execution
  // ------------------------------------------------------------------------

  logic [13:0] write_word_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] strobe_mask;
  logic [31:0] strobed_data;
  logic        write_fire;
  logic        write_ctrl;
  logic        write_data_lo;
  logic        write_data_hi;
  logic        write_load_addr;
  logic        write_load_cmd;
  logic        load_start;
  logic        load_landed;

  // An access whose address and data arrive together executes at once
  assign write_word_addr = aw_full ? held_word_addr : axi_awaddr[15:2];
  assign write_data      = w_full ? held_data : axi_wdata;
  assign write_strb      = w_full ? held_strb : axi_wstrb;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      strobe_mask[8*i +: 8] = {8{write_strb[i]}};
    end
  end

  assign strobed_data = write_data & strobe_mask;

  // No write executes while load_done is still high from the last load,
  // so that a new load request never meets the previous acknowledge.
  assign write_fire = (aw_full | aw_take) & (w_full | w_take) & !load_done;

  assign write_ctrl      = write_fire & (write_word_addr == CTRL_OFFSET[15:2]);
  assign write_data_lo   = write_fire & (write_word_addr == LOAD_DATA_LO_OFFSET[15:2]);
  assign write_data_hi   = write_fire & (write_word_addr == LOAD_DATA_HI_OFFSET[15:2]);
  assign write_load_addr = write_fire & (write_word_addr == LOAD_ADDR_OFFSET[15:2]);
  assign write_load_cmd  = write_fire & (write_word_addr == LOAD_CMD_OFFSET[15:2]);

  assign load_start  = write_load_cmd & ((strobed_data == 32'(LOAD_CALIBRATION)) | (strobed_data == 32'(LOAD_FRAME)));
  assign load_landed = load_req & load_done;

  // ------------------------------------------------------------------------
  // Staging and control registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      load_data    <= '0;
      load_addr    <= '0;
      load_kind    <= '0;
      load_req     <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      if (write_data_lo) begin
        load_data[31:0] <= (load_data[31:0] & ~strobe_mask) | strobed_data;
      end
      if (write_data_hi) begin
        load_data[63:32] <= (load_data[63:32] & ~strobe_mask) | strobed_data;
      end
      if (write_load_addr) begin
        load_addr <= (load_addr & ~strobe_mask[9:0]) | strobed_data[9:0];
      end
      if (load_start) begin
        load_kind <= strobed_data[1:0];
      end

      if (load_start) begin
        load_req <= 1'b1;
      end else if (load_landed) begin
        load_req <= 1'b0;
      end

      clear_errors <= write_ctrl & strobed_data[0];
    end
  end

  // ------------------------------------------------------------------------
  // Write handshake
  // ------------------------------------------------------------------------

  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;
  logic load_req_next;
  logic write_open_next;

  // The B response of a load command waits until the load has landed
  assign aw_full_next    = (aw_full | aw_take) & !write_fire;
  assign w_full_next     = (w_full | w_take) & !write_fire;
  assign bvalid_next     = (axi_bvalid & !axi_bready) | (write_fire & !load_start) | load_landed;
  assign load_req_next   = (load_req & !load_done) | load_start;
  assign write_open_next = !bvalid_next & !load_req_next;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
    end else begin
      aw_full     <= aw_full_next;
      w_full      <= w_full_next;
      axi_bvalid  <= bvalid_next;
      axi_awready <= !aw_full_next & write_open_next & !load_done;
      axi_wready  <= !w_full_next & write_open_next;
    end
  end

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] read_value;
  logic        ar_take;
  logic        rvalid_next;

  assign status_word = {16'b0, wg_in_reset, 6'b0, load_req, core_in_reset};

  // Counters come straight from clk_core registers. The crossing is timed,
  // since clk_cfg is divided from clk_core on the block.
  always_comb begin
    read_value = '0;
    case (axi_araddr[15:2])
      ID_OFFSET[15:2]:             read_value = ID_VALUE;
      STATUS_OFFSET[15:2]:         read_value = status_word;
      ERR_FIELD_OFFSET[15:2]:      read_value = err_field;
      ERR_SAME_FRAME_OFFSET[15:2]: read_value = err_same_frame;
      ERR_ORDER_OFFSET[15:2]:      read_value = err_order;
      GATE_COUNT_OFFSET[15:2]:     read_value = gate_count;
      LOAD_DATA_LO_OFFSET[15:2]:   read_value = load_data[31:0];
      LOAD_DATA_HI_OFFSET[15:2]:   read_value = load_data[63:32];
      LOAD_ADDR_OFFSET[15:2]:      read_value = {22'b0, load_addr};
      LOAD_CMD_OFFSET[15:2]:       read_value = {31'b0, load_req};
      default: begin
        if (axi_araddr[15:5] == DROP_COUNT_OFFSET[15:5]) begin
          read_value = drop_count[axi_araddr[4:2]];
        end
      end
    endcase
  end

  // ------------------------------------------------------------------------
  // Read handshake
  // ------------------------------------------------------------------------

  assign ar_take     = axi_arvalid & axi_arready;
  assign rvalid_next = (axi_rvalid & !axi_rready) | ar_take;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      axi_rdata   <= '0;
      axi_rvalid  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (ar_take) begin
        axi_rdata <= read_value;
      end
      axi_rvalid  <= rvalid_next;
      axi_arready <= !rvalid_next;
    end
  end

endmodule
