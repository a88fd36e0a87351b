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
  localparam logic [4:0] F_FDF   = 5'd4;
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
  // CRC steps left from the last entry
  // ---------------------------------------------------------------------------
  logic [14:0] crc15_step [4];
  logic [16:0] crc17_step [4];
  logic [20:0] crc21_step [4];
  logic [14:0] crc15_now;
  logic [16:0] crc17_now;
  logic [20:0] crc21_now;

  assign crc15_step[0] = state_in.crc15;
  assign crc17_step[0] = state_in.crc17;
  assign crc21_step[0] = state_in.crc21;

  for (genvar k = 0; k < 3; k++) begin : g_crc
    sbd_crc u_crc (
      .bit_in    (state_in.can_crc_bits[k]),
      .update15  (state_in.can_crc_update15[k]),
      .update17  (state_in.can_crc_update17[k]),
      .shift15   (state_in.can_crc_shift15[k]),
      .shift17   (state_in.can_crc_shift17[k]),
      .crc15_in  (state_in.can_crc_reset[k] ? 15'd0 : crc15_step[k]),
      .crc17_in  (state_in.can_crc_reset[k] ? 17'h10000 : crc17_step[k]),
      .crc21_in  (state_in.can_crc_reset[k] ? 21'h100000 : crc21_step[k]),
      .crc15_out (crc15_step[k+1]),
      .crc17_out (crc17_step[k+1]),
      .crc21_out (crc21_step[k+1])
    );
  end

  assign crc15_now = crc15_step[3];
  assign crc17_now = crc17_step[3];
  assign crc21_now = crc21_step[3];

  // ---------------------------------------------------------------------------
  // Entry start
  // ---------------------------------------------------------------------------
  dec_state_t s0;
  logic       start_frame;
  logic       wait_left;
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
    s0       = state_in;
    s0.crc15 = crc15_now;
    s0.crc17 = crc17_now;
    s0.crc21 = crc21_now;
    if (hold[0])
      s0.mode = M_IDLE;
    start_frame = s0.mode == M_FRAME;
    wait_over   = (state_in.high_run[19:4] == 16'd0)
               && (state_in.high_run[3:0] <= 4'd8 + 4'(state_in.can_skew));
    wait_left   = s0.mode == M_WAIT && line == 8'hFF && wait_over;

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
  function automatic dec_state_t begin_frame(input dec_state_t s_in);
    dec_state_t s;
    s             = s_in;
    s.mode        = M_FRAME;
    s.st          = 5'd0;
    s.dphase      = 1'b0;
    s.count       = 5'd0;
    s.flag        = 1'b0;
    s.brs         = 1'b0;
    s.rtr         = 1'b0;
    s.nb          = '0;
    s.seen        = '0;
    s.last        = 1'b1;
    s.run         = 3'd0;
    s.dynamic     = 1'b1;
    s.exp_stuff   = 1'b0;
    s.exp_fixed   = 1'b0;
    s.dyn         = 3'd0;
    s.fixed_count = 5'd0;
    s.crc21sel    = 1'b0;
    s.can_miss    = 1'b0;
    return s;
  endfunction

  dec_state_t state_out_wide;
  dec_state_t base       [3];
  dec_state_t pre        [3];
  dec_state_t applied    [3];
  logic       go_frame   [3];
  logic       go_idle    [3];
  logic [7:0] frame_at   [3];
  logic [7:0] idle_at    [3];
  logic [7:0] begin_vec  [3];
  logic [7:0] at         [3];
  logic       starts     [3];
  logic       begun      [3];
  logic       strobe     [3];
  logic       ends       [3];
  logic       live       [3];
  logic       active     [3];
  logic       fresh      [3];
  logic [1:0] bits       [3];
  logic       field_end  [3];
  logic       stuffed    [3];
  logic       bits_in    [3];
  logic       update15   [3];
  logic       update17   [3];
  logic       shift15    [3];
  logic       shift17    [3];
  logic       to_data    [3];
  logic       to_nominal [3];
  logic       bit_emit   [3];
  logic       bit_fe     [3];
  logic       bit_ce     [3];

  for (genvar k = 0; k < 3; k++) begin : g_bit
    if (k == 0) begin : g_first
      always_comb begin
        base[k]      = s0;
        go_frame[k]  = start_frame;
        go_idle[k]   = !start_frame;
        frame_at[k]  = start_strobe;
        begin_vec[k] = start_begin;
        idle_at[k]   = first_one(strobe_n & after(start_begin));
        fresh[k]     = 1'b1;
        bits[k]      = 2'd0;
        live[k]      = 1'b1;
      end
    end else begin : g_next
      always_comb begin
        base[k]      = applied[k-1];
        go_frame[k]  = strobe[k-1] && !ends[k-1];
        go_idle[k]   = strobe[k-1] && ends[k-1];
        frame_at[k]  = '0;
        begin_vec[k] = '0;
        idle_at[k]   = '0;
        for (int p = 0; p < 8; p++) begin
          if (at[k-1][p]) begin
            if (to_data[k-1])
              frame_at[k] = frame_at[k] | next_data[p];
            else if (to_nominal[k-1])
              frame_at[k] = frame_at[k] | next_nominal[p];
            else if (applied[k-1].dphase)
              frame_at[k] = frame_at[k] | next_d[p];
            else
              frame_at[k] = frame_at[k] | next_n[p];
            begin_vec[k] = begin_vec[k] | begin_at[p];
            idle_at[k]   = idle_at[k] | begin_strobe[p];
          end
        end
        fresh[k] = fresh[k-1] && !starts[k-1] && (stuffed[k-1] || (collect && !field_end[k-1]));
        bits[k]  = bits[k-1] + {1'b0, !stuffed[k-1]};
        live[k]  = live[k-1] && !(strobe[k-1] && (bit_fe[k-1] || bit_ce[k-1]));
      end
    end

    always_comb begin
      starts[k]    = go_idle[k] && (begin_vec[k] != 8'd0);
      begun[k]     = starts[k] && live[k];
      at[k]        = go_frame[k] ? frame_at[k] : (go_idle[k] ? idle_at[k] : 8'd0);
      strobe[k]    = at[k] != 8'd0;
      active[k]    = strobe[k] && live[k];
      field_end[k] = fresh[k] && !starts[k] && end_flags[bits[k]];
      bits_in[k]   = (line & at[k]) != 8'd0;
      pre[k]       = go_idle[k] ? begin_frame(base[k]) : base[k];
    end

    // The frame in progress takes the bit here. A bit after a frame start is
    // its SOF, which needs no stuffing or field logic, so the start selects
    // between the two results instead of clearing the state ahead of the bit.
    dec_state_t stepped;
    logic       step_stuffed;
    logic       step_update15;
    logic       step_update17;
    logic       step_shift15;
    logic       step_shift17;
    logic       step_to_data;
    logic       step_to_nominal;
    logic       step_emit;
    logic       step_ends;
    logic       step_fe;
    logic       step_ce;

    sbd_canfd_bit u_bit (
      .state_in     (base[k]),
      .bit_in       (bits_in[k]),
      .field_end    (field_end[k]),
      .last_byte    (last_byte),
      .state_out    (stepped),
      .stuffed      (step_stuffed),
      .update15     (step_update15),
      .update17     (step_update17),
      .shift15      (step_shift15),
      .shift17      (step_shift17),
      .to_data      (step_to_data),
      .to_nominal   (step_to_nominal),
      .emit         (step_emit),
      .ends         (step_ends),
      .format_error (step_fe),
      .crc_error    (step_ce)
    );

    always_comb begin
      if (go_idle[k]) begin
        applied[k]       = pre[k];
        applied[k].last  = bits_in[k];
        applied[k].run   = 3'd1;
        applied[k].field = {pre[k].field[19:0], bits_in[k]};
        if (bits_in[k])
          applied[k].mode = M_IDLE;
        else
          applied[k].st = F_ID;
        stuffed[k]    = 1'b0;
        update15[k]   = 1'b1;
        update17[k]   = 1'b1;
        shift15[k]    = 1'b0;
        shift17[k]    = 1'b0;
        to_data[k]    = 1'b0;
        to_nominal[k] = 1'b0;
        bit_emit[k]   = 1'b0;
        ends[k]       = bits_in[k];
        bit_fe[k]     = 1'b0;
        bit_ce[k]     = 1'b0;
      end else begin
        applied[k]    = stepped;
        stuffed[k]    = step_stuffed;
        update15[k]   = step_update15;
        update17[k]   = step_update17;
        shift15[k]    = step_shift15;
        shift17[k]    = step_shift17;
        to_data[k]    = step_to_data;
        to_nominal[k] = step_to_nominal;
        bit_emit[k]   = step_emit;
        ends[k]       = step_ends;
        bit_fe[k]     = step_fe;
        bit_ce[k]     = step_ce;
      end
    end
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

    if (strobe[2]) begin
      last_at   = at[2];
      last_data = applied[2].dphase;
      last_dist = to_data[2] ? switch_data : (to_nominal[2] ? switch_nominal : 16'd0);
    end else if (strobe[1]) begin
      last_at   = at[1];
      last_data = applied[1].dphase;
      last_dist = to_data[1] ? switch_data : (to_nominal[1] ? switch_nominal : 16'd0);
    end else begin
      last_at   = at[0];
      last_data = applied[0].dphase;
      last_dist = to_data[0] ? switch_data : (to_nominal[0] ? switch_nominal : 16'd0);
    end
    if (last_dist == 16'd0)
      last_dist = last_data ? cfg.data_bit_time : cfg.bit_time;

    // Stages after an error find their bits as if the frame went on, so only
    // the first error counts and every field but the wait count is left as is.
    error_at  = '0;
    error_any = 1'b0;
    for (int k = 2; k >= 0; k--) begin
      if (strobe[k] && (bit_fe[k] || bit_ce[k])) begin
        error_at  = at[k];
        error_any = 1'b1;
      end
    end
    last_change = '0;
    for (int i = 0; i < 8; i++)
      if (change[i])
        last_change = 8'(1 << i);

    state_out         = state_out_wide;
    state_out.prev[0] = line[7];
    if (error_any) begin
      state_out.mode   = M_WAIT;
      state_out.dphase = 1'b0;
    end
    state_out.crc15   = crc15_now;
    state_out.crc17   = crc17_now;
    state_out.crc21   = crc21_now;
    for (int k = 0; k < 3; k++) begin
      state_out.can_crc_reset[k]    = starts[k];
      state_out.can_crc_update15[k] = strobe[k] && update15[k];
      state_out.can_crc_update17[k] = strobe[k] && update17[k];
      state_out.can_crc_shift15[k]  = strobe[k] && shift15[k];
      state_out.can_crc_shift17[k]  = strobe[k] && shift17[k];
      state_out.can_crc_bits[k]     = bits_in[k];
    end

    // phase
    if ((last_at == 8'd0) ? (change != 8'd0) : ((change & after(last_at)) != 8'd0)) begin
      state_out.cnt      = state_out_wide.dphase ? half_d : half_n;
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
    if (state_out.mode == M_WAIT) begin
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

  end

  // ---------------------------------------------------------------------------
  // Record fields, once per entry
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [20:0] value;
    logic [20:0] field;
    logic [15:0] id;
    logic [6:0]  length;
    logic        flag;
    logic [63:0] data;
    logic [15:0] frame_id;
    logic [6:0]  frame_length;
    logic        frame_flag;
    logic [63:0] frame_data;
    logic [7:0]  data_valid;
    logic        begun_any;
    logic [7:0]  begun_last;

    // plain bits of the entry into the field register; the record of a frame
    // that ends here takes only the bits up to its end
    field        = state_in.field;
    id           = state_in.id;
    length       = state_in.nbytes;
    flag         = state_in.flag;
    data         = state_in.data;
    frame_id     = state_in.id;
    frame_length = state_in.nbytes;
    frame_flag   = state_in.flag;
    frame_data   = state_in.data;
    for (int i = 0; i < 8; i++)
      data_valid[i] = state_in.seen > 7'(i);
    for (int k = 0; k < 3; k++) begin
      value = {field[19:0], bits_in[k]};
      if (strobe[k] && !stuffed[k]) begin
        if (field_end[k] && state_in.st == F_ID)
          id = {5'd0, value[10:0]};
        if (field_end[k] && state_in.st == F_DLC)
          length = {3'd0, value[3:0]};
        if (field_end[k] && state_in.st == F_DATA && state_in.seen < 7'd8)
          data = put_byte(data, state_in.seen, value[7:0]);
        if (pre[k].st == F_FDF)
          flag = bits_in[k];
        field = value;
      end
      if (active[k] && !stuffed[k]) begin
        if (field_end[k] && state_in.st == F_ID)
          frame_id = id;
        if (field_end[k] && state_in.st == F_DLC)
          frame_length = length;
        if (field_end[k] && state_in.st == F_DATA && state_in.seen < 7'd8) begin
          frame_data                     = data;
          data_valid[state_in.seen[2:0]] = 1'b1;
        end
        if (pre[k].st == F_FDF)
          frame_flag = flag;
      end
    end

    // frame that ends in this entry
    emit  = 1'b0;
    frame = '0;
    frame.start_off = state_in.straddle ? 21'd0 : state_in.start_off;
    frame.straddle  = state_in.straddle;
    frame.length    = frame_length;
    frame.id        = frame_id;
    frame.flag      = frame_flag;
    for (int i = 0; i < 8; i++)
      frame.data[8*i +: 8] = data_valid[i] ? frame_data[8*i +: 8] : 8'd0;
    for (int k = 2; k >= 0; k--) begin
      if (strobe[k] && bit_emit[k]) begin
        emit     = 1'b1;
        frame.fe = bit_fe[k];
        frame.ce = bit_ce[k];
      end
    end

    // frame start
    begun_any  = 1'b0;
    begun_last = '0;
    for (int k = 0; k < 3; k++) begin
      if (starts[k]) begin
        begun_any  = 1'b1;
        begun_last = begin_vec[k];
      end
    end

    // decoder state after the last bit or frame start
    state_out_wide = s0;
    if (wait_left)
      state_out_wide.mode = M_IDLE;
    for (int k = 0; k < 3; k++) begin
      if (strobe[k])
        state_out_wide = applied[k];
      else if (starts[k])
        state_out_wide = pre[k];
    end
    state_out_wide.field = field;
    state_out_wide.data  = data;
    if (begun_any) begin
      state_out_wide.start_off = offset + 21'(index(begun_last));
      state_out_wide.straddle  = 1'b0;
      state_out_wide.id        = '0;
      state_out_wide.nbytes    = '0;
    end else begin
      state_out_wide.start_off = state_in.start_off;
      state_out_wide.straddle  = state_in.straddle;
      state_out_wide.id        = id;
      state_out_wide.nbytes    = length;
    end
  end

endmodule
