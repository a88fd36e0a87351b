// -----------------------------------------------------------------------------
// sbd_framer_canfd.sv : CAN FD framer over one buffer entry (interface 6.5)
// -----------------------------------------------------------------------------
// Bit times are four samples or more, so an entry holds at most two bit
// samples, at least four sample times apart. The entry is taken in three
// stretches: sample times 0 to 3 up to the first bit sample, from there up to
// the second, and the rest. In each stretch a small sample loop follows the
// line (bit phase, high-level run, start of frame, end of the wait) with no
// wide arithmetic inside; each bit is then applied by one sbd_canfd_bit,
// which may switch the bit time. Lane channel 0 is the bus, dominant low.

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

  localparam logic [1:0] RefIn   = 2'd0;
  localparam logic [1:0] RefHalf = 2'd1;
  localparam logic [1:0] RefFull = 2'd2;

  // Small state of the sample loop
  typedef struct packed {
    logic       prev;
    logic [1:0] mode;
    logic       on;
    logic [1:0] ref_sel;
    logic [3:0] k;        // samples since the phase reference
    logic       no_low;   // no low sample in this stretch
    logic [3:0] since;    // samples since the last low one
    logic [3:0] n;        // samples in this stretch
  } follow_t;

  typedef struct packed {
    follow_t    f;
    logic       found;
    logic [2:0] pos;
    logic       begun;
    logic [2:0] begin_at;
  } stretch_t;

  function automatic logic meets(input logic [15:0] ref_value, input logic [3:0] k);
    return (ref_value[15:4] == 12'd0) && (ref_value[3:0] == k);
  endfunction

  function automatic follow_t start_follow(input dec_state_t s);
    follow_t f;
    f.prev    = s.prev[0];
    f.mode    = s.mode;
    f.on      = s.cnt_on;
    f.ref_sel = RefIn;
    f.k       = 4'd0;
    f.no_low  = 1'b1;
    f.since   = 4'd0;
    f.n       = 4'd0;
    return f;
  endfunction

  // Samples lo to last (first to last bound the loop), stopping after the first bit sample inside a frame when
  // stop is set.
  function automatic stretch_t follow(input dec_state_t s, input lane_cfg_t c,
                                      input logic [7:0] ln, input logic [7:0] hd,
                                      input logic [3:0] lo, input int first, input int last,
                                      input logic stop);
    stretch_t           r;
    logic [15:0]        t;
    logic [15:0]        h;
    logic signed [21:0] need;
    r.f        = start_follow(s);
    r.found    = 1'b0;
    r.pos      = 3'd0;
    r.begun    = 1'b0;
    r.begin_at = 3'd0;
    t          = s.dphase ? c.data_bit_time : c.bit_time;
    h          = t >> 1;
    need       = $signed({2'b00, c.char_time}) - $signed({2'b00, s.high_run});
    for (int i = first; i <= last; i++) begin
      if (4'(i) >= lo && !r.found) begin
        logic change;
        logic hit;
        logic strobe;
        change    = ln[i] != r.f.prev;
        r.f.prev  = ln[i];
        r.f.k     = r.f.k + 4'd1;
        r.f.n     = r.f.n + 4'd1;
        unique case (r.f.ref_sel)
          RefIn:   hit = meets(s.cnt, r.f.k);
          RefHalf: hit = meets(h, r.f.k);
          default: hit = meets(t, r.f.k);
        endcase
        strobe = 1'b0;
        if (change) begin
          r.f.ref_sel = RefHalf;
          r.f.k       = 4'd0;
          r.f.on      = 1'b1;
        end else if (r.f.on && hit) begin
          strobe      = 1'b1;
          r.f.ref_sel = RefFull;
          r.f.k       = 4'd0;
        end
        if (ln[i])
          r.f.since = r.f.since + 4'd1;
        else begin
          r.f.no_low = 1'b0;
          r.f.since  = 4'd0;
        end
        if (hd[i]) begin
          r.f.mode = M_IDLE;
        end else begin
          unique case (r.f.mode)
            M_IDLE: begin
              if (change && !ln[i]) begin
                r.f.mode   = M_FRAME;
                r.begun    = 1'b1;
                r.begin_at = 3'(i);
              end
            end
            M_WAIT: begin
              if (r.f.no_low && need <= $signed({18'd0, r.f.n}))
                r.f.mode = M_IDLE;
            end
            default: begin
              if (strobe && stop) begin
                r.found = 1'b1;
                r.pos   = 3'(i);
              end
            end
          endcase
        end
      end
    end
    return r;
  endfunction

  // The stretch's result written back into the decoder state; a frame that
  // began in the stretch gets its fields cleared here.
  function automatic dec_state_t settle(input dec_state_t s_in, input stretch_t r,
                                        input lane_cfg_t c, input logic [20:0] off);
    dec_state_t  s;
    logic [15:0] t;
    logic [15:0] v;
    s = s_in;
    t = s_in.dphase ? c.data_bit_time : c.bit_time;
    unique case (r.f.ref_sel)
      RefIn:   v = s_in.cnt;
      RefHalf: v = t >> 1;
      default: v = t;
    endcase
    s.cnt     = v - 16'(r.f.k);
    s.cnt_on  = r.f.on;
    s.prev[0] = r.f.prev;
    s.mode    = r.f.mode;
    if (r.f.no_low)
      s.high_run = (s_in.high_run > (20'hFFFFF - 20'(r.f.n))) ? 20'hFFFFF
                                                              : s_in.high_run + 20'(r.f.n);
    else
      s.high_run = {16'd0, r.f.since};
    if (r.begun) begin
      s.st          = 5'd0;
      s.start_off   = off + 21'(r.begin_at);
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
    end
    return s;
  endfunction

  // ---------------------------------------------------------------------------
  // First stretch: sample times 0 to 3, up to the first bit
  // ---------------------------------------------------------------------------
  stretch_t   ra;
  dec_state_t sa;
  dec_state_t sa_bit;
  logic       a_emit;
  frame_t     a_frame;

  always_comb begin
    ra = follow(state_in, cfg, line, hold, 4'd0, 0, 3, 1'b1);
    sa = settle(state_in, ra, cfg, offset);
  end

  sbd_canfd_bit u_bit0 (
    .cfg       (cfg),
    .state_in  (sa),
    .bit_in    (line[ra.pos]),
    .state_out (sa_bit),
    .emit      (a_emit),
    .frame     (a_frame)
  );

  // ---------------------------------------------------------------------------
  // Second stretch: up to the second bit
  // ---------------------------------------------------------------------------
  stretch_t   rb;
  dec_state_t sb_in;
  dec_state_t sb;
  dec_state_t sb_bit;
  logic       b_emit;
  frame_t     b_frame;

  always_comb begin
    logic [3:0] lo;
    sb_in = ra.found ? sa_bit : sa;
    lo    = ra.found ? 4'(ra.pos) + 4'd1 : 4'd4;
    // a first bit lies at sample time 0 or later, so this stretch starts at 1
    rb    = follow(sb_in, cfg, line, hold, lo, 1, 7, 1'b1);
    sb    = settle(sb_in, rb, cfg, offset);
  end

  sbd_canfd_bit u_bit1 (
    .cfg       (cfg),
    .state_in  (sb),
    .bit_in    (line[rb.pos]),
    .state_out (sb_bit),
    .emit      (b_emit),
    .frame     (b_frame)
  );

  // ---------------------------------------------------------------------------
  // Last stretch: the rest of the entry
  // ---------------------------------------------------------------------------
  always_comb begin
    stretch_t   rc;
    dec_state_t sc_in;
    sc_in = rb.found ? sb_bit : sb;
    rc    = '0;
    if (rb.found) begin
      // bit samples lie four or more apart, so a second bit lies at 4 or later
      rc        = follow(sc_in, cfg, line, hold, 4'(rb.pos) + 4'd1, 5, 7, 1'b0);
      state_out = settle(sc_in, rc, cfg, offset);
    end else begin
      state_out = sc_in;
    end
    if (ra.found && a_emit) begin
      emit  = 1'b1;
      frame = a_frame;
    end else if (rb.found && b_emit) begin
      emit  = 1'b1;
      frame = b_frame;
    end else begin
      emit  = 1'b0;
      frame = '0;
    end
  end

endmodule
