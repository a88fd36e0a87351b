// -----------------------------------------------------------------------------
// sbd_bit_recovery.sv : bit phase and high-level run of one data line over one
// buffer entry (eight sample times)
// -----------------------------------------------------------------------------
// Every change of the line restarts the bit phase: the line is sampled
// floor(T/2) samples after the first sample showing the new level and every
// T samples after that (interface section 6.1). cnt is the number of samples
// from the last processed sample to the next bit sample. Inside the entry the
// phase is kept as a reference distance (the incoming cnt, T/2 or T) and the
// samples counted since that reference, so no wide arithmetic sits in the
// sample loop; cnt and the high-level run are formed once at the end.

module sbd_bit_recovery (
  input  logic [7:0]  line,        // line level at sample times 0 to 7
  input  logic        prev,        // level at the sample before the entry
  input  logic [15:0] cnt_in,
  input  logic        cnt_on_in,
  input  logic [19:0] high_run_in,
  input  logic [15:0] bit_time,
  input  logic [19:0] long_time,   // high samples that end a message or wait
  output logic [7:0]  change,
  output logic [7:0]  strobe,
  output logic [7:0]  long_high,   // the high run has reached long_time
  output logic [15:0] cnt_out,
  output logic        cnt_on_out,
  output logic [19:0] high_run_out
);

  localparam logic [1:0] RefIn   = 2'd0;
  localparam logic [1:0] RefHalf = 2'd1;
  localparam logic [1:0] RefFull = 2'd2;

  logic [15:0] half;
  assign half = {1'b0, bit_time[15:1]};

  // A reference distance can only be met inside the entry when it is small
  function automatic logic meets(input logic [15:0] ref_value, input logic [3:0] k);
    return (ref_value[15:4] == 12'd0) && (ref_value[3:0] == k);
  endfunction

  // Samples still needed from the entry start for the run to reach long_time
  logic signed [21:0] run_need;
  assign run_need = $signed({2'b00, long_time}) - $signed({2'b00, high_run_in});

  always_comb begin
    logic [1:0] ref_sel;
    logic [3:0] k;
    logic       on;
    logic       p;
    logic       no_low;
    logic [3:0] since_low;
    logic       hit;
    ref_sel   = RefIn;
    k         = 4'd0;
    on        = cnt_on_in;
    p         = prev;
    no_low    = 1'b1;
    since_low = 4'd0;
    for (int s = 0; s < 8; s++) begin
      change[s] = line[s] != p;
      p         = line[s];
      k         = k + 4'd1;
      strobe[s] = 1'b0;
      unique case (ref_sel)
        RefIn:   hit = meets(cnt_in, k);
        RefHalf: hit = meets(half, k);
        default: hit = meets(bit_time, k);
      endcase
      if (change[s]) begin
        ref_sel = RefHalf;
        k       = 4'd0;
        on      = 1'b1;
      end else if (on && hit) begin
        strobe[s] = 1'b1;
        ref_sel   = RefFull;
        k         = 4'd0;
      end
      if (line[s])
        since_low = since_low + 4'd1;
      else begin
        no_low    = 1'b0;
        since_low = 4'd0;
      end
      long_high[s] = no_low && (run_need <= $signed(22'(s + 1)));
    end
    unique case (ref_sel)
      RefIn:   cnt_out = cnt_in - 16'(k);
      RefHalf: cnt_out = half - 16'(k);
      default: cnt_out = bit_time - 16'(k);
    endcase
    cnt_on_out = on;
    if (no_low)
      high_run_out = (high_run_in > 20'hFFFF7) ? 20'hFFFFF : high_run_in + 20'd8;
    else
      high_run_out = {16'd0, since_low};
  end

endmodule
