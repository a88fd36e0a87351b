// -----------------------------------------------------------------------------
// sbd_framer_canfd.sv : CAN FD framer over one buffer entry
// -----------------------------------------------------------------------------

module sbd_framer_canfd
  import sbd_pkg::*;
(
  input  lane_cfg_t   cfg,
  input  dec_state_t  state_in,
  input  logic [7:0]  line,
  input  logic [7:0]  hold,
  input  logic [20:0] offset,
  output dec_state_t  state_out,
  output logic        emit,
  output frame_t      frame
);

  localparam logic [1:0] M_IDLE  = 2'd0;
  localparam logic [1:0] M_WAIT  = 2'd1;
  localparam logic [1:0] M_FRAME = 2'd2;

  localparam logic [4:0] F_ID    = 5'd1;
  localparam logic [4:0] F_DLC   = 5'd8;
  localparam logic [4:0] F_DATA  = 5'd9;
  localparam logic [4:0] F_CRC15 = 5'd10;
  localparam logic [4:0] F_SC    = 5'd11;
  localparam logic [4:0] F_CRC   = 5'd12;
  localparam logic [4:0] F_EOF   = 5'd16;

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

  function automatic logic [2:0] index(input logic [7:0] v);
    logic [2:0] r;
    r = 3'd0;
    for (int i = 0; i < 8; i++)
      if (v[i])
        r = r | 3'(i);
    return r;
  endfunction

  // Bit samples that follow a change by half a bit time, with no change in between
  function automatic logic [7:0] half_strobes(input logic [7:0] change, input logic [15:0] half);
    logic [7:0] r;
    r = '0;
    for (int h = 2; h < 8; h++) begin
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
                                             input logic [15:0] distance, input int p);
    logic [7:0] r;
    logic       quiet;
    r     = '0;
    quiet = 1'b1;
    for (int i = p + 1; i < 8; i++) begin
      quiet = quiet && !change[i];
      r[i]  = quiet ? (distance == 16'(i - p)) : half[i];
    end
    return first_one(r);
  endfunction

  // ---------------------------------------------------------------------------
  // Bit time constants
  // ---------------------------------------------------------------------------
  logic [15:0] half_n;
  logic [15:0] half_d;
  logic [15:0] switch_data;
  logic [15:0] switch_nominal;

  assign half_n         = cfg.bit_time >> 1;
  assign half_d         = cfg.data_bit_time >> 1;
  assign switch_data    = ((cfg.bit_time + 16'd1) >> 1) + half_d;
  assign switch_nominal = ((cfg.data_bit_time + 16'd1) >> 1) + half_n;

  // ---------------------------------------------------------------------------
  // Line events of the entry
  // ---------------------------------------------------------------------------
  logic [7:0] change;
  logic [7:0] fall;
  logic [7:0] strobe_n;
  logic [7:0] strobe_d;
  logic [7:0] low_before;
  logic [3:0] since;

  always_comb begin
    change[0] = line[0] ^ state_in.prev[0];
    for (int i = 1; i < 8; i++)
      change[i] = line[i] ^ line[i-1];
    fall       = change & ~line;
    strobe_n   = half_strobes(change, half_n);
    strobe_d   = half_strobes(change, half_d);
    low_before = after(~line);
    since      = 4'd0;
    for (int i = 0; i < 8; i++)
      since = line[i] ? since + 4'd1 : 4'd0;
  end

  // Next bit sample and next frame start after a bit sample at each time
  logic [7:0] next_n       [8];
  logic [7:0] next_d       [8];
  logic [7:0] next_data    [8];
  logic [7:0] next_nominal [8];
  logic [7:0] begin_at     [8];
  logic [7:0] begin_strobe [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      next_n[p]       = next_strobe(change, strobe_n, cfg.bit_time, p);
      next_d[p]       = next_strobe(change, strobe_d, cfg.data_bit_time, p);
      next_data[p]    = next_strobe(change, strobe_d, switch_data, p);
      next_nominal[p] = next_strobe(change, strobe_n, switch_nominal, p);
      begin_at[p]     = first_one(fall & ~hold & after(8'(1 << p)));
      begin_strobe[p] = first_one(strobe_n & after(begin_at[p]));
    end
  end

  // ---------------------------------------------------------------------------
  // Entry start
  // ---------------------------------------------------------------------------
  dec_state_t s0;
  logic [7:0] start_strobe;
  logic [7:0] start_begin;
  logic       end_flags [3];
  logic       collect;
  logic       last_byte;

  always_comb begin
    logic [7:0] allow;
    logic [7:0] reference;
    logic       quiet;
    logic       wait_over;
    logic [4:0] width;

    // a held sample keeps the decoder idle; hold only covers the entry's first samples
    s0        = state_in;
    wait_over = (state_in.high_run[19:4] == 16'd0)
             && (state_in.high_run[3:0] <= 4'd8 + 4'(state_in.can_skew));
    if (hold[0])
      s0.mode = M_IDLE;
    else if (state_in.mode == M_WAIT && line == 8'hFF && wait_over)
      s0.mode = M_IDLE;

    // bit sample from the registered phase
    quiet = 1'b1;
    for (int i = 0; i < 8; i++) begin
      quiet        = quiet && !change[i];
      reference[i] = quiet && (state_in.cnt[15:4] == 12'd0)
                  && (state_in.cnt[3:0] == 4'(i + 1) + 4'(state_in.can_skew));
    end
    start_strobe = first_one(reference | (state_in.dphase ? strobe_d : strobe_n));

    // frame start from idle, or from the wait once the high run is long enough
    for (int i = 0; i < 8; i++)
      allow[i] = (s0.mode == M_IDLE)
              || (s0.mode == M_WAIT && !low_before[i] && (state_in.high_run[19:4] == 16'd0)
                  && (state_in.high_run[3:0] <= 4'(i) + 4'(state_in.can_skew)));
    start_begin = first_one(fall & ~hold & allow);

    // last bit of the field for the first three field bits of the entry
    unique case (state_in.st)
      F_ID:    width = 5'd11;
      F_DLC:   width = 5'd4;
      F_DATA:  width = 5'd8;
      F_CRC15: width = 5'd15;
      F_SC:    width = 5'd4;
      F_CRC:   width = state_in.crc21sel ? 5'd21 : 5'd17;
      F_EOF:   width = 5'd7;
      default: width = 5'd0;
    endcase
    collect = width != 5'd0;
    for (int j = 0; j < 3; j++)
      end_flags[j] = (state_in.count + 5'(j + 1)) == width;
    last_byte = state_in.nb == 7'd1;
  end

  // ---------------------------------------------------------------------------
  // Up to three bits, each found from the bit sample or frame start before it
  // ---------------------------------------------------------------------------
  function automatic dec_state_t begin_frame(input dec_state_t s_in, input logic [20:0] start);
    dec_state_t s;
    s             = s_in;
    s.mode        = M_FRAME;
    s.st          = 5'd0;
    s.start_off   = start;
    s.straddle    = 1'b0;
    s.dphase      = 1'b0;
    s.count       = 5'd0;
    s.field       = '0;
    s.id          = '0;
    s.flag        = 1'b0;
    s.brs         = 1'b0;
    s.rtr         = 1'b0;
    s.nbytes      = '0;
    s.nb          = '0;
    s.seen        = '0;
    s.data        = '0;
    s.last        = 1'b1;
    s.run         = 3'd0;
    s.dynamic     = 1'b1;
    s.exp_stuff   = 1'b0;
    s.exp_fixed   = 1'b0;
    s.dyn         = 3'd0;
    s.crc15       = 15'd0;
    s.crc17       = 17'h10000;
    s.crc21       = 21'h100000;
    s.fixed_count = 5'd0;
    s.crc21sel    = 1'b0;
    s.can_miss    = 1'b0;
    return s;
  endfunction

  dec_state_t base       [3];
  dec_state_t pre        [3];
  dec_state_t post       [3];
  dec_state_t applied    [3];
  logic       go_frame   [3];
  logic       go_idle    [3];
  logic [7:0] frame_at   [3];
  logic [7:0] idle_at    [3];
  logic [7:0] begin_vec  [3];
  logic [7:0] at         [3];
  logic       begun      [3];
  logic       active     [3];
  logic       fresh      [3];
  logic [1:0] bits       [3];
  logic       field_end  [3];
  logic       stuffed    [3];
  logic       to_data    [3];
  logic       to_nominal [3];
  logic       bit_emit   [3];
  frame_t     bit_frame  [3];

  for (genvar k = 0; k < 3; k++) begin : g_bit
    if (k == 0) begin : g_first
      always_comb begin
        base[k]      = s0;
        go_frame[k]  = s0.mode == M_FRAME;
        go_idle[k]   = s0.mode != M_FRAME;
        frame_at[k]  = start_strobe;
        begin_vec[k] = start_begin;
        idle_at[k]   = first_one(strobe_n & after(start_begin));
        fresh[k]     = 1'b1;
        bits[k]      = 2'd0;
      end
    end else begin : g_next
      always_comb begin
        base[k]      = post[k-1];
        go_frame[k]  = active[k-1] && post[k-1].mode == M_FRAME;
        go_idle[k]   = active[k-1] && post[k-1].mode == M_IDLE;
        frame_at[k]  = '0;
        begin_vec[k] = '0;
        idle_at[k]   = '0;
        for (int p = 0; p < 8; p++) begin
          if (at[k-1][p]) begin
            if (to_data[k-1])
              frame_at[k] = frame_at[k] | next_data[p];
            else if (to_nominal[k-1])
              frame_at[k] = frame_at[k] | next_nominal[p];
            else if (post[k-1].dphase)
              frame_at[k] = frame_at[k] | next_d[p];
            else
              frame_at[k] = frame_at[k] | next_n[p];
            begin_vec[k] = begin_vec[k] | begin_at[p];
            idle_at[k]   = idle_at[k] | begin_strobe[p];
          end
        end
        fresh[k] = fresh[k-1] && !begun[k-1] && (stuffed[k-1] || (collect && !field_end[k-1]));
        bits[k]  = bits[k-1] + {1'b0, !stuffed[k-1]};
      end
    end

    always_comb begin
      begun[k]     = go_idle[k] && (begin_vec[k] != 8'd0);
      at[k]        = go_frame[k] ? frame_at[k] : (go_idle[k] ? idle_at[k] : 8'd0);
      active[k]    = at[k] != 8'd0;
      field_end[k] = fresh[k] && !begun[k] && end_flags[bits[k]];
      pre[k]       = begun[k] ? begin_frame(base[k], offset + 21'(index(begin_vec[k]))) : base[k];
      post[k]      = active[k] ? applied[k] : pre[k];
    end

    sbd_canfd_bit u_bit (
      .state_in   (pre[k]),
      .bit_in     ((line & at[k]) != 8'd0),
      .field_end  (field_end[k]),
      .last_byte  (last_byte),
      .state_out  (applied[k]),
      .stuffed    (stuffed[k]),
      .to_data    (to_data[k]),
      .to_nominal (to_nominal[k]),
      .emit       (bit_emit[k]),
      .frame      (bit_frame[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Phase reference and wait count at the entry end
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [7:0]  last_at;
    logic [15:0] last_dist;
    logic        last_data;
    logic [7:0]  error_at;
    logic        error_any;
    logic [7:0]  last_change;
    logic [2:0]  trail;

    if (active[2]) begin
      last_at   = at[2];
      last_data = post[2].dphase;
      last_dist = to_data[2] ? switch_data : (to_nominal[2] ? switch_nominal : 16'd0);
    end else if (active[1]) begin
      last_at   = at[1];
      last_data = post[1].dphase;
      last_dist = to_data[1] ? switch_data : (to_nominal[1] ? switch_nominal : 16'd0);
    end else begin
      last_at   = at[0];
      last_data = post[0].dphase;
      last_dist = to_data[0] ? switch_data : (to_nominal[0] ? switch_nominal : 16'd0);
    end
    if (last_dist == 16'd0)
      last_dist = last_data ? cfg.data_bit_time : cfg.bit_time;

    error_at  = '0;
    error_any = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (active[k] && post[k].mode == M_WAIT) begin
        error_at  = at[k];
        error_any = 1'b1;
      end
    end
    last_change = '0;
    for (int i = 0; i < 8; i++)
      if (change[i])
        last_change = 8'(1 << i);

    state_out         = post[2];
    state_out.prev[0] = line[7];

    // phase
    if ((last_at == 8'd0) ? (change != 8'd0) : ((change & after(last_at)) != 8'd0)) begin
      state_out.cnt      = post[2].dphase ? half_d : half_n;
      state_out.can_skew = 3'd7 - index(last_change);
    end else if (last_at != 8'd0) begin
      state_out.cnt      = last_dist;
      state_out.can_skew = 3'd7 - index(last_at);
    end else begin
      state_out.cnt      = state_in.cnt - 16'd8;
      state_out.can_skew = state_in.can_skew;
    end

    // high samples still needed in the wait, counted from the error or the last low sample
    trail = ((~line & after(error_at)) != 8'd0) ? since[2:0] : 3'd7 - index(error_at);
    if (post[2].mode == M_WAIT) begin
      if (error_any) begin
        state_out.high_run = cfg.char_time;
        state_out.can_skew = trail;
      end else if (line != 8'hFF) begin
        state_out.high_run = cfg.char_time;
        state_out.can_skew = since[2:0];
      end else begin
        state_out.high_run = state_in.high_run - 20'd8;
        state_out.can_skew = state_in.can_skew;
      end
    end

    emit  = 1'b0;
    frame = '0;
    for (int k = 2; k >= 0; k--) begin
      if (active[k] && bit_emit[k]) begin
        emit  = 1'b1;
        frame = bit_frame[k];
      end
    end
  end

endmodule
