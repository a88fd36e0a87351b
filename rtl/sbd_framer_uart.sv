// -----------------------------------------------------------------------------
// sbd_framer_uart.sv : UART framer over one buffer entry (interface 6.2)
// -----------------------------------------------------------------------------
// States follow the interface rules: idle, wait (for one character time of
// high level after a low stop bit), between (characters of a message), start,
// data, parity and stop. The state steps over events, not samples. With bit
// times of four samples or more an entry holds at most three strobes, so the
// character open at its start can end in it, but one that begins in it
// cannot. The first part of the entry finishes the incoming character, wait
// or between state. The second watches the idle line for start bits from
// where the first part left it; its outcomes depend on the line alone and
// are formed for every possible resume point ahead of the state.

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
  function automatic logic [7:0] below(input int i);
    return (8'd1 << i) - 8'd1;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] v);
    logic [7:0] r;
    for (int i = 0; i < 8; i++)
      r[i] = v[i] && ((v & below(i)) == 8'd0);
    return r;
  endfunction

  // Bit recovery
  logic [7:0]  change;
  logic [7:0]  strobe_first;
  logic [7:0]  strobe_second;
  logic [7:0]  strobe_edge;
  logic [7:0]  settled;
  logic [7:0]  settled_twice;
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
    .settled        (settled),
    .settled_twice  (settled_twice),
    .long_high      (long_high),
    .cnt_out        (cnt_next),
    .cnt_on_out     (cnt_on_next),
    .high_left_out  (high_left_next)
  );

  // Held samples. The lane holds a prefix of the entry, so the framer is
  // idle from the sample after the last held one.
  logic       held;
  logic [7:0] live;
  logic [7:0] fall;

  assign held = hold != 8'd0;

  always_comb begin
    for (int i = 0; i < 8; i++)
      live[i] = (hold >> i) == 8'd0;
  end

  assign fall = change & ~line & live;

  // ---------------------------------------------------------------------------
  // Start bits on the idle line
  // ---------------------------------------------------------------------------
  // A falling edge opens a start bit and the first settled change after it
  // decides it: a fall confirms, a rise drops. The next falling edge opens
  // another, and edges inside an open start bit are ignored. When every start
  // bit of the entry is dropped no begin position is found; the frame start
  // is then loaded with a dummy, which is harmless because it is loaded again
  // before any record.
  typedef struct packed {
    logic [7:0] begin_at;
    logic       confirmed;
    logic       pending;
    logic       first_bit;
    logic       first_level;
  } restart_t;

  logic [7:0] fall_settled;
  logic [7:0] dropped;         // the next settled change is a rise
  logic [7:0] undecided;       // no settled change follows
  logic [7:0] data_later;      // a second strobe follows the position
  logic [7:0] data_level;
  restart_t   restart [8];

  assign fall_settled = settled & fall;

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      dropped[f]   = 1'b0;
      undecided[f] = (settled >> f) == 8'd0;
      for (int e = f; e < 8; e++)
        dropped[f] = dropped[f] ||
                     (settled[e] && line[e] && ((settled & below(e) & ~below(f)) == 8'd0));
    end
  end

  // The second strobe after a settled change is its own next one when T is
  // 4 or 5, else the first strobe of the next settled change
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      data_later[e] = settled_twice[e] || ((settled >> (e + 1)) != 8'd0);
      data_level[e] = settled_twice[e] && line[e];
      for (int n = e + 1; n < 8; n++)
        if (settled[n] && ((settled & below(n) & ~below(e + 1)) == 8'd0) && !settled_twice[e])
          data_level[e] = line[n];
    end
  end

  function automatic restart_t restart_from(input logic [7:0] region);
    restart_t   r;
    logic [7:0] falls;
    logic [7:0] confirm_at;
    falls         = fall & region;
    confirm_at    = lowest(fall_settled & region);
    r.begin_at    = lowest(falls & ~dropped);
    r.confirmed   = confirm_at != 8'd0;
    r.pending     = !r.confirmed && ((falls & undecided) != 8'd0);
    r.first_bit   = (confirm_at & data_later) != 8'd0;
    r.first_level = (confirm_at & data_level) != 8'd0;
    return r;
  endfunction

  // Outcomes from sample 0 and from after each strobe, which is at sample 2
  // or later
  restart_t restart_line;

  assign restart_line = restart_from(8'hFF);

  always_comb begin
    restart[0] = '0;
    restart[1] = '0;
    for (int x = 2; x < 8; x++)
      restart[x] = restart_from(8'hFE << x);
  end

  // ---------------------------------------------------------------------------
  // Strobes in order
  // ---------------------------------------------------------------------------
  // The strobes carried from the incoming count come before the first change,
  // where the line still shows the previous level, so they lead. The strobes
  // after a change depend on the line alone; the first of them is at sample 2
  // or later, so at most two fit in the entry.
  logic [7:0] edge_rank [1:2];
  logic [2:1] edge_found;
  logic [2:1] edge_level;
  logic [2:1] edge_calm;
  restart_t   edge_restart [1:2];
  logic [7:0] calm_after;      // no low sample up to the next position
  logic       long_any;

  assign edge_rank[1] = lowest(strobe_edge);
  assign edge_rank[2] = strobe_edge & ~edge_rank[1];

  // A high run that ends after a stop strobe needs every sample up to the
  // one after the strobe high
  assign long_any = long_high != 8'd0;

  always_comb begin
    for (int x = 0; x < 8; x++)
      calm_after[x] = (x < 7) && ((~line & below(x + 2)) == 8'd0);
    for (int j = 1; j <= 2; j++) begin
      edge_found[j]   = (settled != 8'd0) && (edge_rank[j] != 8'd0);
      edge_level[j]   = (edge_rank[j] & line) != 8'd0;
      edge_calm[j]    = (edge_rank[j] & calm_after) != 8'd0;
      edge_restart[j] = '0;
      for (int x = 0; x < 8; x++)
        if (edge_rank[j][x])
          edge_restart[j] = edge_restart[j] | restart[x];
      edge_restart[j].first_bit   = 1'b0;
      edge_restart[j].first_level = 1'b0;
    end
  end

  // Rank k of the entry: a carried strobe, or a strobe after a change
  logic       carried_one;
  logic       carried_two;
  logic [3:1] found;
  logic [3:1] level;
  logic [3:1] carried;
  logic [3:1] calm;
  logic [2:1] edge_of [1:3];

  assign carried_one = strobe_first != 8'd0;
  assign carried_two = strobe_second != 8'd0;

  always_comb begin
    logic first_calm;
    logic second_calm;
    first_calm  = (strobe_first & calm_after) != 8'd0;
    second_calm = (strobe_second & calm_after) != 8'd0;
    if (carried_two) begin
      found   = {edge_found[1], 2'b11};
      level   = {edge_level[1], {2{state_in.prev[0]}}};
      carried = 3'b011;
      calm    = {edge_calm[1], second_calm, first_calm};
      edge_of = '{2'b00, 2'b00, 2'b01};
    end else if (carried_one) begin
      found   = {edge_found, 1'b1};
      level   = {edge_level, state_in.prev[0]};
      carried = 3'b001;
      calm    = {edge_calm, first_calm};
      edge_of = '{2'b00, 2'b01, 2'b10};
    end else begin
      found   = {1'b0, edge_found};
      level   = {1'b0, edge_level};
      carried = 3'b000;
      calm    = {1'b0, edge_calm};
      edge_of = '{2'b01, 2'b10, 2'b00};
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
  logic [3:1] data_role;
  logic [3:1] parity_role;
  logic [3:1] stop_role;
  logic [3:1] exit_role;
  logic       false_start;
  logic       stop_seen;
  logic       stop_level;
  logic       stop_long;
  logic [7:0] shift_char;
  logic [7:0] store_byte;
  logic       ce_char;
  logic [2:0] st_char;
  logic [3:0] count_char;

  assign stop_index = cfg.parity ? 4'd10 : 4'd9;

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

    exit_role  = stop_role | {2'b00, false_start};
    stop_seen  = stop_role != '0;
    stop_level = (stop_role & level) != '0;
    stop_long  = long_any && ((stop_role & calm) != '0);

    // Data bits come from ranks 1 to 3, or 2 and 3 after a start bit
    unique case (data_role)
      3'b001:  shift_char = {level[1], state_in.field[7:1]};
      3'b011:  shift_char = {level[2], level[1], state_in.field[7:2]};
      3'b111:  shift_char = {level[3], level[2], level[1], state_in.field[7:3]};
      3'b010:  shift_char = {level[2], state_in.field[7:1]};
      3'b110:  shift_char = {level[3], level[2], state_in.field[7:2]};
      default: shift_char = state_in.field[7:0];
    endcase
    // The strobes ahead of a parity strobe are all data bits
    ce_char = state_in.ce;
    for (int k = 1; k <= 3; k++) begin
      logic sum;
      sum = ^(state_in.field[7:0] >> (k - 1));
      for (int m = 1; m <= k; m++)
        sum = sum ^ level[m];
      if (parity_role[k] && (sum != cfg.odd))
        ce_char = 1'b1;
    end

    // Byte at a stop strobe, after the data bits still missing
    unique case (bit_index)
      4'd7:    store_byte = {level[2], level[1], state_in.field[7:2]};
      4'd8:    store_byte = {level[1], state_in.field[7:1]};
      default: store_byte = state_in.field[7:0];
    endcase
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
  // Incoming state and where the idle line is watched from
  // ---------------------------------------------------------------------------
  // Watching starts at sample 0 when no falling edge can lie before the
  // point where the first part ends: after held samples (their edges are not
  // live), after a long high run, or after a carried strobe.
  logic       watch;
  logic       watch_idle;      // IDLE while watching, else BETWEEN
  logic       from_line;       // watch the line from sample 0
  logic [2:1] from_edge;       // watch from the strobe after a change
  logic       store;
  logic       done;
  logic       done_fe;

  always_comb begin
    logic [2:1] exit_edge;
    exit_edge = '0;
    for (int k = 1; k <= 3; k++)
      if (exit_role[k] && !carried[k])
        exit_edge = exit_edge | edge_of[k];

    watch      = 1'b1;
    watch_idle = 1'b1;
    from_line  = 1'b1;
    from_edge  = '0;
    store      = 1'b0;
    done       = 1'b0;
    done_fe    = 1'b0;
    if (held) begin
      from_line = 1'b1;
    end else if (in_char) begin
      from_line = (exit_role & carried) != '0;
      from_edge = exit_edge;
      if (false_start) begin
        watch_idle = state_in.nbytes[3:0] == 4'd0;
      end else if (stop_seen) begin
        store = 1'b1;
        if (!stop_level) begin
          watch   = 1'b0;
          done    = 1'b1;
          done_fe = 1'b1;
        end else if (state_in.nbytes[3:0] == 4'd7) begin
          done = 1'b1;
        end else if (stop_long) begin
          done      = 1'b1;
          from_line = 1'b1;
          from_edge = '0;
        end else begin
          watch_idle = 1'b0;
        end
      end else begin
        watch = 1'b0;
      end
    end else begin
      unique case (state_in.st[2:0])
        S_WAIT: begin
          watch = long_any;
        end
        S_BETWEEN: begin
          if (long_any)
            done = 1'b1;
          else
            watch_idle = 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // Outcome of the watch
  restart_t after;

  always_comb begin
    after = from_line ? restart_line : '0;
    for (int j = 1; j <= 2; j++)
      if (from_edge[j])
        after = after | edge_restart[j];
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  logic [7:0] shift_base;
  logic [3:0] nbytes_stored;
  logic [2:0] st;
  logic [3:0] count;
  logic [7:0] shift;

  assign shift_base    = in_char ? shift_char : state_in.field[7:0];
  assign nbytes_stored = state_in.nbytes[3:0] + 4'(store);

  always_comb begin
    count = in_char ? count_char : state_in.count[3:0];
    shift = shift_base;
    if (!watch)
      st = (in_char && !done_fe) ? st_char : S_WAIT;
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
  // The data bytes are not cleared when a frame begins. Bytes at and above
  // the character count are masked in the record instead, which keeps the
  // late begin decision off the 64 data bits. The frame output is only
  // valid with emit.
  logic [17:0] offset_upper_more;
  logic [20:0] line_offset;
  logic [20:0] edge_offset [1:2];
  logic [20:0] begin_offset;
  logic [63:0] data_stored;
  logic [63:0] data_valid;

  assign offset_upper_more = offset[20:3] + 18'd1;

  // Offset of a begin position: the upper part stepped by the carry out of
  // the low three bits
  function automatic logic [20:0] offset_of(input logic [7:0] position);
    logic [3:0] low;
    low = '0;
    for (int i = 0; i < 8; i++)
      if (position[i])
        low = low | ({1'b0, offset[2:0]} + 4'(i));
    return {low[3] ? offset_upper_more : offset[20:3], low[2:0]};
  endfunction

  always_comb begin
    line_offset = offset_of(restart_line.begin_at);
    for (int j = 1; j <= 2; j++)
      edge_offset[j] = offset_of(edge_restart[j].begin_at);
    begin_offset = from_line ? line_offset : '0;
    for (int j = 1; j <= 2; j++)
      if (from_edge[j])
        begin_offset = begin_offset | edge_offset[j];
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic stored_here;
      stored_here           = store && (state_in.nbytes[3:0] == 4'(i));
      data_stored[8*i +: 8] = stored_here ? store_byte : state_in.data[8*i +: 8];
      data_valid[8*i +: 8]  = ((state_in.nbytes[3:0] > 4'(i)) || stored_here) ? 8'hFF : 8'h00;
    end
  end

  always_comb begin
    dec_state_t s;
    emit            = done;
    frame           = '0;
    frame.start_off = state_in.straddle ? 21'd0 : state_in.start_off;
    frame.straddle  = state_in.straddle;
    frame.length    = {3'd0, nbytes_stored};
    frame.ce        = in_char ? ce_char : state_in.ce;
    frame.fe        = done_fe;
    frame.data      = data_stored & data_valid;

    // Once the idle line is watched, these fields count only if a frame
    // begins, so they are loaded without waiting for that decision
    s      = state_in;
    s.data = data_stored;
    if (watch && watch_idle) begin
      s.start_off = begin_offset;
      s.straddle  = 1'b0;
      s.nbytes    = '0;
      s.ce        = 1'b0;
    end else begin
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
