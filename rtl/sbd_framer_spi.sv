// -----------------------------------------------------------------------------
// sbd_framer_spi.sv : SPI framer over one buffer entry (interface 6.3)
// -----------------------------------------------------------------------------
// Lane channels: 0 SCK, 1 CS (active low), 2 MOSI, 3 MISO. MOSI and MISO are
// read at the sample where SCK first shows its new level on the sampling edge.
// With an SCK period of four samples or more there are at most two sampling
// edges per entry, so at most one byte completes per entry. The sample loop
// carries only the small state; bytes, counts and the frame start are
// updated once, after the loop.

module sbd_framer_spi
  import sbd_pkg::*;
(
  input  lane_cfg_t   cfg,
  input  dec_state_t  state_in,
  input  logic [31:0] entry,
  input  logic [7:0]  hold,
  input  logic [20:0] offset,
  output dec_state_t  state_out,
  output logic        emit,
  output frame_t      frame
);

  always_comb begin
    logic       active;
    logic       prev_sck;
    logic       prev_cs;
    logic [2:0] count;
    logic [7:0] mosi_sh;
    logic [7:0] miso_sh;
    logic       begin_seen;
    logic [2:0] begin_at;
    logic       begin_before_emit;
    logic       byte_done;
    logic       byte_before_emit;
    logic [7:0] mosi_byte;
    logic [7:0] miso_byte;
    logic       emit_fe;
    logic [6:0] base_n;
    logic [63:0] base_data;
    logic [15:0] base_id;
    dec_state_t s;

    active            = state_in.st[0];
    prev_sck          = state_in.prev[0];
    prev_cs           = state_in.prev[1];
    count             = state_in.count[2:0];
    mosi_sh           = state_in.field[7:0];
    miso_sh           = state_in.field[15:8];
    begin_seen        = 1'b0;
    begin_at          = 3'd0;
    begin_before_emit = 1'b0;
    byte_done         = 1'b0;
    byte_before_emit  = 1'b0;
    mosi_byte         = 8'h00;
    miso_byte         = 8'h00;
    emit              = 1'b0;
    emit_fe           = 1'b0;

    for (int i = 0; i < 8; i++) begin
      logic sck, cs, mosi, miso, edge_seen;
      sck       = entry[4*i + 0];
      cs        = entry[4*i + 1];
      mosi      = entry[4*i + 2];
      miso      = entry[4*i + 3];
      edge_seen = cfg.spi_falling ? (prev_sck && !sck) : (!prev_sck && sck);
      if (hold[i]) begin
        active = 1'b0;
      end else begin
        if (!cs && prev_cs) begin
          active     = 1'b1;
          begin_seen = 1'b1;
          begin_at   = 3'(i);
          count      = 3'd0;
          byte_done  = 1'b0;
          if (!emit)
            begin_before_emit = 1'b1;
        end
        if (cs && !prev_cs && active) begin
          active = 1'b0;
          if (!emit) begin
            emit             = 1'b1;
            emit_fe          = count != 3'd0;
            byte_before_emit = byte_done;
          end
        end
        if (active && !cs && edge_seen) begin
          mosi_sh = {mosi_sh[6:0], mosi};
          miso_sh = {miso_sh[6:0], miso};
          count   = count + 3'd1;
          if (count == 3'd0) begin
            byte_done = 1'b1;
            mosi_byte = mosi_sh;
            miso_byte = miso_sh;
          end
        end
      end
      prev_sck = sck;
      prev_cs  = cs;
    end

    // Wide fields, once per entry
    s = state_in;
    frame = '0;
    base_n    = begin_before_emit ? 7'd0 : state_in.nbytes;
    base_data = begin_before_emit ? 64'd0 : state_in.data;
    base_id   = begin_before_emit ? 16'd0 : state_in.id;
    if (emit) begin
      frame.start_off = begin_before_emit ? offset + 21'(begin_at)
                                          : (state_in.straddle ? 21'd0 : state_in.start_off);
      frame.straddle  = !begin_before_emit && state_in.straddle;
      frame.length    = byte_before_emit ? inc_sat(base_n) : base_n;
      frame.data      = byte_before_emit ? put_byte(base_data, base_n, mosi_byte) : base_data;
      frame.id        = base_id;
      if (byte_before_emit && base_n == 7'd0) frame.id[7:0]  = miso_byte;
      if (byte_before_emit && base_n == 7'd1) frame.id[15:8] = miso_byte;
      frame.fe        = emit_fe;
    end
    if (begin_seen) begin
      s.start_off = offset + 21'(begin_at);
      s.straddle  = 1'b0;
      s.nbytes    = 7'd0;
      s.data      = '0;
      s.id        = '0;
    end
    // A byte completed before the emission closed the emitted frame
    if (byte_done && !(emit && byte_before_emit)) begin
      s.data   = put_byte(s.data, s.nbytes, mosi_byte);
      if (s.nbytes == 7'd0) s.id[7:0]  = miso_byte;
      if (s.nbytes == 7'd1) s.id[15:8] = miso_byte;
      s.nbytes = inc_sat(s.nbytes);
    end
    s.st[0]   = active;
    s.count   = {2'd0, count};
    s.field   = {state_in.field[20:16], miso_sh, mosi_sh};
    s.prev    = entry[31:28];
    state_out = s;
  end

endmodule
