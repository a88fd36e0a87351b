// -----------------------------------------------------------------------------
// sbd_bit_recovery.sv : bit strobes and high-level run of one data line
// -----------------------------------------------------------------------------
// Every change of the line restarts the bit phase: the line is sampled
// floor(T/2) samples after the first sample showing the new level and every
// T samples after that (interface section 6.1). cnt is the number of samples
// from the last sample of the entry to the next bit sample. The strobes are
// found for all eight samples at once. Before the first change they follow
// the incoming cnt, after a change they depend on the line alone, so the
// incoming state reaches them through small compares only. For the same
// reason the high-level run is kept as the number of high samples still
// needed to reach long_time, counting down to zero.

module sbd_bit_recovery (
  input  logic [7:0]  line,            // line level at sample times 0 to 7
  input  logic        prev,            // level at the sample before the entry
  input  logic [15:0] cnt_in,
  input  logic        cnt_on_in,
  input  logic [19:0] high_left_in,
  input  logic [15:0] bit_time,
  input  logic [19:0] long_time,       // high samples that end a message or wait
  output logic [7:0]  change,
  output logic [7:0]  strobe_first,    // first bit sample of the incoming count
  output logic [7:0]  strobe_second,   // one bit time after it
  output logic [7:0]  strobe_edge,     // bit samples after a change, valid with settled
  output logic [7:0]  settled,         // changes whose first bit sample is in the entry
  output logic [7:0]  settled_twice,   // and whose second bit sample is too
  output logic [7:0]  long_high,       // the high run has reached long_time
  output logic [15:0] cnt_out,
  output logic        cnt_on_out,
  output logic [19:0] high_left_out
);

  // Subtracts 0 to 7 with the borrow taken from a precomputed upper part
  function automatic logic [19:0] minus_small(input logic [19:0] value,
                                              input logic [16:0] value_upper_less,
                                              input logic [2:0]  amount);
    logic [3:0] low;
    low = {1'b0, value[2:0]} - {1'b0, amount};
    return {low[3] ? value_upper_less : value[19:3], low[2:0]};
  endfunction

  // Configuration terms
  logic [15:0] half;
  logic        half_small;
  logic [2:0]  half_low;
  logic [7:4]  period_is;
  logic [5:4]  period_low;
  logic [16:0] half_upper_less;
  logic [16:0] bit_time_upper_less;
  logic [16:0] long_time_upper_less;

  assign half                 = {1'b0, bit_time[15:1]};
  assign half_small           = bit_time[15:4] == 12'd0;
  assign half_low             = bit_time[3:1];
  assign half_upper_less      = {4'd0, half[15:3]} - 17'd1;
  assign bit_time_upper_less  = {4'd0, bit_time[15:3]} - 17'd1;
  assign long_time_upper_less = long_time[19:3] - 17'd1;

  always_comb begin
    for (int t = 4; t < 8; t++)
      period_is[t] = bit_time == 16'(t);
    for (int t = 4; t < 6; t++)
      period_low[t] = bit_time[3:0] == 4'(t);
  end

  // Changes
  logic [7:0] earlier;

  assign earlier = {line[6:0], prev};
  assign change  = line ^ earlier;

  // Incoming count, small values only
  logic       cnt_small;
  logic [8:1] cnt_is;

  assign cnt_small = cnt_in[15:4] == 12'd0;

  always_comb begin
    for (int k = 1; k <= 8; k++)
      cnt_is[k] = cnt_small && (cnt_in[3:0] == 4'(k));
  end

  // Samples since the last change, and quiet samples after each change
  logic [7:0] touched;         // a change at or before the sample
  logic [2:0] since [8];
  logic [2:0] quiet_after [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      touched[p] = (change & ((8'd2 << p) - 8'd1)) != 8'd0;
      since[p]   = '0;
      for (int c = 0; c <= p; c++) begin
        logic last;
        last = change[c];
        for (int m = c + 1; m <= p; m++)
          last = last && !change[m];
        if (last)
          since[p] = since[p] | 3'(p - c);
      end
      quiet_after[p] = 3'(7 - p);
      for (int n = p + 1; n < 8; n++) begin
        logic next;
        next = change[n];
        for (int m = p + 1; m < n; m++)
          next = next && !change[m];
        if (next)
          quiet_after[p] = 3'(n - p - 1);
      end
    end
  end

  // Strobes. The second strobe after a change falls in the entry only for T
  // of 4 or 5. The strobes after a change are formed as if T were below 16,
  // which keeps the wide test of T off them; they are used only where a
  // settled change exists, and none does for a longer T.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic hit;
      hit = 1'b0;
      for (int t = 4; t <= p; t++)
        hit = hit || (period_is[t] && cnt_is[p + 1 - t]);
      strobe_first[p]  = cnt_is[p + 1] && cnt_on_in && !touched[p];
      strobe_second[p] = cnt_on_in && !touched[p] && hit;
      strobe_edge[p]   = touched[p] && !change[p] &&
                         ((since[p] == half_low) ||
                          (period_low[4] && (since[p] == 3'd6)) ||
                          (period_low[5] && (since[p] == 3'd7)));
    end
  end

  // Settled changes, the line kept up to the first strobe or the second
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      settled[e] = change[e] && half_small && (half_low <= 3'(7 - e));
      for (int m = e + 1; m < 8; m++)
        settled[e] = settled[e] && (!change[m] || (half_low < 3'(m - e)));
      settled_twice[e] = change[e] && ((period_is[4] && (quiet_after[e] >= 3'd6)) ||
                                       (period_is[5] && (quiet_after[e] == 3'd7)));
    end
  end

  // Count to the next strobe, from the last change or strobe of the entry
  logic [7:0]  strobe_carried;
  logic [7:0]  event_line;
  logic [7:0]  event_last;
  logic [7:0]  carried_last;
  logic [2:0]  event_at;
  logic [2:0]  carried_at;
  logic [19:0] after_change;
  logic [19:0] after_edge_strobe;
  logic [19:0] after_carried;

  assign strobe_carried = strobe_first | strobe_second;
  assign event_line     = change | (half_small ? strobe_edge : 8'd0);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      event_last[i]   = event_line[i];
      carried_last[i] = strobe_carried[i];
      for (int m = i + 1; m < 8; m++) begin
        event_last[i]   = event_last[i] && !event_line[m];
        carried_last[i] = carried_last[i] && !strobe_carried[m];
      end
    end
    event_at   = '0;
    carried_at = '0;
    for (int i = 0; i < 8; i++) begin
      if (event_last[i])
        event_at = event_at | 3'(i);
      if (carried_last[i])
        carried_at = carried_at | 3'(i);
    end
  end

  assign after_change      = minus_small({4'd0, half}, half_upper_less, ~event_at);
  assign after_edge_strobe = minus_small({4'd0, bit_time}, bit_time_upper_less, ~event_at);
  assign after_carried     = minus_small({4'd0, bit_time}, bit_time_upper_less, ~carried_at);

  always_comb begin
    if (change != 8'd0)
      cnt_out = ((change & event_last) != 8'd0) ? after_change[15:0] : after_edge_strobe[15:0];
    else if (strobe_carried != 8'd0)
      cnt_out = after_carried[15:0];
    else
      cnt_out = {cnt_in[15:3] - 13'd1, cnt_in[2:0]};
  end

  assign cnt_on_out = cnt_on_in || (change != 8'd0);

  // High-level run
  logic [8:1] left_within;
  logic [2:0] since_low;

  always_comb begin
    for (int k = 1; k <= 8; k++)
      left_within[k] = (high_left_in[19:4] == 16'd0) && (high_left_in[3:0] <= 4'(k));
    for (int s = 0; s < 8; s++) begin
      long_high[s] = left_within[s + 1];
      for (int m = 0; m <= s; m++)
        long_high[s] = long_high[s] && line[m];
    end
    since_low = '0;
    for (int i = 0; i < 8; i++) begin
      logic last_low;
      last_low = !line[i];
      for (int m = i + 1; m < 8; m++)
        last_low = last_low && line[m];
      if (last_low)
        since_low = since_low | ~3'(i);
    end
  end

  always_comb begin
    if (line == 8'hFF)
      high_left_out = left_within[8] ? 20'd0 : {high_left_in[19:3] - 17'd1, high_left_in[2:0]};
    else
      high_left_out = minus_small(long_time, long_time_upper_less, since_low);
  end

endmodule
