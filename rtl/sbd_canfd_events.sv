// -----------------------------------------------------------------------------
// sbd_canfd_events.sv : CAN FD line events of one buffer entry
// -----------------------------------------------------------------------------

module sbd_canfd_events
  import sbd_pkg::*;
(
  input  lane_cfg_t   cfg,
  input  logic [7:0]  line,
  output can_events_t events
);

  // ---------------------------------------------------------------------------
  // Helpers over the eight sample times
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] first_one(input logic [7:0] v);
    logic [7:0] r;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      r[i] = v[i] && !seen;
      seen = seen || v[i];
    end
    return r;
  endfunction

  function automatic logic [7:0] after(input logic [7:0] v);
    logic [7:0] r;
    r[0] = 1'b0;
    for (int i = 1; i < 8; i++)
      r[i] = r[i-1] || v[i-1];
    return r;
  endfunction

  // Bit samples that follow a change by half a bit time, with no change in
  // between. Only the CRC delimiter can have a half below 2.
  function automatic logic [7:0] half_strobes(input logic [7:0] change, input logic [15:0] half,
                                              input int lowest);
    logic [7:0] r;
    r = '0;
    for (int h = lowest; h < 8; h++) begin
      if (half == 16'(h)) begin
        for (int i = h; i < 8; i++) begin
          logic quiet;
          quiet = 1'b1;
          for (int j = i - h + 1; j <= i; j++)
            quiet = quiet && !change[j];
          r[i] = change[i-h] && quiet;
        end
      end
    end
    return r;
  endfunction

  // First bit sample after one at sample time p. Changes before p do not
  // count, as the half bit time may have switched at p.
  function automatic logic [7:0] next_strobe(input logic [7:0] change, input logic [7:0] half,
                                             input logic [7:0] distance_is, input int p);
    logic [7:0] r;
    logic       quiet;
    r     = '0;
    quiet = 1'b1;
    for (int i = p + 1; i < 8; i++) begin
      quiet = quiet && !change[i];
      r[i]  = quiet ? distance_is[i-p] : half[i];
    end
    return first_one(r);
  endfunction

  // Distances 0 to 7 that a bit time or a switch count equals
  function automatic logic [7:0] value_is(input logic [15:0] v);
    logic [7:0] r;
    for (int i = 0; i < 8; i++)
      r[i] = v == 16'(i);
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Bit time constants
  // ---------------------------------------------------------------------------
  logic [15:0] half_n;
  logic [15:0] half_d;
  logic [15:0] half_delimiter;
  logic [7:0]  nominal_is;
  logic [7:0]  data_is;
  logic [7:0]  switch_data_is;
  logic [7:0]  switch_delimiter_is;
  logic [7:0]  switch_ack_is;

  assign half_n              = cfg.bit_time >> 1;
  assign half_d              = cfg.data_bit_time >> 1;
  assign half_delimiter      = cfg.half_delimiter;
  assign nominal_is          = value_is(cfg.bit_time);
  assign data_is             = value_is(cfg.data_bit_time);
  assign switch_data_is      = value_is(cfg.switch_data);
  assign switch_delimiter_is = value_is(cfg.switch_delimiter);
  assign switch_ack_is       = value_is(cfg.switch_ack);

  // ---------------------------------------------------------------------------
  // Line events
  // ---------------------------------------------------------------------------
  logic [7:0] change;
  logic [7:0] fall;
  logic [7:0] strobe_n;
  logic [7:0] strobe_d;
  logic [7:0] strobe_delimiter;
  logic [3:0] since;

  always_comb begin
    change[0] = 1'b0;
    for (int i = 1; i < 8; i++)
      change[i] = line[i] ^ line[i-1];
    fall             = change & ~line;
    strobe_n         = half_strobes(change, half_n, 2);
    strobe_d         = half_strobes(change, half_d, 2);
    strobe_delimiter = half_strobes(change, half_delimiter, 0);
    since            = 4'd0;
    for (int i = 0; i < 8; i++)
      since = line[i] ? since + 4'd1 : 4'd0;
  end

  // ---------------------------------------------------------------------------
  // Tables after a bit sample at each time p
  // ---------------------------------------------------------------------------
  // A change at time 0 affects none of them: a bit sample at p restarts the
  // search, and a frame start lies after p.
  always_comb begin
    events.line             = line;
    events.change           = change[7:1];
    events.strobe_n         = strobe_n;
    events.strobe_d         = strobe_d;
    events.strobe_delimiter = strobe_delimiter;
    events.first_n          = half_strobes({change[7:1], 1'b1}, half_n, 2) & ~strobe_n;
    events.first_d          = half_strobes({change[7:1], 1'b1}, half_d, 2) & ~strobe_d;
    events.first_delimiter  = half_strobes({change[7:1], 1'b1}, half_delimiter, 0) & ~strobe_delimiter;
    events.low_before       = after(~line);
    events.since            = since;
    for (int p = 0; p < 8; p++) begin
      events.next_n[p]         = next_strobe(change, strobe_n, nominal_is, p);
      events.next_d[p]         = next_strobe(change, strobe_d, data_is, p);
      events.next_data[p]      = next_strobe(change, strobe_d, switch_data_is, p);
      events.next_delimiter[p] = next_strobe(change, strobe_delimiter, switch_delimiter_is, p);
      events.next_ack[p]       = next_strobe(change, strobe_n, switch_ack_is, p);
      events.begin_at[p]       = first_one(fall & after(8'(1 << p)));
      events.begin_strobe[p]   = first_one(strobe_n & after(fall & after(8'(1 << p))));
    end
  end

endmodule
