// -----------------------------------------------------------------------------
// sbd_framer_canfd.sv : CAN FD framer over one buffer entry
// -----------------------------------------------------------------------------

module sbd_framer_canfd
  import sbd_pkg::*;
(
  input  lane_cfg_t   cfg,
  input  dec_state_t  state_in,
  input  can_events_t events,
  input  logic [7:0]  hold,
  input  logic        hold_lead,   // hold[0] of a first pass, from a register
  input  logic        wait_end,    // first pass of the replayed entry at the point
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

  // ---------------------------------------------------------------------------
  // Bit time constants
  // ---------------------------------------------------------------------------
  logic [15:0] half_n;
  logic [15:0] half_d;

  assign half_n = cfg.bit_time >> 1;
  assign half_d = cfg.data_bit_time >> 1;

  // ---------------------------------------------------------------------------
  // Line events of the entry
  // ---------------------------------------------------------------------------
  logic [7:0] line;
  logic [7:0] change;
  logic [7:0] fall;
  logic [7:0] strobe_n;
  logic [7:0] strobe_d;
  logic [7:0] strobe_delimiter;
  logic [7:0] low_before;
  logic [3:0] since;
  logic [7:0] hold_begin;
  logic [7:0] hold_strobe;

  always_comb begin
    line       = events.line;
    change     = {events.change, line[0] ^ state_in.prev[0]};
    fall       = change & ~line;
    strobe_n   = events.strobe_n | (change[0] ? events.first_n : 8'd0);
    strobe_d   = events.strobe_d | (change[0] ? events.first_d : 8'd0);
    low_before = events.low_before;
    since      = events.since;
  end

  assign strobe_delimiter = events.strobe_delimiter | (change[0] ? events.first_delimiter : 8'd0);

  // Next bit sample and next frame start after a bit sample at each time p.
  // Held samples form a leading run, so a sample inside it takes the first
  // frame start after the run.
  logic [7:0] next_n         [8];
  logic [7:0] next_d         [8];
  logic [7:0] next_data      [8];
  logic [7:0] next_delimiter [8];
  logic [7:0] next_ack       [8];
  logic [7:0] begin_at       [8];
  logic [7:0] begin_strobe   [8];

  // Whether each table holds a time after p. The found flags of the later
  // samples select these bits, not the tables.
  logic [7:0] any_n;
  logic [7:0] any_d;
  logic [7:0] any_data;
  logic [7:0] any_delimiter;
  logic [7:0] any_ack;
  logic [7:0] any_strobe;
  logic [7:0] any_begin;

  always_comb begin
    hold_begin  = first_one(fall & ~hold);
    hold_strobe = first_one(events.strobe_n & after(fall & ~hold));
    for (int p = 0; p < 8; p++) begin
      next_n[p]         = events.next_n[p];
      next_d[p]         = events.next_d[p];
      next_data[p]      = events.next_data[p];
      next_delimiter[p] = events.next_delimiter[p];
      next_ack[p]       = events.next_ack[p];
      if (p < 7 && hold[(p + 1) % 8]) begin
        begin_at[p]     = hold_begin;
        begin_strobe[p] = hold_strobe;
      end else begin
        begin_at[p]     = events.begin_at[p];
        begin_strobe[p] = events.begin_strobe[p];
      end
      any_n[p]         = next_n[p] != 8'd0;
      any_d[p]         = next_d[p] != 8'd0;
      any_data[p]      = next_data[p] != 8'd0;
      any_delimiter[p] = next_delimiter[p] != 8'd0;
      any_ack[p]       = next_ack[p] != 8'd0;
      any_strobe[p]    = begin_strobe[p] != 8'd0;
      any_begin[p]     = begin_at[p] != 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC steps left from the last pass
  // ---------------------------------------------------------------------------
  logic [14:0] crc15_step [3];
  logic [16:0] crc17_step [3];
  logic [20:0] crc21_step [3];
  logic [14:0] crc15_now;
  logic [16:0] crc17_now;
  logic [20:0] crc21_now;

  assign crc15_step[0] = state_in.crc15;
  assign crc17_step[0] = state_in.crc17;
  assign crc21_step[0] = state_in.crc21;

  for (genvar k = 0; k < 2; k++) begin : g_crc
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

  assign crc15_now = state_in.can_crc_clear ? 15'd0 : crc15_step[2];
  assign crc17_now = state_in.can_crc_clear ? 17'h10000 : crc17_step[2];
  assign crc21_now = state_in.can_crc_clear ? 21'h100000 : crc21_step[2];

  // ---------------------------------------------------------------------------
  // Entry start
  // ---------------------------------------------------------------------------
  logic       second_pass;
  dec_state_t start_state;
  logic       start_frame;
  logic       wait_left;
  logic [7:0] start_strobe;
  logic [7:0] start_begin;
  logic [7:0] start_allow;
  logic       field_last [2];
  logic [3:0] left_now;    // count + j + 1 == field width, for j = 0 to 3
  logic       multi_bit;
  logic       last_byte;

  always_comb begin
    logic [7:0] allow;
    logic [7:0] reference;
    logic [7:0] phase_strobe;
    logic [3:0] remaining;
    logic       quiet;
    logic       wait_over;

    // Held samples keep the decoder idle. The hunt holds only a leading run of
    // samples, and only from the idle state, so the first sample decides.
    // The lane registers "hold[0] of a first pass" a cycle ahead (hold_lead),
    // so the mode of the start state is formed from flops.
    second_pass       = state_in.again;
    start_state       = state_in;
    start_state.crc15 = crc15_now;
    start_state.crc17 = crc17_now;
    start_state.crc21 = crc21_now;
    if (hold_lead || (wait_end && state_in.mode == M_WAIT))
      start_state.mode = M_IDLE;
    start_frame = start_state.mode == M_FRAME;
    wait_over   = !state_in.can_long[8];
    wait_left   = start_state.mode == M_WAIT && line == 8'hFF && wait_over;

    // bit sample from the registered phase
    remaining = state_in.cnt[3:0] - 4'(state_in.can_skew);
    quiet     = 1'b1;
    for (int i = 0; i < 8; i++) begin
      quiet        = quiet && !change[i];
      reference[i] = quiet && (state_in.cnt[15:4] == 12'd0) && (remaining == 4'(i + 1));
    end
    // The two phase flags are never set together.
    phase_strobe = (state_in.dphase ? strobe_d : 8'd0)
                 | (state_in.delimiter ? strobe_delimiter : 8'd0)
                 | ((state_in.dphase || state_in.delimiter) ? 8'd0 : strobe_n);
    start_strobe = first_one(reference | phase_strobe);

    // frame start from idle, or from the wait once the high run is long enough.
    // The skew of the wait count is folded into it in the first all-high
    // entry, long before the count can run out, so it is left out here.
    for (int i = 0; i < 8; i++)
      allow[i] = (start_state.mode == M_IDLE)
              || (start_state.mode == M_WAIT && !low_before[i] && !state_in.can_long[i]);
    start_allow = allow;
    start_begin = first_one(fall & ~hold & allow);

    // Last bit of the field for the first two field bits of the pass. The
    // state carries it (can_last), and each bit step forms it for the state
    // after the bit by a shift, a copy or a clear (sbd_canfd_bit), so the
    // compare of count and field width is off the loop.
    multi_bit = can_width(state_in.st, state_in.crc21sel) != 5'd0;
    for (int j = 0; j < 2; j++)
      field_last[j] = state_in.can_last[j];
    // two more flags for the bit steps, from the registered count and field
    left_now = {(state_in.count + 5'd4) == can_width(state_in.st, state_in.crc21sel),
                (state_in.count + 5'd3) == can_width(state_in.st, state_in.crc21sel),
                state_in.can_last};
    last_byte = state_in.nb == 7'd1;
  end

  // ---------------------------------------------------------------------------
  // Two bits a pass, each found from the bit sample or frame start before it
  // ---------------------------------------------------------------------------
  function automatic dec_state_t begin_frame(input dec_state_t s_in);
    dec_state_t s;
    s             = s_in;
    s.mode        = M_FRAME;
    s.st          = 5'd0;
    s.dphase      = 1'b0;
    s.delimiter   = 1'b0;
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
    s.can_last    = 2'b00;   // SOF: a single-bit state
    return s;
  endfunction

  dec_state_t next_state;
  dec_state_t applied      [2];
  logic       go_idle      [2];
  logic [7:0] start_at     [2];
  logic [7:0] strobe_at    [2];
  logic       begins       [2];
  logic       strobe       [2];
  logic       fresh        [2];
  logic       plain_before [2];
  logic       field_end    [2];
  logic       bit_value    [2];
  logic       update15     [2];
  logic       update17     [2];
  logic       shift15      [2];
  logic       shift17      [2];
  logic       bit_emit     [2];
  logic       bit_fe       [2];
  logic       bit_ce       [2];
  logic       bit_wait     [2];
  logic [7:0] third_at;
  logic [7:0] third_start;
  logic       third_begins;

  // ---------------------------------------------------------------------------
  // Look-ahead of the first two bits
  // ---------------------------------------------------------------------------
  // Where the next bit sample lies depends only on whether a bit ends the
  // frame, switches the bit time, or is a stuff bit. For the first two bits
  // of the pass these follow from the registered state and the bit values,
  // so the search for the next sample does not wait for the full bit stage.
  // The switch back to the nominal bit time spans two bits: the last CRC bit
  // (to_delimiter) and the CRC delimiter (to_ack).
  logic ahead_stuffed [2];
  logic ahead_ends    [2];

  // First bit for either value, so that the second sample can be chosen
  // per sample time from the line alone
  logic       first_ends         [2];
  logic       first_to_data      [2];
  logic       first_to_delimiter [2];
  logic       first_to_ack       [2];
  logic       first_dphase       [2];
  logic       first_stuffed;
  logic [7:0] second_from      [8];
  logic [7:0] second_begin     [8];
  logic [7:0] second_found;
  logic [7:0] second_begins;
  logic [7:0] second_value;
  logic [7:0] lead_at;

  // The second pass decodes one bit only.
  assign lead_at = second_pass ? 8'd0 : strobe_at[0];

  always_comb begin
    first_stuffed = state_in.exp_stuff || state_in.exp_fixed;
    for (int b = 0; b < 2; b++) begin
      if (go_idle[0]) begin
        first_ends[b]         = b == 1;
        first_to_data[b]      = 1'b0;
        first_to_delimiter[b] = 1'b0;
        first_to_ack[b]       = 1'b0;
        first_dphase[b]       = 1'b0;
      end else begin
        first_to_data[b]      = !first_stuffed && state_in.st == F_BRS && b == 1;
        first_to_delimiter[b] = !first_stuffed && state_in.st == F_CRC && field_last[0] && state_in.brs;
        first_to_ack[b]       = state_in.delimiter;
        first_ends[b]         = !first_stuffed && b == 1
                             && ((state_in.st == F_EOF && field_last[0]) || state_in.st == F_SOF);
        first_dphase[b]       = first_to_delimiter[b] ? 1'b0 : (first_to_data[b] || state_in.dphase);
      end
    end

    // second sample and frame start after a first sample at p
    for (int p = 0; p < 8; p++) begin
      int b;
      b = line[p] ? 1 : 0;
      if (first_ends[b]) begin
        second_from[p]    = begin_strobe[p];
        second_begin[p]   = begin_at[p];
        second_found[p]   = any_strobe[p];
        second_begins[p]  = any_begin[p];
      end else begin
        second_begin[p]   = '0;
        second_begins[p]  = 1'b0;
        if (first_to_data[b]) begin
          second_from[p]  = next_data[p];
          second_found[p] = any_data[p];
        end else if (first_to_delimiter[b]) begin
          second_from[p]  = next_delimiter[p];
          second_found[p] = any_delimiter[p];
        end else if (first_to_ack[b]) begin
          second_from[p]  = next_ack[p];
          second_found[p] = any_ack[p];
        end else if (first_dphase[b]) begin
          second_from[p]  = next_d[p];
          second_found[p] = any_d[p];
        end else begin
          second_from[p]  = next_n[p];
          second_found[p] = any_n[p];
        end
      end
      second_value[p]  = (line & second_from[p]) != 8'd0;
    end
  end

  // Second bit for each value of the first two bits
  logic second_stuffed      [2];
  logic second_ends         [2][2];
  logic second_to_data      [2][2];
  logic second_to_delimiter [2][2];
  logic second_to_ack       [2][2];
  logic second_dphase       [2][2];

  always_comb begin
    logic       fixed_next;
    logic       end_dynamic;
    logic       second_brs;
    logic       second_crc_end;
    logic       second_eof_end;
    logic [3:0] dlc;

    fixed_next     = state_in.st inside {F_SC, F_CRC} && state_in.fixed_count[1:0] == 2'd3;
    second_brs     = first_stuffed ? state_in.st == F_BRS : state_in.st == F_RES;
    second_crc_end = state_in.st == F_CRC && (first_stuffed ? field_last[0] : field_last[1]);
    second_eof_end = state_in.st == F_EOF && field_last[1];

    for (int b0 = 0; b0 < 2; b0++) begin
      // stuff bit after the first one
      dlc         = {state_in.field[2:0], b0 == 1};
      end_dynamic = state_in.flag
                 && ((state_in.st == F_DLC && field_last[0] && dlc == 4'd0)
                  || (state_in.st == F_DATA && field_last[0] && last_byte));
      // No stuff bit follows a stuff bit. A dynamic stuff bit due at the end
      // of the dynamic part gives way to the fixed one (sbd_destuff).
      if (first_stuffed)
        second_stuffed[b0] = 1'b0;
      else
        second_stuffed[b0] = (state_in.dynamic && (b0 == 1) == state_in.last && state_in.run == 3'd4)
                          || fixed_next || end_dynamic;

      // The second bit is the SOF of a frame that began after the first, or
      // the first identifier bit of a frame that began before it.
      for (int b1 = 0; b1 < 2; b1++) begin
        if (first_ends[b0] || go_idle[0]) begin
          second_ends[b0][b1]         = first_ends[b0] && b1 == 1;
          second_to_data[b0][b1]      = 1'b0;
          second_to_delimiter[b0][b1] = 1'b0;
          second_to_ack[b0][b1]       = 1'b0;
          second_dphase[b0][b1]       = 1'b0;
        end else begin
          second_ends[b0][b1]         = !second_stuffed[b0] && second_eof_end && b1 == 1;
          second_to_data[b0][b1]      = !second_stuffed[b0] && second_brs && b1 == 1;
          second_to_delimiter[b0][b1] = !second_stuffed[b0] && second_crc_end && state_in.brs;
          second_to_ack[b0][b1]       = first_to_delimiter[b0];
          second_dphase[b0][b1]       = second_to_delimiter[b0][b1] ? 1'b0
                                      : (second_to_data[b0][b1] || first_dphase[b0]);
        end
      end
    end
  end

  // look-ahead of the bits taken
  always_comb begin
    int b0;
    int b1;

    b0 = bit_value[0] ? 1 : 0;
    b1 = bit_value[1] ? 1 : 0;
    ahead_stuffed[0] = first_stuffed && !go_idle[0];
    ahead_ends[0]    = first_ends[b0];
    ahead_stuffed[1] = second_stuffed[b0] && !first_ends[b0] && !go_idle[0];
    ahead_ends[1]    = second_ends[b0][b1];
  end

  for (genvar k = 0; k < 2; k++) begin : g_bit
    if (k == 0) begin : g_first
      always_comb begin
        go_idle[k]     = !start_frame && !second_pass;
        start_at[k]    = go_idle[k] ? start_begin : 8'd0;
        if (start_frame)
          strobe_at[k] = second_pass ? state_in.can_third : start_strobe;
        else if (go_idle[k])
          strobe_at[k] = first_one(strobe_n & after(fall & ~hold & start_allow));
        else
          strobe_at[k] = '0;
        fresh[k]        = 1'b1;
        plain_before[k] = 1'b0;
      end
    end else begin : g_next
      always_comb begin
        go_idle[k]   = strobe[k-1] && ahead_ends[k-1] && !second_pass;
        strobe_at[k] = '0;
        start_at[k]  = '0;
        for (int p = 0; p < 8; p++) begin
          if (lead_at[p]) begin
            strobe_at[k] = strobe_at[k] | second_from[p];
            start_at[k]  = start_at[k] | second_begin[p];
          end
        end
        fresh[k]        = fresh[k-1] && !begins[k-1]
                       && (ahead_stuffed[k-1] || (multi_bit && !field_end[k-1]));
        plain_before[k] = plain_before[k-1] || !ahead_stuffed[k-1];
      end
    end

    always_comb begin
      if (k == 0) begin
        begins[k] = start_at[k] != 8'd0;
        strobe[k] = strobe_at[k] != 8'd0;
      end else begin
        begins[k] = (lead_at & second_begins) != 8'd0;
        strobe[k] = (lead_at & second_found) != 8'd0;
      end
      field_end[k] = fresh[k] && !begins[k] && field_last[plain_before[k]];
      // The second value is taken per lead sample, not from strobe_at[1]
      if (k == 0)
        bit_value[k] = (line & strobe_at[k]) != 8'd0;
      else
        bit_value[k] = (lead_at & second_value) != 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bit steps for each value of the two bits
  // ---------------------------------------------------------------------------
  // The bit samples are found late in the pass, from the bit-timing count.
  // The step of the first bit is therefore formed for both of its values,
  // and that of the second bit for all four values of the two bits, from
  // state known early; the bit values only select among them. A second bit
  // counts only when the first bit was sampled (lead_at is empty otherwise),
  // so its steps take the first bit as sampled. Its field end leaves out the
  // frame start term: a frame that begins after the first bit makes the
  // second bit its SOF (go_idle), where the step is not used.
  dec_state_t v_applied  [2][2][2];  // [k][first bit][second bit]
  logic       v_update15 [2][2][2];
  logic       v_update17 [2][2][2];
  logic       v_shift15  [2][2][2];
  logic       v_shift17  [2][2][2];
  logic       v_emit     [2][2][2];
  logic       v_fe       [2][2][2];
  logic       v_ce       [2][2][2];
  logic       v_wait     [2][2][2];
  logic       v_go_idle  [2][2];     // [k][first bit]
  dec_state_t v_base     [2][2];
  logic [3:0] v_left_in  [2][2];     // field end flags of the base
  logic       v_left3    [2][2][2];  // third flag of the state after the bit
  logic       v_field_end [2];

  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      v_base[0][b0]    = start_state;
      v_left_in[0][b0] = left_now;
      v_go_idle[0][b0] = go_idle[0];
      // the first bit of the pass for value b0, as the second bit's base
      v_base[1][b0]    = v_applied[0][b0][0];
      v_left_in[1][b0] = {1'b0, v_left3[0][b0][0], v_applied[0][b0][0].can_last};
      v_go_idle[1][b0] = first_ends[b0] && !second_pass;
    end
    v_field_end[0] = field_end[0];
    v_field_end[1] = fresh[1] && field_last[plain_before[1]];
  end

  for (genvar k = 0; k < 2; k++) begin : g_step
    for (genvar b0 = 0; b0 < 2; b0++) begin : g_b0
      // the first bit's step does not depend on the second bit
      localparam int B1N = (k == 0) ? 1 : 2;
      for (genvar b1 = 0; b1 < B1N; b1++) begin : g_b1
        localparam logic BIT = (k == 0) ? 1'(b0) : 1'(b1);
        dec_state_t pre_v;
        dec_state_t stepped;
        logic       step_update15;
        logic       step_update17;
        logic       step_shift15;
        logic       step_shift17;
        logic       step_emit;
        logic       step_fe;
        logic       step_ce;
        logic       step_wait;
        logic [2:0] step_left;

        sbd_canfd_bit u_bit (
          .state_in     (v_base[k][b0]),
          .bit_in       (BIT),
          .field_end    (v_field_end[k]),
          .last_byte    (last_byte),
          .left_in      (v_left_in[k][b0]),
          .left_out     (step_left),
          .state_out    (stepped),
          .update15     (step_update15),
          .update17     (step_update17),
          .shift15      (step_shift15),
          .shift17      (step_shift17),
          .emit         (step_emit),
          .format_error (step_fe),
          .crc_error    (step_ce),
          .to_wait      (step_wait)
        );

        // The frame in progress takes the bit here. A bit after a frame
        // start is its SOF, which needs no stuffing or field logic, so the
        // start selects between the two results instead of clearing the
        // state ahead of the bit.
        always_comb begin
          pre_v = v_go_idle[k][b0] ? begin_frame(v_base[k][b0]) : v_base[k][b0];
          if (v_go_idle[k][b0]) begin
            v_applied[k][b0][b1]       = pre_v;
            v_applied[k][b0][b1].last  = BIT;
            v_applied[k][b0][b1].run   = 3'd1;
            v_applied[k][b0][b1].field = {pre_v.field[19:0], BIT};
            v_left3[k][b0][b1]         = 1'b0;   // count 0 in SOF or ID
            if (BIT)
              v_applied[k][b0][b1].mode = M_IDLE;
            else
              v_applied[k][b0][b1].st = F_ID;
            v_update15[k][b0][b1] = 1'b1;
            v_update17[k][b0][b1] = 1'b1;
            v_shift15[k][b0][b1]  = 1'b0;
            v_shift17[k][b0][b1]  = 1'b0;
            v_emit[k][b0][b1]     = 1'b0;
            v_fe[k][b0][b1]       = 1'b0;
            v_ce[k][b0][b1]       = 1'b0;
            v_wait[k][b0][b1]     = 1'b0;
          end else begin
            v_applied[k][b0][b1]  = stepped;
            v_left3[k][b0][b1]    = step_left[2];
            v_update15[k][b0][b1] = step_update15;
            v_update17[k][b0][b1] = step_update17;
            v_shift15[k][b0][b1]  = step_shift15;
            v_shift17[k][b0][b1]  = step_shift17;
            v_emit[k][b0][b1]     = step_emit;
            v_fe[k][b0][b1]       = step_fe;
            v_ce[k][b0][b1]       = step_ce;
            v_wait[k][b0][b1]     = step_wait;
          end
        end
      end
      if (k == 0) begin : g_same
        // the first bit's step for either second bit
        assign v_applied[0][b0][1]  = v_applied[0][b0][0];
        assign v_left3[0][b0][1]    = v_left3[0][b0][0];
        assign v_update15[0][b0][1] = v_update15[0][b0][0];
        assign v_update17[0][b0][1] = v_update17[0][b0][0];
        assign v_shift15[0][b0][1]  = v_shift15[0][b0][0];
        assign v_shift17[0][b0][1]  = v_shift17[0][b0][0];
        assign v_emit[0][b0][1]     = v_emit[0][b0][0];
        assign v_fe[0][b0][1]       = v_fe[0][b0][0];
        assign v_ce[0][b0][1]       = v_ce[0][b0][0];
        assign v_wait[0][b0][1]     = v_wait[0][b0][0];
      end
    end
  end

  // the bit values select the steps
  always_comb begin
    int b0;
    int b1;

    b0 = bit_value[0] ? 1 : 0;
    b1 = bit_value[1] ? 1 : 0;
    for (int k = 0; k < 2; k++) begin
      int s1;
      s1 = (k == 0) ? 0 : b1;
      applied[k]  = v_applied[k][b0][s1];
      update15[k] = v_update15[k][b0][s1];
      update17[k] = v_update17[k][b0][s1];
      shift15[k]  = v_shift15[k][b0][s1];
      shift17[k]  = v_shift17[k][b0][s1];
      bit_emit[k] = v_emit[k][b0][s1];
      bit_fe[k]   = v_fe[k][b0][s1];
      bit_ce[k]   = v_ce[k][b0][s1];
      bit_wait[k] = v_wait[k][b0][s1];
    end
  end

  // ---------------------------------------------------------------------------
  // Third bit sample, left to a second pass
  // ---------------------------------------------------------------------------
  // Only a line that changes within a bit time of a bit sample gives a third
  // sample. The entry is then taken again, and the second pass decodes just
  // that sample, so one pass never steps more than two bits. A frame start
  // after the second bit is taken in this pass, as it needs no bit.
  logic [7:0] third_from   [2][8];
  logic [7:0] third_begin  [2][8];
  logic [7:0] third_found  [2];
  logic [7:0] third_starts [2];
  logic [7:0] again_at;
  logic [7:0] third_begins_at;

  always_comb begin
    for (int b0 = 0; b0 < 2; b0++) begin
      for (int q = 0; q < 8; q++) begin
        int b1;
        b1 = line[q] ? 1 : 0;
        if (second_ends[b0][b1]) begin
          third_from[b0][q]     = begin_strobe[q];
          third_begin[b0][q]    = begin_at[q];
          third_found[b0][q]    = any_strobe[q];
          third_starts[b0][q]   = any_begin[q];
        end else begin
          third_begin[b0][q]    = '0;
          third_starts[b0][q]   = 1'b0;
          if (second_to_data[b0][b1]) begin
            third_from[b0][q]   = next_data[q];
            third_found[b0][q]  = any_data[q];
          end else if (second_to_delimiter[b0][b1]) begin
            third_from[b0][q]   = next_delimiter[q];
            third_found[b0][q]  = any_delimiter[q];
          end else if (second_to_ack[b0][b1]) begin
            third_from[b0][q]   = next_ack[q];
            third_found[b0][q]  = any_ack[q];
          end else if (second_dphase[b0][b1]) begin
            third_from[b0][q]   = next_d[q];
            third_found[b0][q]  = any_d[q];
          end else begin
            third_from[b0][q]   = next_n[q];
            third_found[b0][q]  = any_n[q];
          end
        end
      end
    end

    // A lead sample at p is the first bit, so line[p] is its value
    for (int p = 0; p < 8; p++) begin
      int b0;
      b0 = line[p] ? 1 : 0;
      again_at[p]        = (second_from[p] & third_found[b0]) != 8'd0;
      third_begins_at[p] = (second_from[p] & third_starts[b0]) != 8'd0;
    end
  end

  always_comb begin
    int b0;

    b0          = bit_value[0] ? 1 : 0;
    third_at    = '0;
    third_start = '0;
    for (int q = 0; q < 8; q++) begin
      if (strobe_at[1][q]) begin
        third_at    = third_at | third_from[b0][q];
        third_start = third_start | third_begin[b0][q];
      end
    end
    third_begins = (lead_at & third_begins_at) != 8'd0;
    again        = (lead_at & again_at) != 8'd0;
  end

  // ---------------------------------------------------------------------------
  // Phase count at the entry end
  // ---------------------------------------------------------------------------
  // A lead sample at time p is the first bit of the pass and fixes the second
  // sample (second_from[p]) and both bit values. The count after the last
  // sample is therefore chosen for every p from the line and the look-ahead,
  // and the late lead sample only selects a choice. The phase is needed only
  // outside the wait, so the bit time of the last bit is taken from the
  // look-ahead, which ignores errors. A frame start needs no term, as the
  // data bit time and the delimiter phase are never in use outside a frame
  // or after its CRC delimiter. Choices, bit 0 up: switch_data,
  // switch_delimiter, switch_ack, data_bit_time, bit_time, half_delimiter,
  // half the data bit time, half the bit time, count less 8.
  function automatic logic [8:0] count_choice(input logic moved, input logic sampled,
                                               input logic to_data, input logic to_delimiter,
                                               input logic to_ack, input logic data);
    logic plain;
    plain = !to_data && !to_delimiter && !to_ack;
    return {!moved && !sampled,
            moved && !to_delimiter && !data,
            moved && !to_delimiter && data,
            moved && to_delimiter,
            !moved && sampled && plain && !data,
            !moved && sampled && plain && data,
            !moved && sampled && to_ack,
            !moved && sampled && to_delimiter,
            !moved && sampled && to_data};
  endfunction

  logic [15:0] phase_count;

  always_comb begin
    logic [7:0]  last_change;
    logic [7:0]  from_change;
    logic        any_change;
    logic [8:0]  choice_at [8];
    logic [8:0]  choice;
    logic        held;
    int          b0;
    int          b1;
    logic [15:0] value [9];

    last_change = '0;
    for (int i = 0; i < 8; i++)
      if (change[i])
        last_change = 8'(1 << i);
    from_change = last_change | after(last_change);
    any_change  = change != 8'd0;

    // first pass, a lead sample at p
    for (int p = 0; p < 8; p++) begin
      logic moved;
      b0    = line[p] ? 1 : 0;
      b1    = second_value[p] ? 1 : 0;
      moved = any_change && (((8'(1 << p)) | second_from[p]) & from_change) == 8'd0;
      if (second_found[p])
        choice_at[p] = count_choice(moved, 1'b1, second_to_data[b0][b1], second_to_delimiter[b0][b1],
                                    second_to_ack[b0][b1], second_dphase[b0][b1]);
      else
        choice_at[p] = count_choice(moved, 1'b1, first_to_data[b0], first_to_delimiter[b0],
                                    first_to_ack[b0], first_dphase[b0]);
    end
    choice = '0;
    for (int p = 0; p < 8; p++)
      if (lead_at[p])
        choice = choice | choice_at[p];

    // second pass, the held sample
    held = (state_in.can_third & line) != 8'd0;
    b0   = held ? 1 : 0;
    if (second_pass && start_frame && state_in.can_third != 8'd0)
      choice = choice | count_choice(any_change && (state_in.can_third & from_change) == 8'd0, 1'b1,
                                     first_to_data[b0], first_to_delimiter[b0],
                                     first_to_ack[b0], first_dphase[b0]);

    // no bit sample
    if (!strobe[0])
      choice = choice | count_choice(any_change, 1'b0, 1'b0, start_state.delimiter, 1'b0,
                                     start_state.dphase);

    value[0] = cfg.switch_data;
    value[1] = cfg.switch_delimiter;
    value[2] = cfg.switch_ack;
    value[3] = cfg.data_bit_time;
    value[4] = cfg.bit_time;
    value[5] = cfg.half_delimiter;
    value[6] = half_d;
    value[7] = half_n;
    value[8] = state_in.cnt - 16'd8;
    phase_count = '0;
    for (int i = 0; i < 9; i++)
      if (choice[i])
        phase_count = phase_count | value[i];
  end

  // ---------------------------------------------------------------------------
  // Phase reference and wait count at the entry end
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [7:0]  last_at;
    logic        moved;
    logic        error_first;
    logic        error_second;
    logic        error_any;
    logic [7:0]  last_change;
    logic [7:0]  from_change;
    logic [2:0]  trail_at [8];
    logic [2:0]  trail_first;
    logic [2:0]  trail_second;
    logic        wait_plain;
    logic [2:0]  skew;

    last_at = strobe[1] ? strobe_at[1] : strobe_at[0];

    // Stages after an error still find bits as if the frame went on. Only the
    // first error counts, and in the wait only the mode and wait count matter.
    // A frame that ends on a dominant last EOF bit enters the same wait.
    error_first  = strobe[0] && bit_wait[0];
    error_second = strobe[1] && bit_wait[1];
    error_any    = error_first || error_second;
    last_change = '0;
    for (int i = 0; i < 8; i++)
      if (change[i])
        last_change = 8'(1 << i);
    from_change = last_change | after(last_change);

    // a change after the last bit sample restarts the phase
    moved = (change != 8'd0) && (((strobe_at[0] | strobe_at[1]) & from_change) == 8'd0);

    state_out         = next_state;
    state_out.prev[0] = again ? state_in.prev[0] : line[7];
    if (error_any) begin
      state_out.mode      = M_WAIT;
      state_out.dphase    = 1'b0;
      state_out.delimiter = 1'b0;
    end
    state_out.crc15   = crc15_now;
    state_out.crc17   = crc17_now;
    state_out.crc21   = crc21_now;
    state_out.can_crc_clear = third_begins;
    state_out.again         = again;
    state_out.can_third     = third_at;
    for (int k = 0; k < 2; k++) begin
      state_out.can_crc_reset[k]    = begins[k];
      state_out.can_crc_update15[k] = strobe[k] && update15[k];
      state_out.can_crc_update17[k] = strobe[k] && update17[k];
      state_out.can_crc_shift15[k]  = strobe[k] && shift15[k];
      state_out.can_crc_shift17[k]  = strobe[k] && shift17[k];
      state_out.can_crc_bits[k]     = bit_value[k];
    end

    // phase
    state_out.cnt = phase_count;
    if (moved)
      state_out.can_skew = 3'd7 - index(last_change);
    else if (last_at != 8'd0)
      state_out.can_skew = 3'd7 - index(last_at);
    else
      state_out.can_skew = state_in.can_skew;

    // Wait count from the error or the last low sample. The count is used in
    // the wait only, so it is loaded unless an all-high entry continues a wait.
    // The count after an error is found for every sample time, and the late
    // error only selects one.
    for (int p = 0; p < 8; p++)
      trail_at[p] = ((~line & after(8'(1 << p))) != 8'd0) ? since[2:0] : 3'(7 - p);
    trail_first  = '0;
    trail_second = '0;
    for (int p = 0; p < 8; p++) begin
      if (strobe_at[0][p])
        trail_first = trail_first | trail_at[p];
      if (strobe_at[1][p])
        trail_second = trail_second | trail_at[p];
    end
    if (start_state.mode == M_WAIT && line == 8'hFF)
      state_out.high_run = state_in.high_run - 20'd8 - 20'(state_in.can_skew);
    else
      state_out.high_run = cfg.char_time;

    // The wait without an error in this pass goes on unless a frame starts.
    // A second pass in the wait keeps what the first pass found.
    wait_plain = start_state.mode == M_WAIT && !begins[0] && !wait_left;
    if (second_pass && state_in.mode == M_WAIT) begin
      skew               = state_in.can_skew;
      state_out.mode     = M_WAIT;
      state_out.high_run = state_in.high_run;
    end else if (wait_plain) begin
      skew = (line != 8'hFF) ? since[2:0] : 3'd0;
    end else begin
      skew = state_out.can_skew;
    end
    for (int i = 0; i < 9; i++)
      state_out.can_long[i] = state_out.high_run > 20'(i);
    if (error_first)
      state_out.can_skew = trail_first;
    else if (error_second)
      state_out.can_skew = trail_second;
    else
      state_out.can_skew = skew;
  end

  // ---------------------------------------------------------------------------
  // Record fields, once per pass
  // ---------------------------------------------------------------------------
  // A frame start is found late in the pass, so its offset, identifier and
  // length are held in can_begun and can_start and taken over in the next
  // pass, long before the frame can end. The carry of the low offset bits
  // is added then too, and the data bytes are cleared, so a byte the frame
  // has not received reads as zero without a compare against seen. A field
  // that ends in a pass is likewise held in can_put and written in the next
  // pass, so the late field end selects 21 held bits instead of 87 record
  // bits. The frame that ends in a pass sees the writes of earlier passes.
  logic [20:0] start_off_now;
  logic [15:0] id_now;
  logic [6:0]  nbytes_now;
  logic [63:0] data_now;

  always_comb begin
    start_off_now = state_in.start_off;
    id_now        = state_in.id;
    nbytes_now    = state_in.nbytes;
    data_now      = state_in.data;
    if (state_in.can_put_id)
      id_now = {5'd0, state_in.can_put_value};
    if (state_in.can_put_length)
      nbytes_now = {3'd0, state_in.can_put_value[3:0]};
    for (int i = 0; i < 8; i++)
      if (state_in.can_put_byte[i])
        data_now[8*i +: 8] = state_in.can_put_value[7:0];
    if (state_in.can_begun) begin
      start_off_now = state_in.can_start;
      if (state_in.can_start_carry)
        start_off_now[20:3] = state_in.can_start[20:3] + 18'd1;
      id_now     = '0;
      nbytes_now = '0;
      data_now   = '0;
    end
  end

  // At most one field ends in a pass, so the identifier, length and data
  // byte take a single write, selected from the two stage values.
  always_comb begin
    logic [20:0] value      [2];
    logic [20:0] field;
    logic        plain      [2];
    logic        field_done [2];
    logic [20:0] end_value;
    logic        end_any;
    logic [7:0]  byte_lane;
    logic        begun_any;
    logic [7:0]  begun_last;
    logic [3:0]  begun_low;
    logic        only_first;
    logic        take_start;
    logic        take_frame;
    logic        take_first;
    logic        take_second;
    dec_state_t  last_state;

    plain[0] = strobe[0] && !ahead_stuffed[0];
    plain[1] = strobe[1] && !ahead_stuffed[1];

    // plain bits of the pass into the field register
    field = state_in.field;
    for (int k = 0; k < 2; k++) begin
      value[k]      = {field[19:0], bit_value[k]};
      field_done[k] = plain[k] && field_end[k];
      if (plain[k])
        field = value[k];
    end
    end_value = '0;
    end_any   = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (field_done[k]) begin
        end_value = value[k];
        end_any   = 1'b1;
      end
    end

    // data byte lane of this frame
    for (int i = 0; i < 8; i++) begin
      byte_lane[i]  = end_any && state_in.st == F_DATA && state_in.seen == 7'(i);
    end

    // frame that ends in this entry
    emit  = 1'b0;
    frame = '0;
    frame.start_off = state_in.straddle ? 21'd0 : start_off_now;
    frame.straddle  = state_in.straddle;
    frame.length    = nbytes_now;
    frame.id        = id_now;
    frame.flag      = state_in.flag;

    // No bit that ends an identifier, length or data byte can end the frame,
    // so a frame that ends in this pass takes a field of the pass only when
    // the field ends on the first bit and the frame on the second. The
    // record fields are therefore formed from the first bit alone.
    if (field_done[0] && state_in.st == F_DLC)
      frame.length = {3'd0, value[0][3:0]};
    if (field_done[0] && state_in.st == F_ID)
      frame.id = {5'd0, value[0][10:0]};
    for (int i = 0; i < 8; i++) begin
      if (field_done[0] && state_in.st == F_DATA && state_in.seen == 7'(i))
        frame.data[8*i +: 8] = value[0][7:0];
      else
        frame.data[8*i +: 8] = data_now[8*i +: 8];
    end
    for (int k = 1; k >= 0; k--) begin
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
    for (int k = 0; k < 2; k++) begin
      if (begins[k]) begin
        begun_any  = 1'b1;
        begun_last = start_at[k];
      end
    end
    if (third_begins) begin
      begun_any  = 1'b1;
      begun_last = third_start;
    end

    begun_low = '0;
    for (int i = 0; i < 8; i++)
      if (begun_last[i])
        begun_low = begun_low | ({1'b0, offset[2:0]} + 4'(i));

    // Control state after the last bit or frame start. Every outcome of the
    // pass has its own select term, so the late bit samples and frame starts
    // drive one level of selection instead of a chain of them. A frame start
    // sets every control field, so it is formed from the start state whatever
    // came before it in the pass.
    only_first  = strobe[0] && !strobe[1];
    take_start  = !strobe[0] && !begins[0];
    take_frame  = (!strobe[0] && begins[0]) || (only_first && begins[1]) || third_begins;
    take_first  = only_first && !begins[1];
    take_second = strobe[1] && !third_begins;
    last_state  = '0;
    if (take_start)
      last_state = last_state | start_state;
    if (take_frame)
      last_state = last_state | begin_frame(start_state);
    if (take_first)
      last_state = last_state | applied[0];
    if (take_second)
      last_state = last_state | applied[1];

    next_state             = state_in;
    next_state.mode        = last_state.mode;
    next_state.st          = last_state.st;
    next_state.count       = last_state.count;
    next_state.flag        = last_state.flag;
    next_state.dphase      = last_state.dphase;
    next_state.delimiter   = last_state.delimiter;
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
    next_state.can_last    = last_state.can_last;
    next_state.can_miss    = last_state.can_miss;
    if (wait_left)
      next_state.mode = M_IDLE;
    next_state.field = field;

    // A field that ends before a frame start in this pass is cleared in the next.
    next_state.start_off       = start_off_now;
    next_state.id              = id_now;
    next_state.nbytes          = nbytes_now;
    next_state.data            = data_now;
    next_state.can_put_id      = end_any && state_in.st == F_ID;
    next_state.can_put_length  = end_any && state_in.st == F_DLC;
    next_state.can_put_byte    = byte_lane;
    next_state.can_put_value   = end_value[10:0];
    next_state.can_begun       = begun_any;
    next_state.can_start       = {offset[20:3], begun_low[2:0]};
    next_state.can_start_carry = begun_low[3];
    if (begun_any)
      next_state.straddle = 1'b0;
  end

endmodule
