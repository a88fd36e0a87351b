// -----------------------------------------------------------------------------
// sbd_destuff.sv : CAN FD bit stuffing of one received bit (interface 6.5)
// -----------------------------------------------------------------------------
// After five equal bits in the dynamic part a stuff bit of the other level
// follows and is removed. In the FD stuff count and CRC a fixed stuff bit is
// expected where the framer asks for one. A stuff bit equal to the bit before
// it is a stuff error.
//
// Where the last five bits of the dynamic part are equal, the fixed stuff bit
// before the stuff count stands in for the dynamic one. Both are then
// expected, and the fixed one is taken alone: it is not counted and is left
// out of the CRC.

module sbd_destuff (
  input  logic       bit_in,
  input  logic       exp_stuff,
  input  logic       exp_fixed,
  input  logic       dynamic,
  input  logic [2:0] run_in,
  input  logic       last_in,
  input  logic [2:0] dyn_in,
  output logic       is_stuff,      // the bit was a stuff bit and is removed
  output logic       is_dynamic,    // the bit belongs to the dynamic part
  output logic       dynamic_stuff, // the bit is a dynamic stuff bit
  output logic       stuff_error,
  output logic       exp_stuff_out,
  output logic       exp_fixed_out,
  output logic [2:0] run_out,
  output logic       last_out,
  output logic [2:0] dyn_out
);

  always_comb begin
    is_stuff      = 1'b0;
    is_dynamic    = 1'b0;
    dynamic_stuff = 1'b0;
    stuff_error   = 1'b0;
    exp_stuff_out = exp_stuff;
    exp_fixed_out = exp_fixed;
    run_out       = run_in;
    last_out      = bit_in;
    dyn_out       = dyn_in;
    if (exp_fixed) begin
      is_stuff      = 1'b1;
      exp_stuff_out = 1'b0;
      exp_fixed_out = 1'b0;
      stuff_error   = bit_in == last_in;
    end else if (exp_stuff) begin
      is_stuff      = 1'b1;
      dynamic_stuff = 1'b1;
      exp_stuff_out = 1'b0;
      stuff_error   = bit_in == last_in;
      run_out       = 3'd1;
      dyn_out       = dyn_in + 3'd1;
    end else if (dynamic) begin
      is_dynamic = 1'b1;
      run_out    = (bit_in == last_in) ? run_in + 3'd1 : 3'd1;
      if (run_out == 3'd5)
        exp_stuff_out = 1'b1;
    end
  end

endmodule
