// ==========================================================================
// gpe_frame.sv    Frame store: one SRAM per lane, write-back port
// ==========================================================================

module gpe_frame
  import gpe_pkg::*;
(
  input  logic [LANES-1:0]                   clk_lane,
  input  logic                               core_rst_n,

  // Read port
  input  logic [LANES-1:0]                   frame_ren,
  input  logic [LANES-1:0][FRAME_W-1:0]      frame_raddr,
  output logic [LANES-1:0][FRAME_WORD_W-1:0] frame_rdata,

  // Write-back from the lanes
  input  logic [LANES-1:0]                   wb_valid,
  input  logic [LANES-1:0][FRAME_W-1:0]      wb_frame,
  input  logic [LANES-1:0][FRAME_WORD_W-1:0] wb_data
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic                    write_valid;
    logic [FRAME_W-1:0]      write_frame;
    logic [FRAME_WORD_W-1:0] write_data;

    // Write-back register beside the SRAM
    always_ff @(posedge clk_lane[l]) begin
      if (!core_rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= wb_valid[l];
      end
    end

    always_ff @(posedge clk_lane[l]) begin
      write_frame <= wb_frame[l];
      write_data  <= wb_data[l];
    end

    gpe_sram_frame u_sram (
      .clk   (clk_lane[l]),
      .ren   (frame_ren[l]),
      .raddr (frame_raddr[l]),
      .rdata (frame_rdata[l]),
      .wen   (write_valid),
      .waddr (write_frame),
      .wdata (write_data)
    );

  end

endmodule
