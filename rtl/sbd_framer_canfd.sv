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
  output frame_t      frame,
  output logic        again
);

  localparam logic [1:0] M_IDLE  = 2'd0;
  localparam logic [1:0] M_WAIT  = 2'd1;
  localparam logic [1:0] M_FRAME = 2'd2;

  localparam logic [4:0] F_SOF   = 5'd0;
  localparam logic [4:0] F_ID    = 5'd1;
  localparam logic [4:0] F_FDF   = 5'd4;
  localparam logic [4:0] F_RES   = 5'd5;
  localparam logic [4:0] F_BRS   = 5'd6;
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

  // Next bit sample and next frame start after a bit sample at each time p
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
      begin_strobe[p] = first_one(strobe_n & after(fall & ~hold & after(8'(1 << p))));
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
  dec_state_t start_state;
  logic       start_frame;
  logic       wait_left;
  logic [7:0] start_strobe;
  logic [7:0] start_begin;
  logic [7:0] start_allow;
  logic       field_last [3];
  logic       multi_bit;
  logic       last_byte;

  always_comb begin
    logic [7:0] allow;
    logic [7:0] reference;
    logic [3:0] remaining;
    logic       quiet;
    logic       wait_over;
    logic [4:0] width;

    // Held samples keep the decoder idle. The hunt holds only a leading run of
    // samples, and only from the idle state, so the first sample decides.
    start_state       = state_in;
    start_state.crc15 = crc15_now;
    start_state.crc17 = crc17_now;
    start_state.crc21 = crc21_now;
    if (hold[0])
      start_state.mode = M_IDLE;
    start_frame = start_state.mode == M_FRAME;
    wait_over   = state_in.high_run <= 20'd8;
    wait_left   = start_state.mode == M_WAIT && line == 8'hFF && wait_over;

    // bit sample from the registered phase
    remaining = state_in.cnt[3:0] - 4'(state_in.can_skew);
    quiet     = 1'b1;
    for (int i = 0; i < 8; i++) begin
      quiet        = quiet && !change[i];
      reference[i] = quiet && (state_in.cnt[15:4] == 12'd0) && (remaining == 4'(i + 1));
    end
    start_strobe = first_one(reference | (state_in.dphase ? strobe_d : strobe_n));

    // frame start from idle, or from the wait once the high run is long enough.
    // The skew of the wait count is folded into it in the first all-high
    // entry, long before the count can run out, so it is left out here.
    for (int i = 0; i < 8; i++)
      allow[i] = (start_state.mode == M_IDLE)
              || (start_state.mode == M_WAIT && !low_before[i] && state_in.high_run <= 20'(i));
    start_allow = allow;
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
    multi_bit = width != 5'd0;
    for (int j = 0; j < 3; j++)
      field_last[j] = (state_in.count + 5'(j + 1)) == width;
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

  dec_state_t next_state;
  dec_state_t base         [3];
  dec_state_t pre          [3];
  dec_state_t applied      [3];
  logic       go_frame     [3];
  logic       go_idle      [3];
  logic [7:0] frame_at     [3];
  logic [7:0] idle_at      [3];
  logic [7:0] start_at     [3];
  logic [7:0] strobe_at    [3];
  logic       begins       [3];
  logic       strobe       [3];
  logic       live         [3];
  logic       fresh        [3];
  logic [1:0] plain_count  [3];
  logic       field_end    [3];
  logic       stuffed      [3];
  logic       bit_value    [3];
  logic       update15     [3];
  logic       update17     [3];
  logic       shift15      [3];
  logic       shift17      [3];
  logic       to_data      [3];
  logic       to_nominal   [3];
  logic       bit_emit     [3];
  logic       bit_fe       [3];
  logic       bit_ce       [3];

  // ---------------------------------------------------------------------------
  // Look-ahead of the first two bits
  // ---------------------------------------------------------------------------
  // Where the next bit sample lies depends only on whether a bit ends the
  // frame, switches the bit time, or is a stuff bit. For the first two bits
  // of the entry these follow from the registered state and the bit values,
  // so the search for the next sample does not wait for the full bit stage.
  logic ahead_stuffed    [2];
  logic ahead_ends       [2];
  logic ahead_to_data    [2];
  logic ahead_to_nominal [2];
  logic ahead_dphase     [2];

  always_comb begin
    logic stuffed_first;
    logic stuffed_second;
    logic fixed_next;
    logic end_dynamic;
    logic to_data_first;
    logic to_nominal_first;
    logic ends_first;
    logic dphase_first;
    logic second_brs;
    logic second_crc_end;
    logic second_eof_end;
    logic to_data_second;
    logic to_nominal_second;
    logic [3:0] dlc;

    // first bit of a frame in progress
    stuffed_first    = state_in.exp_stuff || state_in.exp_fixed;
    to_data_first    = !stuffed_first && state_in.st == F_BRS && bit_value[0];
    to_nominal_first = !stuffed_first && state_in.st == F_CRC && field_last[0] && state_in.brs;
    ends_first       = !stuffed_first && bit_value[0]
                    && ((state_in.st == F_EOF && field_last[0]) || state_in.st == F_SOF);
    dphase_first     = to_nominal_first ? 1'b0 : (to_data_first || state_in.dphase);

    // stuff bit after the first one
    dlc         = {state_in.field[2:0], bit_value[0]};
    fixed_next  = state_in.st inside {F_SC, F_CRC} && state_in.fixed_count[1:0] == 2'd3;
    end_dynamic = state_in.flag
               && ((state_in.st == F_DLC && field_last[0] && dlc == 4'd0)
                || (state_in.st == F_DATA && field_last[0] && last_byte));
    if (state_in.exp_stuff)
      stuffed_second = state_in.exp_fixed;
    else if (state_in.exp_fixed)
      stuffed_second = 1'b0;
    else
      stuffed_second = (state_in.dynamic && bit_value[0] == state_in.last && state_in.run == 3'd4)
                    || fixed_next || end_dynamic;

    // second bit of the same frame
    second_brs        = stuffed_first ? state_in.st == F_BRS : state_in.st == F_RES;
    second_crc_end    = state_in.st == F_CRC && (stuffed_first ? field_last[0] : field_last[1]);
    second_eof_end    = state_in.st == F_EOF && field_last[1];
    to_data_second    = !stuffed_second && second_brs && bit_value[1];
    to_nominal_second = !stuffed_second && second_crc_end && state_in.brs;

    if (go_idle[0]) begin
      ahead_stuffed[0]    = 1'b0;
      ahead_ends[0]       = bit_value[0];
      ahead_to_data[0]    = 1'b0;
      ahead_to_nominal[0] = 1'b0;
      ahead_dphase[0]     = 1'b0;
    end else begin
      ahead_stuffed[0]    = stuffed_first;
      ahead_ends[0]       = ends_first;
      ahead_to_data[0]    = to_data_first;
      ahead_to_nominal[0] = to_nominal_first;
      ahead_dphase[0]     = dphase_first;
    end

    // the second bit is the SOF of a frame that began after the first, or the
    // first identifier bit of a frame that began before it
    if (go_idle[1] || go_idle[0]) begin
      ahead_stuffed[1]    = 1'b0;
      ahead_ends[1]       = go_idle[1] && bit_value[1];
      ahead_to_data[1]    = 1'b0;
      ahead_to_nominal[1] = 1'b0;
      ahead_dphase[1]     = 1'b0;
    end else begin
      ahead_stuffed[1]    = stuffed_second;
      ahead_ends[1]       = !stuffed_second && second_eof_end && bit_value[1];
      ahead_to_data[1]    = to_data_second;
      ahead_to_nominal[1] = to_nominal_second;
      ahead_dphase[1]     = to_nominal_second ? 1'b0 : (to_data_second || dphase_first);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_bit
    if (k == 0) begin : g_first
      always_comb begin
        base[k]        = start_state;
        go_frame[k]    = start_frame;
        go_idle[k]     = !start_frame;
        frame_at[k]    = start_strobe;
        start_at[k]    = start_begin;
        idle_at[k]     = first_one(strobe_n & after(fall & ~hold & start_allow));
        fresh[k]       = 1'b1;
        plain_count[k] = 2'd0;
        live[k]        = 1'b1;
      end
    end else begin : g_next
      always_comb begin
        base[k]     = applied[k-1];
        go_frame[k] = strobe[k-1] && !ahead_ends[k-1];
        go_idle[k]  = strobe[k-1] && ahead_ends[k-1];
        frame_at[k] = '0;
        start_at[k] = '0;
        idle_at[k]  = '0;
        for (int p = 0; p < 8; p++) begin
          if (strobe_at[k-1][p]) begin
            if (ahead_to_data[k-1])
              frame_at[k] = frame_at[k] | next_data[p];
            else if (ahead_to_nominal[k-1])
              frame_at[k] = frame_at[k] | next_nominal[p];
            else if (ahead_dphase[k-1])
              frame_at[k] = frame_at[k] | next_d[p];
            else
              frame_at[k] = frame_at[k] | next_n[p];
            start_at[k] = start_at[k] | begin_at[p];
            idle_at[k]  = idle_at[k] | begin_strobe[p];
          end
        end
        fresh[k]       = fresh[k-1] && !begins[k-1]
                      && (ahead_stuffed[k-1] || (multi_bit && !field_end[k-1]));
        plain_count[k] = plain_count[k-1] + {1'b0, !ahead_stuffed[k-1]};
        live[k]        = live[k-1] && !(strobe[k-1] && (bit_fe[k-1] || bit_ce[k-1]));
      end
    end

    always_comb begin
      begins[k]    = go_idle[k] && (start_at[k] != 8'd0);
      strobe_at[k] = go_frame[k] ? frame_at[k] : (go_idle[k] ? idle_at[k] : 8'd0);
      strobe[k]    = strobe_at[k] != 8'd0;
      field_end[k] = fresh[k] && !begins[k] && field_last[plain_count[k]];
      bit_value[k] = (line & strobe_at[k]) != 8'd0;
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
    logic       step_fe;
    logic       step_ce;

    sbd_canfd_bit u_bit (
      .state_in     (base[k]),
      .bit_in       (bit_value[k]),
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
      .format_error (step_fe),
      .crc_error    (step_ce)
    );

    always_comb begin
      if (go_idle[k]) begin
        applied[k]       = pre[k];
        applied[k].last  = bit_value[k];
        applied[k].run   = 3'd1;
        applied[k].field = {pre[k].field[19:0], bit_value[k]};
        if (bit_value[k])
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
      last_at   = strobe_at[2];
      last_data = applied[2].dphase;
      last_dist = to_data[2] ? switch_data : (to_nominal[2] ? switch_nominal : 16'd0);
    end else if (strobe[1]) begin
      last_at   = strobe_at[1];
      last_data = applied[1].dphase;
      last_dist = to_data[1] ? switch_data : (to_nominal[1] ? switch_nominal : 16'd0);
    end else begin
      last_at   = strobe_at[0];
      last_data = applied[0].dphase;
      last_dist = to_data[0] ? switch_data : (to_nominal[0] ? switch_nominal : 16'd0);
    end
    if (last_dist == 16'd0)
      last_dist = last_data ? cfg.data_bit_time : cfg.bit_time;

    // Stages after an error still find bits as if the frame went on. Only the
    // first error counts, and in the wait only the mode and wait count matter.
    error_at  = '0;
    error_any = 1'b0;
    for (int k = 2; k >= 0; k--) begin
      if (strobe[k] && (bit_fe[k] || bit_ce[k])) begin
        error_at  = strobe_at[k];
        error_any = 1'b1;
      end
    end
    last_change = '0;
    for (int i = 0; i < 8; i++)
      if (change[i])
        last_change = 8'(1 << i);

    state_out         = next_state;
    state_out.prev[0] = line[7];
    if (error_any) begin
      state_out.mode   = M_WAIT;
      state_out.dphase = 1'b0;
    end
    state_out.crc15   = crc15_now;
    state_out.crc17   = crc17_now;
    state_out.crc21   = crc21_now;
    for (int k = 0; k < 3; k++) begin
      state_out.can_crc_reset[k]    = begins[k];
      state_out.can_crc_update15[k] = strobe[k] && update15[k];
      state_out.can_crc_update17[k] = strobe[k] && update17[k];
      state_out.can_crc_shift15[k]  = strobe[k] && shift15[k];
      state_out.can_crc_shift17[k]  = strobe[k] && shift17[k];
      state_out.can_crc_bits[k]     = bit_value[k];
    end

    // phase
    if ((last_at == 8'd0) ? (change != 8'd0) : ((change & after(last_at)) != 8'd0)) begin
      state_out.cnt      = next_state.dphase ? half_d : half_n;
      state_out.can_skew = 3'd7 - index(last_change);
    end else if (last_at != 8'd0) begin
      state_out.cnt      = last_dist;
      state_out.can_skew = 3'd7 - index(last_at);
    end else begin
      state_out.cnt      = state_in.cnt - 16'd8;
      state_out.can_skew = state_in.can_skew;
    end

    // Wait count from the error or the last low sample. The count is used in
    // the wait only, so it is loaded unless an all-high entry continues a wait.
    trail = ((~line & after(error_at)) != 8'd0) ? since[2:0] : 3'd7 - index(error_at);
    if (start_state.mode == M_WAIT && line == 8'hFF)
      state_out.high_run = state_in.high_run - 20'd8 - 20'(state_in.can_skew);
    else
      state_out.high_run = cfg.char_time;
    if (state_out.mode == M_WAIT) begin
      if (error_any)
        state_out.can_skew = trail;
      else if (line != 8'hFF)
        state_out.can_skew = since[2:0];
      else
        state_out.can_skew = 3'd0;
    end

  end

  // ---------------------------------------------------------------------------
  // Record fields, once per entry
  // ---------------------------------------------------------------------------
  // At most one field ends in an entry, so the identifier, length and data
  // byte take a single write, selected from the three stage values.
  always_comb begin
    logic [20:0] value      [3];
    logic [20:0] field;
    logic        plain      [3];
    logic        field_done [3];
    logic [20:0] end_value;
    logic        end_any;
    logic        end_live;
    logic [7:0]  byte_lane;
    logic [7:0]  data_valid;
    logic        begun_any;
    logic [7:0]  begun_last;
    dec_state_t  last_state;

    plain[0] = strobe[0] && !ahead_stuffed[0];
    plain[1] = strobe[1] && !ahead_stuffed[1];
    plain[2] = strobe[2] && !stuffed[2];

    // plain bits of the entry into the field register
    field = state_in.field;
    for (int k = 0; k < 3; k++) begin
      value[k]      = {field[19:0], bit_value[k]};
      field_done[k] = plain[k] && field_end[k];
      if (plain[k])
        field = value[k];
    end
    end_value = '0;
    end_any   = 1'b0;
    end_live  = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (field_done[k]) begin
        end_value = value[k];
        end_any   = 1'b1;
        end_live  = live[k];
      end
    end

    // data byte lane of this frame
    for (int i = 0; i < 8; i++) begin
      byte_lane[i]  = end_any && state_in.st == F_DATA && state_in.seen == 7'(i);
      data_valid[i] = state_in.seen > 7'(i) || (byte_lane[i] && end_live);
    end

    // frame that ends in this entry
    emit  = 1'b0;
    frame = '0;
    frame.start_off = state_in.straddle ? 21'd0 : state_in.start_off;
    frame.straddle  = state_in.straddle;
    frame.length    = state_in.nbytes;
    frame.id        = state_in.id;
    frame.flag      = state_in.flag;
    if (end_any && end_live && state_in.st == F_DLC)
      frame.length = {3'd0, end_value[3:0]};
    if (end_any && end_live && state_in.st == F_ID)
      frame.id = {5'd0, end_value[10:0]};
    for (int i = 0; i < 8; i++) begin
      if (!data_valid[i])
        frame.data[8*i +: 8] = 8'd0;
      else if (byte_lane[i])
        frame.data[8*i +: 8] = end_value[7:0];
      else
        frame.data[8*i +: 8] = state_in.data[8*i +: 8];
    end
    for (int k = 2; k >= 0; k--) begin
      if (strobe[k] && bit_emit[k]) begin
        emit       = 1'b1;
        frame.fe   = bit_fe[k];
        frame.ce   = bit_ce[k];
        frame.flag = applied[k].flag;
      end
    end

    // frame start
    begun_any  = 1'b0;
    begun_last = '0;
    for (int k = 0; k < 3; k++) begin
      if (begins[k]) begin
        begun_any  = 1'b1;
        begun_last = start_at[k];
      end
    end

    // control state after the last bit or frame start
    last_state = start_state;
    for (int k = 0; k < 3; k++) begin
      if (strobe[k])
        last_state = applied[k];
      else if (begins[k])
        last_state = pre[k];
    end
    next_state             = state_in;
    next_state.mode        = last_state.mode;
    next_state.st          = last_state.st;
    next_state.count       = last_state.count;
    next_state.flag        = last_state.flag;
    next_state.dphase      = last_state.dphase;
    next_state.run         = last_state.run;
    next_state.last        = last_state.last;
    next_state.dynamic     = last_state.dynamic;
    next_state.exp_stuff   = last_state.exp_stuff;
    next_state.exp_fixed   = last_state.exp_fixed;
    next_state.dyn         = last_state.dyn;
    next_state.fixed_count = last_state.fixed_count;
    next_state.nb          = last_state.nb;
    next_state.seen        = last_state.seen;
    next_state.rtr         = last_state.rtr;
    next_state.brs         = last_state.brs;
    next_state.crc21sel    = last_state.crc21sel;
    next_state.can_miss    = last_state.can_miss;
    if (wait_left)
      next_state.mode = M_IDLE;
    next_state.field = field;
    for (int i = 0; i < 8; i++)
      next_state.data[8*i +: 8] = byte_lane[i] ? end_value[7:0] : state_in.data[8*i +: 8];
    if (begun_any) begin
      next_state.start_off = offset + 21'(index(begun_last));
      next_state.straddle  = 1'b0;
      next_state.id        = '0;
      next_state.nbytes    = '0;
    end else begin
      if (end_any && state_in.st == F_ID)
        next_state.id = {5'd0, end_value[10:0]};
      if (end_any && state_in.st == F_DLC)
        next_state.nbytes = {3'd0, end_value[3:0]};
    end
  end

  assign again = 1'b0;

endmodule
