// -----------------------------------------------------------------------------
// sbd_port_in.sv : memory port read data input registers
// -----------------------------------------------------------------------------

module sbd_port_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] mem_rd_data,
  input  logic         mem_rd_valid,
  output logic [511:0] port_data,
  output logic         port_valid
);

  // Both registers load every cycle so that nothing sits between pin and flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data  <= '0;
      port_valid <= 1'b0;
    end else begin
      port_data  <= mem_rd_data;
      port_valid <= mem_rd_valid;
    end
  end

endmodule
