// -----------------------------------------------------------------------------
// sbd_reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module sbd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // Scan mode hands the pin reset straight to the flops it drives.
  assign rst_out_n = test_mode ? rst_in_n : stage2_reg;

endmodule
