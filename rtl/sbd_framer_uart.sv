// -----------------------------------------------------------------------------
// sbd_framer_uart.sv : UART framer over one buffer entry (interface 6.2)
// -----------------------------------------------------------------------------
// States follow the interface rules: idle, wait (for one character time of
// high level after a low stop bit), between (characters of a message), start,
// data, parity and stop. The state steps over events, not samples: bit
// strobes, falling edges and the end of a long high run. Bit times are four
// samples or more, so an entry holds at most three strobes and the character
// in progress at its start can finish in it, but a character that begins in
// it cannot. The entry is therefore taken in two parts. The first finishes
// the incoming character, or the incoming wait or between state. The second
// watches the idle line for start bits from the sample where the first part
// left it. Every possible outcome of the second part depends on the line
// alone and is formed for each resume point ahead of the state.

module sbd_framer_uart
  import sbd_pkg::*;
(
  input  lane_cfg_t   cfg,
  input  dec_state_t  state_in,
  input  logic [7:0]  line,
  input  logic [7:0]  hold,        // sample before the synchronization point
  input  logic [20:0] offset,      // offset of sample time 0 of the entry
  output dec_state_t  state_out,
  output logic        emit,
  output frame_t      frame
);

  localparam logic [2:0] S_IDLE    = 3'd0;
  localparam logic [2:0] S_WAIT    = 3'd1;
  localparam logic [2:0] S_BETWEEN = 3'd2;
  localparam logic [2:0] S_START   = 3'd3;
  localparam logic [2:0] S_DATA    = 3'd4;
  localparam logic [2:0] S_PARITY  = 3'd5;
  localparam logic [2:0] S_STOP    = 3'd6;

  // ---------------------------------------------------------------------------
  // Position vectors, bit i for sample time i
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] beyond(input logic [7:0] v);
    logic [7:0] r;
    for (int i = 0; i < 8; i++)
      r[i] = (v & ((8'd1 << i) - 8'd1)) != 8'd0;
    return r;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] v);
    return v & ~beyond(v);
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] v);
    logic [7:0] r;
    for (int i = 0; i < 8; i++)
      r[i] = v[i] && ((v >> (i + 1)) == 8'd0);
    return r;
  endfunction

  // Bit recovery
  logic [7:0]  change;
  logic [7:0]  strobe_first;
  logic [7:0]  strobe_second;
  logic [7:0]  strobe_edge;
  logic [7:0]  long_high;
  logic [15:0] cnt_next;
  logic        cnt_on_next;
  logic [19:0] high_left_next;

  sbd_bit_recovery u_recovery (
    .line           (line),
    .prev           (state_in.prev[0]),
    .cnt_in         (state_in.cnt),
    .cnt_on_in      (state_in.cnt_on),
    .high_left_in   (state_in.high_run),
    .bit_time       (cfg.bit_time),
    .long_time      (cfg.char_time),
    .change         (change),
    .strobe_first   (strobe_first),
    .strobe_second  (strobe_second),
    .strobe_edge    (strobe_edge),
    .long_high      (long_high),
    .cnt_out        (cnt_next),
    .cnt_on_out     (cnt_on_next),
    .high_left_out  (high_left_next)
  );

  logic [7:0] fall;

  assign fall = change & ~line;

  // ---------------------------------------------------------------------------
  // Held samples
  // ---------------------------------------------------------------------------
  // The lane holds a prefix of the entry, so the framer is idle from the
  // sample after the last held one.
  logic       held;
  logic [7:0] live;
  logic [8:0] resume_held;

  assign held = hold != 8'd0;

  always_comb begin
    resume_held[0] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      live[i]            = (hold >> i) == 8'd0;
      resume_held[i + 1] = hold[i] && ((hold >> (i + 1)) == 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Start bits on the idle line, for every resume point
  // ---------------------------------------------------------------------------
  // A falling edge opens a start bit, and the next strobe confirms it (low)
  // or drops it (high). Falling edges inside an open start bit are ignored,
  // so only the first edge after a strobe can begin a frame. From a start
  // bit confirmed in the entry at most one data bit is sampled in it.
  typedef struct packed {
    logic       begins;
    logic [7:0] begin_at;
    logic       confirmed;
    logic       pending;
    logic       first_bit;
    logic       first_level;
  } restart_t;

  logic [7:0] fall_live;
  logic [7:0] open;
  logic [7:0] confirm;
  logic [7:0] edge_first;
  logic [7:0] closes_low;
  logic [7:0] last_begin;
  logic [7:0] strobe_later;
  logic [7:0] level_later;
  logic [7:0] tail_fall;
  restart_t   restart [9];

  assign fall_live = fall & live;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      open[p]       = 1'b0;
      closes_low[p] = 1'b0;
      level_later[p] = 1'b0;
      for (int c = 0; c < p; c++) begin
        logic unsampled;
        unsampled = fall_live[c];
        for (int m = c + 1; m < p; m++)
          unsampled = unsampled && !strobe_edge[m];
        open[p] = open[p] || unsampled;
      end
      for (int n = p + 1; n < 8; n++) begin
        logic next_strobe;
        next_strobe = strobe_edge[n];
        for (int m = p + 1; m < n; m++)
          next_strobe = next_strobe && !strobe_edge[m];
        closes_low[p]  = closes_low[p] || (next_strobe && !line[n]);
        level_later[p] = level_later[p] || (next_strobe && line[n]);
      end
      strobe_later[p] = (strobe_edge >> (p + 1)) != 8'd0;
    end
  end

  assign confirm    = strobe_edge & ~line & open;
  assign edge_first = fall_live & ~open;
  assign tail_fall  = fall_live & ~strobe_later;

  // The frame begins at the first start bit that is confirmed or not sampled
  always_comb begin
    for (int c = 0; c < 8; c++)
      last_begin[c] = edge_first[c] && (closes_low[c] || ((edge_first >> (c + 1)) == 8'd0));
  end

  always_comb begin
    for (int q = 0; q <= 8; q++) begin
      logic [7:0] region;
      logic [7:0] confirm_at;
      region     = 8'hFF << q;
      confirm_at = lowest(confirm & region);

      restart[q].begins      = (fall_live & region) != 8'd0;
      restart[q].begin_at    = lowest(last_begin & region);
      restart[q].confirmed   = (confirm & region) != 8'd0;
      restart[q].pending     = ((confirm & region) == 8'd0) && ((tail_fall & region) != 8'd0);
      restart[q].first_bit   = (confirm_at & strobe_later) != 8'd0;
      restart[q].first_level = (confirm_at & level_later) != 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Incoming character
  // ---------------------------------------------------------------------------
  // Bits are numbered from the start bit (0) to the stop bit (9, or 10 with
  // parity); strobe k of the entry samples bit index + k - 1.
  logic       in_char;
  logic [3:0] bit_index;
  logic [3:0] stop_index;
  logic [7:0] edge_rank [1:3];
  logic [3:1] edge_found;
  logic [3:1] edge_level;
  logic       carried_one;
  logic       carried_two;
  logic [7:0] rank [1:3];
  logic [3:1] found;
  logic [3:1] level;
  logic [3:1] data_role;
  logic [3:1] parity_role;
  logic [3:1] stop_role;
  logic       false_start;
  logic       stop_seen;
  logic       stop_level;
  logic [7:0] exit_at;
  logic [7:0] shift_char;
  logic       ce_char;
  logic [2:0] st_char;
  logic [3:0] count_char;

  assign stop_index = cfg.parity ? 4'd10 : 4'd9;

  // Strobes after a change, in order
  always_comb begin
    logic [7:0] none_before;
    logic [7:0] one_before;
    logic [7:0] two_before;
    for (int i = 0; i < 8; i++) begin
      none_before[i] = (strobe_edge & ((8'd1 << i) - 8'd1)) == 8'd0;
      one_before[i]  = 1'b0;
      two_before[i]  = 1'b0;
      for (int j = 0; j < i; j++) begin
        logic alone;
        alone = strobe_edge[j];
        for (int m = j + 1; m < i; m++)
          alone = alone && !strobe_edge[m];
        one_before[i] = one_before[i] || (alone && none_before[j]);
      end
      for (int j = 0; j < i; j++) begin
        logic alone;
        alone = strobe_edge[j];
        for (int m = j + 1; m < i; m++)
          alone = alone && !strobe_edge[m];
        two_before[i] = two_before[i] || (alone && one_before[j]);
      end
    end
    edge_rank[1] = strobe_edge & none_before;
    edge_rank[2] = strobe_edge & one_before;
    edge_rank[3] = strobe_edge & two_before;
    for (int k = 1; k <= 3; k++) begin
      edge_found[k] = edge_rank[k] != 8'd0;
      edge_level[k] = (edge_rank[k] & line) != 8'd0;
    end
  end

  // All strobes in order. The carried ones come before the first change, so
  // they lead, and the line there still shows the previous level.
  assign carried_one = strobe_first != 8'd0;
  assign carried_two = strobe_second != 8'd0;

  always_comb begin
    if (carried_two) begin
      rank  = '{strobe_first, strobe_second, edge_rank[1]};
      found = {edge_found[1], 2'b11};
      level = {edge_level[1], {2{state_in.prev[0]}}};
    end else if (carried_one) begin
      rank  = '{strobe_first, edge_rank[1], edge_rank[2]};
      found = {edge_found[2:1], 1'b1};
      level = {edge_level[2:1], state_in.prev[0]};
    end else begin
      rank  = edge_rank;
      found = edge_found;
      level = edge_level;
    end
  end

  always_comb begin
    in_char = !held;
    unique case (state_in.st[2:0])
      S_START:  bit_index = 4'd0;
      S_DATA:   bit_index = state_in.count[3:0] + 4'd1;
      S_PARITY: bit_index = 4'd9;
      S_STOP:   bit_index = stop_index;
      default: begin
        bit_index = 4'd0;
        in_char   = 1'b0;
      end
    endcase

    for (int k = 1; k <= 3; k++) begin
      logic [3:0] sampled;
      sampled        = bit_index + 4'(k - 1);
      data_role[k]   = in_char && found[k] && (sampled >= 4'd1) && (sampled <= 4'd8);
      parity_role[k] = in_char && found[k] && cfg.parity && (sampled == 4'd9);
      stop_role[k]   = in_char && found[k] && (sampled == stop_index);
    end

    // A start bit sampled high drops the character
    false_start = in_char && found[1] && (bit_index == 4'd0) && level[1];
    if (false_start)
      data_role = '0;

    stop_seen  = stop_role != '0;
    stop_level = (stop_role & level) != '0;
    exit_at    = (false_start || stop_role[1]) ? rank[1] : 8'd0;
    if (stop_role[2])
      exit_at = rank[2];
    if (stop_role[3])
      exit_at = rank[3];

    shift_char = state_in.field[7:0];
    for (int k = 1; k <= 3; k++)
      if (data_role[k])
        shift_char = {level[k], shift_char[7:1]};
    ce_char = state_in.ce;
    if ((parity_role != '0) && ((^shift_char ^ ((parity_role & level) != '0)) != cfg.odd))
      ce_char = 1'b1;
  end

  // Character still open at the end of the entry
  always_comb begin
    logic [3:0] reached;
    reached = bit_index + 4'(found[1]) + 4'(found[2]) + 4'(found[3]);
    if (reached == 4'd0)
      st_char = S_START;
    else if (reached <= 4'd8)
      st_char = S_DATA;
    else if (cfg.parity && (reached == 4'd9))
      st_char = S_PARITY;
    else
      st_char = S_STOP;
    count_char = state_in.count[3:0];
    if ((data_role != '0) || (in_char && found[1] && (bit_index == 4'd0) && !false_start))
      count_char = (reached > 4'd9) ? 4'd8 : reached - 4'd1;
  end

  // ---------------------------------------------------------------------------
  // Incoming state and resume point
  // ---------------------------------------------------------------------------
  logic [7:0] long_first;
  logic [7:0] long_after_stop;
  logic       watch;          // looking for start bits from the resume point
  logic       watch_idle;     // IDLE while watching, else BETWEEN
  logic [8:0] resume;
  logic       store;
  logic       done;
  logic       done_fe;
  logic       done_after_stop;

  assign long_first      = lowest(long_high);
  assign long_after_stop = lowest(long_high & beyond(exit_at));

  always_comb begin
    watch           = 1'b0;
    watch_idle      = 1'b1;
    resume          = 9'd1;
    store           = 1'b0;
    done            = 1'b0;
    done_fe         = 1'b0;
    done_after_stop = 1'b0;
    if (held) begin
      watch  = 1'b1;
      resume = resume_held;
    end else if (in_char) begin
      if (false_start) begin
        watch      = 1'b1;
        watch_idle = state_in.nbytes[3:0] == 4'd0;
        resume     = {exit_at, 1'b0};
      end else if (stop_seen) begin
        store = 1'b1;
        if (!stop_level) begin
          done            = 1'b1;
          done_fe         = 1'b1;
          done_after_stop = 1'b1;
        end else if (state_in.nbytes[3:0] == 4'd7) begin
          watch           = 1'b1;
          done            = 1'b1;
          done_after_stop = 1'b1;
          resume          = {exit_at, 1'b0};
        end else if (long_after_stop != 8'd0) begin
          watch           = 1'b1;
          done            = 1'b1;
          done_after_stop = 1'b1;
          resume          = {long_after_stop, 1'b0};
        end else begin
          watch      = 1'b1;
          watch_idle = 1'b0;
          resume     = {exit_at, 1'b0};
        end
      end
    end else begin
      unique case (state_in.st[2:0])
        S_WAIT: begin
          watch  = long_first != 8'd0;
          resume = {long_first, 1'b0};
        end
        S_BETWEEN: begin
          watch = 1'b1;
          if (long_first != 8'd0) begin
            done   = 1'b1;
            resume = {long_first, 1'b0};
          end else begin
            watch_idle = 1'b0;
          end
        end
        default: begin
          watch = 1'b1;
        end
      endcase
    end
  end

  // Outcome at the resume point
  restart_t after;

  always_comb begin
    after = '0;
    for (int q = 0; q <= 8; q++)
      if (resume[q])
        after = after | restart[q];
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  logic       begin_seen;
  logic [7:0] shift_base;
  logic [3:0] nbytes_stored;
  logic [2:0] st;
  logic [3:0] count;
  logic [7:0] shift;

  assign begin_seen    = watch && watch_idle && after.begins;
  assign shift_base    = in_char ? shift_char : state_in.field[7:0];
  assign nbytes_stored = state_in.nbytes[3:0] + 4'(store);

  always_comb begin
    count = in_char ? count_char : state_in.count[3:0];
    shift = shift_base;
    if (!watch)
      st = (done_fe || (state_in.st[2:0] == S_WAIT && !in_char)) ? S_WAIT : st_char;
    else if (after.confirmed) begin
      st    = S_DATA;
      count = {3'd0, after.first_bit};
      if (after.first_bit)
        shift = {after.first_level, shift[7:1]};
    end else if (after.pending)
      st = S_START;
    else
      st = watch_idle ? S_IDLE : S_BETWEEN;
  end

  // ---------------------------------------------------------------------------
  // Record and wide fields, once per entry
  // ---------------------------------------------------------------------------
  logic [17:0] offset_upper_more;
  logic [20:0] begin_offset;
  logic [63:0] data_stored;

  assign offset_upper_more = offset[20:3] + 18'd1;
  assign data_stored       = put_byte(state_in.data, {3'd0, state_in.nbytes[3:0]}, shift_char);

  always_comb begin
    begin_offset = '0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] low;
      low = {1'b0, offset[2:0]} + 4'(i);
      if (after.begin_at[i])
        begin_offset = begin_offset | {low[3] ? offset_upper_more : offset[20:3], low[2:0]};
    end
  end

  always_comb begin
    dec_state_t s;
    emit  = done;
    frame = '0;
    if (done) begin
      frame.start_off = state_in.straddle ? 21'd0 : state_in.start_off;
      frame.straddle  = state_in.straddle;
      frame.length    = {3'd0, done_after_stop ? nbytes_stored : state_in.nbytes[3:0]};
      frame.ce        = done_after_stop ? ce_char : state_in.ce;
      frame.fe        = done_fe;
      frame.data      = store ? data_stored : state_in.data;
    end

    s = state_in;
    if (begin_seen) begin
      s.start_off = begin_offset;
      s.straddle  = 1'b0;
      s.data      = '0;
      s.nbytes    = '0;
      s.ce        = 1'b0;
    end else begin
      if (store)
        s.data = data_stored;
      s.nbytes = {3'd0, nbytes_stored};
      s.ce     = in_char ? ce_char : state_in.ce;
    end
    s.st       = {2'd0, st};
    s.count    = {1'b0, count};
    s.field    = {state_in.field[20:8], shift};
    s.prev[0]  = line[7];
    s.cnt      = cnt_next;
    s.cnt_on   = cnt_on_next;
    s.high_run = high_left_next;
    state_out  = s;
  end

endmodule
