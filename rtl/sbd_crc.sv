// -----------------------------------------------------------------------------
// sbd_crc.sv : one-bit step of the CAN FD CRC registers
// -----------------------------------------------------------------------------

module sbd_crc (
  input  logic        bit_in,
  input  logic        update15,
  input  logic        update17,     // updates CRC-17 and CRC-21 together
  input  logic        shift15,
  input  logic        shift17,      // shifts CRC-17 and CRC-21 together
  input  logic [14:0] crc15_in,
  input  logic [16:0] crc17_in,
  input  logic [20:0] crc21_in,
  output logic [14:0] crc15_out,
  output logic [16:0] crc17_out,
  output logic [20:0] crc21_out
);

  localparam logic [14:0] Poly15 = 15'h4599;
  localparam logic [16:0] Poly17 = 17'h1685B;
  localparam logic [20:0] Poly21 = 21'h102899;

  // Polynomial division
  logic [14:0] next15;
  logic [16:0] next17;
  logic [20:0] next21;

  assign next15 = {crc15_in[13:0], 1'b0} ^ ((bit_in ^ crc15_in[14]) ? Poly15 : 15'd0);
  assign next17 = {crc17_in[15:0], 1'b0} ^ ((bit_in ^ crc17_in[16]) ? Poly17 : 17'd0);
  assign next21 = {crc21_in[19:0], 1'b0} ^ ((bit_in ^ crc21_in[20]) ? Poly21 : 21'd0);

  // The received CRC field shifts the register out, so that each of its bits
  // is checked against the top bit alone.
  always_comb begin
    if (update15)
      crc15_out = next15;
    else if (shift15)
      crc15_out = {crc15_in[13:0], 1'b0};
    else
      crc15_out = crc15_in;
    if (update17) begin
      crc17_out = next17;
      crc21_out = next21;
    end else if (shift17) begin
      crc17_out = {crc17_in[15:0], 1'b0};
      crc21_out = {crc21_in[19:0], 1'b0};
    end else begin
      crc17_out = crc17_in;
      crc21_out = crc21_in;
    end
  end

endmodule
