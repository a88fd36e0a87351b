// -----------------------------------------------------------------------------
// sbd_framer_i2c.sv : I2C framer over one buffer entry (interface 6.4)
// -----------------------------------------------------------------------------
// Lane channels: 0 SCL, 1 SDA. SDA is taken where SCL first shows high and
// kept as a bit when SCL falls, so a clock pulse that carries a start or stop
// condition adds no bit. Bits come in groups of nine (eight data bits and the
// acknowledge). With an SCL period of four samples or more at most one group
// completes per entry. The sample loop carries only the small state; the
// address, data bytes and frame start are updated once, after the loop.
//   st[0] frame active, st[1] a bit is pending, st[2] its level,
//   st[3] the address byte has been taken.

module sbd_framer_i2c
  import sbd_pkg::*;
(
  input  dec_state_t  state_in,
  input  logic [31:0] entry,
  input  logic [7:0]  hold,
  input  logic [20:0] offset,
  output dec_state_t  state_out,
  output logic        emit,
  output frame_t      frame
);

  always_comb begin
    logic        active;
    logic        pending;
    logic        pend_level;
    logic        have_addr;
    logic        flag;
    logic        prev_scl;
    logic        prev_sda;
    logic [3:0]  count;
    logic [7:0]  shift;
    logic        begin_seen;
    logic [2:0]  begin_at;
    logic        begin_before_emit;
    logic        group_done;
    logic        group_addr;
    logic [7:0]  group_byte;
    logic        group_before_emit;
    logic        group_addr_e;
    logic [7:0]  group_byte_e;
    logic [3:0]  emit_count;
    logic [7:0]  emit_shift;
    logic        emit_have_addr;
    logic        emit_flag;
    logic [6:0]  n;
    logic [63:0] d;
    logic [15:0] ident;
    dec_state_t  s;

    active            = state_in.st[0];
    pending           = state_in.st[1];
    pend_level        = state_in.st[2];
    have_addr         = state_in.st[3];
    flag              = state_in.flag;
    prev_scl          = state_in.prev[0];
    prev_sda          = state_in.prev[1];
    count             = state_in.count[3:0];
    shift             = state_in.field[7:0];
    begin_seen        = 1'b0;
    begin_at          = 3'd0;
    begin_before_emit = 1'b0;
    group_done        = 1'b0;
    group_addr        = 1'b0;
    group_byte        = 8'h00;
    group_before_emit = 1'b0;
    group_addr_e      = 1'b0;
    group_byte_e      = 8'h00;
    emit              = 1'b0;
    emit_count        = 4'd0;
    emit_shift        = 8'h00;
    emit_have_addr    = 1'b0;
    emit_flag         = 1'b0;

    for (int i = 0; i < 8; i++) begin
      logic scl, sda, both_high, start_c, stop_c;
      scl       = entry[4*i + 0];
      sda       = entry[4*i + 1];
      both_high = scl && prev_scl;
      start_c   = both_high && prev_sda && !sda;
      stop_c    = both_high && !prev_sda && sda;
      if (hold[i]) begin
        active  = 1'b0;
        pending = 1'b0;
      end else if (start_c || stop_c) begin
        pending = 1'b0;
        if (active && !emit) begin
          emit              = 1'b1;
          emit_count        = count;
          emit_shift        = shift;
          emit_have_addr    = have_addr;
          emit_flag         = flag;
          group_before_emit = group_done;
          group_addr_e      = group_addr;
          group_byte_e      = group_byte;
        end
        active = 1'b0;
        if (start_c) begin
          active     = 1'b1;
          have_addr  = 1'b0;
          flag       = 1'b0;
          count      = 4'd0;
          begin_seen = 1'b1;
          begin_at   = 3'(i);
          group_done = 1'b0;
          if (!emit)
            begin_before_emit = 1'b1;
        end
      end else if (!prev_scl && scl) begin
        pending    = 1'b1;
        pend_level = sda;
      end else if (prev_scl && !scl) begin
        if (active && pending) begin
          if (count != 4'd8) begin
            shift = {shift[6:0], pend_level};
            count = count + 4'd1;
          end else begin
            count      = 4'd0;
            group_done = 1'b1;
            group_addr = !have_addr;
            group_byte = shift;
            if (!have_addr)
              flag = pend_level;
            have_addr = 1'b1;
          end
        end
        pending = 1'b0;
      end
      prev_scl = scl;
      prev_sda = sda;
    end

    // Wide fields, once per entry
    s     = state_in;
    frame = '0;
    n     = begin_before_emit ? 7'd0  : state_in.nbytes;
    d     = begin_before_emit ? 64'd0 : state_in.data;
    ident = begin_before_emit ? 16'd0 : state_in.id;
    if (group_before_emit) begin
      if (group_addr_e)
        ident[7:0] = group_byte_e;
      else begin
        d = put_byte(d, n, group_byte_e);
        n = inc_sat(n);
      end
    end
    // a partial group of eight bits still gives its byte
    if (emit_count == 4'd8) begin
      if (!emit_have_addr)
        ident[7:0] = emit_shift;
      else begin
        d = put_byte(d, n, emit_shift);
        n = inc_sat(n);
      end
    end
    if (emit) begin
      frame.start_off = begin_before_emit ? offset + 21'(begin_at)
                                          : (state_in.straddle ? 21'd0 : state_in.start_off);
      frame.straddle  = !begin_before_emit && state_in.straddle;
      frame.length    = n;
      frame.id        = ident;
      frame.data      = d;
      frame.flag      = emit_flag;
      frame.fe        = emit_count != 4'd0;
    end
    if (begin_seen) begin
      s.start_off = offset + 21'(begin_at);
      s.straddle  = 1'b0;
      s.nbytes    = 7'd0;
      s.data      = '0;
      s.id        = '0;
    end
    // A group completed before the emission closed the emitted frame
    if (group_done && !(emit && group_before_emit)) begin
      if (group_addr)
        s.id[7:0] = group_byte;
      else begin
        s.data   = put_byte(s.data, s.nbytes, group_byte);
        s.nbytes = inc_sat(s.nbytes);
      end
    end
    s.st[3:0] = {have_addr, pend_level, pending, active};
    s.flag    = flag;
    s.count   = {1'b0, count};
    s.field   = {state_in.field[20:8], shift};
    s.prev    = entry[31:28];
    state_out = s;
  end

endmodule
