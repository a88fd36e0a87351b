// -----------------------------------------------------------------------------
// sbd_framer_uart.sv : UART framer over one buffer entry (interface 6.2)
// -----------------------------------------------------------------------------
// States follow the interface rules: idle, wait (for one character time of
// high level after a low stop bit), between (characters of a message), start,
// data, parity and stop. The sample loop carries only the small state; the
// wide fields (data bytes, frame start) change at most once per entry and are
// updated after the loop: stop bits lie at least 38 samples apart, and a frame
// cannot both begin and end, or begin and store a character, in one entry.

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

  logic [7:0]  change;
  logic [7:0]  strobe;
  logic [7:0]  long_high;
  logic [15:0] cnt_next;
  logic        cnt_on_next;
  logic [19:0] high_run_next;

  sbd_bit_recovery u_recovery (
    .line         (line),
    .prev         (state_in.prev[0]),
    .cnt_in       (state_in.cnt),
    .cnt_on_in    (state_in.cnt_on),
    .high_run_in  (state_in.high_run),
    .bit_time     (cfg.bit_time),
    .long_time    (cfg.char_time),
    .change       (change),
    .strobe       (strobe),
    .long_high    (long_high),
    .cnt_out      (cnt_next),
    .cnt_on_out   (cnt_on_next),
    .high_run_out (high_run_next)
  );

  always_comb begin
    logic [2:0] st;
    logic [3:0] count;
    logic [7:0] shift;
    logic [3:0] nbytes;
    logic       ce;
    logic       begin_seen;
    logic [2:0] begin_at;
    logic       store;
    logic [7:0] store_byte;
    logic [3:0] store_index;
    logic       emit_fe;
    logic       emit_ce;
    logic [3:0] emit_nbytes;
    dec_state_t s;

    st          = state_in.st[2:0];
    count       = state_in.count[3:0];
    shift       = state_in.field[7:0];
    nbytes      = state_in.nbytes[3:0];
    ce          = state_in.ce;
    begin_seen  = 1'b0;
    begin_at    = 3'd0;
    store       = 1'b0;
    store_byte  = 8'h00;
    store_index = 4'd0;
    emit        = 1'b0;
    emit_fe     = 1'b0;
    emit_ce     = 1'b0;
    emit_nbytes = 4'd0;

    for (int i = 0; i < 8; i++) begin
      logic level;
      logic done;
      logic done_fe;
      level   = line[i];
      done    = 1'b0;
      done_fe = 1'b0;
      if (hold[i]) begin
        st = S_IDLE;
      end else begin
        unique case (st)
          S_IDLE: begin
            if (change[i] && !level) begin
              begin_seen = 1'b1;
              begin_at   = 3'(i);
              nbytes     = 4'd0;
              ce         = 1'b0;
              st         = S_START;
            end
          end
          S_WAIT: begin
            if (long_high[i])
              st = S_IDLE;
          end
          S_BETWEEN: begin
            if (change[i] && !level)
              st = S_START;
            else if (long_high[i]) begin
              st   = S_IDLE;
              done = 1'b1;
            end
          end
          S_START: begin
            if (strobe[i]) begin
              if (level)
                st = (nbytes != 4'd0) ? S_BETWEEN : S_IDLE;
              else begin
                count = 4'd0;
                st    = S_DATA;
              end
            end
          end
          S_DATA: begin
            if (strobe[i]) begin
              shift = {level, shift[7:1]};
              count = count + 4'd1;
              if (count == 4'd8)
                st = cfg.parity ? S_PARITY : S_STOP;
            end
          end
          S_PARITY: begin
            if (strobe[i]) begin
              if ((^shift ^ level) != cfg.odd)
                ce = 1'b1;
              st = S_STOP;
            end
          end
          S_STOP: begin
            if (strobe[i]) begin
              store       = 1'b1;
              store_byte  = shift;
              store_index = nbytes;
              nbytes      = nbytes + 4'd1;
              if (!level) begin
                st      = S_WAIT;
                done    = 1'b1;
                done_fe = 1'b1;
              end else if (nbytes == 4'd8) begin
                st   = S_IDLE;
                done = 1'b1;
              end else begin
                st = S_BETWEEN;
              end
            end
          end
          default: st = S_IDLE;
        endcase
      end
      if (done && !emit) begin
        emit        = 1'b1;
        emit_fe     = done_fe;
        emit_ce     = ce;
        emit_nbytes = nbytes;
      end
    end

    // Wide fields, once per entry
    s      = state_in;
    frame  = '0;
    if (emit) begin
      frame.start_off = state_in.straddle ? 21'd0 : state_in.start_off;
      frame.straddle  = state_in.straddle;
      frame.length    = {3'd0, emit_nbytes};
      frame.ce        = emit_ce;
      frame.fe        = emit_fe;
      frame.data      = store ? put_byte(state_in.data, {3'd0, store_index}, store_byte)
                              : state_in.data;
    end
    if (begin_seen) begin
      s.start_off = offset + 21'(begin_at);
      s.straddle  = 1'b0;
      s.data      = '0;
    end else if (store) begin
      s.data = put_byte(state_in.data, {3'd0, store_index}, store_byte);
    end
    s.st       = {2'd0, st};
    s.count    = {1'b0, count};
    s.field    = {state_in.field[20:8], shift};
    s.nbytes   = {3'd0, nbytes};
    s.ce       = ce;
    s.prev[0]  = line[7];
    s.cnt      = cnt_next;
    s.cnt_on   = cnt_on_next;
    s.high_run = high_run_next;
    state_out  = s;
  end

endmodule
