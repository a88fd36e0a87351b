// -----------------------------------------------------------------------------
// sbd_sram_1p_256x64.sv : single-port 256x64 SRAM
// -----------------------------------------------------------------------------

module sbd_sram_1p_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data follows the edge that sampled enable without write_en and must
  // be registered at the next edge with no logic in front of the register.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_en),
    .A_REN       (~write_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
