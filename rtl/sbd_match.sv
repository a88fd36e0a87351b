// -----------------------------------------------------------------------------
// sbd_match.sv : the four value-and-mask match terms (interface 4.2)
// -----------------------------------------------------------------------------
// Term t hits when its enable is set and every bit that its mask sets is equal
// in the key {id[15:0], data[63:0]} and the value.

module sbd_match (
  input  logic [15:0]  id,
  input  logic [63:0]  data,
  input  logic [3:0]   enable,
  input  logic [319:0] term_value,   // term t at [80t+79:80t], {id, data}
  input  logic [319:0] term_mask,
  output logic [3:0]   hit
);

  logic [79:0] key;
  assign key = {id, data};

  for (genvar t = 0; t < 4; t++) begin : g_term
    assign hit[t] = enable[t] & (((key ^ term_value[80*t +: 80]) & term_mask[80*t +: 80]) == '0);
  end

endmodule
