// -----------------------------------------------------------------------------
// sbd_canfd_bit.sv : one received CAN FD bit applied to the frame
// -----------------------------------------------------------------------------

module sbd_canfd_bit
  import sbd_pkg::*;
(
  input  dec_state_t state_in,
  input  logic       bit_in,
  input  logic       field_end,    // a field bit here completes its field
  input  logic       last_byte,    // the data byte in progress is the last one
  // Field end flags: bit j is "count + j + 1 equals the field width" for
  // the state in and the state out. The state carries bits 0 and 1
  // (can_last); bits 2 and 3 of the input come from the framer. A count
  // moves only by one or back to zero, and every field is four bits or
  // more, so the flags out are a shift or a copy of the flags in, or zero.
  input  logic [3:0] left_in,
  output logic [2:0] left_out,
  output dec_state_t state_out,
  output logic       update15,
  output logic       update17,
  output logic       shift15,
  output logic       shift17,
  output logic       emit,
  output logic       format_error,
  output logic       crc_error,
  output logic       to_wait       // the frame ends into the wait for 11 Tn of high level
);

  // Field sequence
  localparam logic [4:0] F_SOF    = 5'd0;
  localparam logic [4:0] F_ID     = 5'd1;
  localparam logic [4:0] F_RTR    = 5'd2;
  localparam logic [4:0] F_IDE    = 5'd3;
  localparam logic [4:0] F_FDF    = 5'd4;
  localparam logic [4:0] F_RES    = 5'd5;
  localparam logic [4:0] F_BRS    = 5'd6;
  localparam logic [4:0] F_ESI    = 5'd7;
  localparam logic [4:0] F_DLC    = 5'd8;
  localparam logic [4:0] F_DATA   = 5'd9;
  localparam logic [4:0] F_CRC15  = 5'd10;
  localparam logic [4:0] F_SC     = 5'd11;
  localparam logic [4:0] F_CRC    = 5'd12;
  localparam logic [4:0] F_CRCDEL = 5'd13;
  localparam logic [4:0] F_ACK    = 5'd14;
  localparam logic [4:0] F_ACKDEL = 5'd15;
  localparam logic [4:0] F_EOF    = 5'd16;

  localparam logic [1:0] M_IDLE  = 2'd0;
  localparam logic [1:0] M_WAIT  = 2'd1;

  // Stuff bits
  logic       is_stuff;
  logic       is_dynamic;
  logic       dynamic_stuff;
  logic       stuff_error;
  logic       exp_stuff_d;
  logic       exp_fixed_d;
  logic [2:0] run_d;
  logic       last_d;
  logic [2:0] dyn_d;

  sbd_destuff u_destuff (
    .bit_in        (bit_in),
    .exp_stuff     (state_in.exp_stuff),
    .exp_fixed     (state_in.exp_fixed),
    .dynamic       (state_in.dynamic),
    .run_in        (state_in.run),
    .last_in       (state_in.last),
    .dyn_in        (state_in.dyn),
    .is_stuff      (is_stuff),
    .is_dynamic    (is_dynamic),
    .dynamic_stuff (dynamic_stuff),
    .stuff_error   (stuff_error),
    .exp_stuff_out (exp_stuff_d),
    .exp_fixed_out (exp_fixed_d),
    .run_out       (run_d),
    .last_out      (last_d),
    .dyn_out       (dyn_d)
  );

  // CRC registers
  logic [14:0] crc15_d;
  logic [16:0] crc17_d;
  logic [20:0] crc21_d;

  // CRC-15 over the plain bits before its own field; CRC-17 and CRC-21 over
  // the dynamic part with its stuff bits, then the four stuff-count bits.
  assign update15 = is_dynamic && state_in.st != F_CRC15;
  assign update17 = dynamic_stuff || is_dynamic || (!is_stuff && state_in.st == F_SC);
  assign shift15  = !is_stuff && state_in.st == F_CRC15;
  assign shift17  = !is_stuff && state_in.st == F_CRC;

  sbd_crc u_crc (
    .bit_in    (bit_in),
    .update15  (update15),
    .update17  (update17),
    .shift15   (shift15),
    .shift17   (shift17),
    .crc15_in  (state_in.crc15),
    .crc17_in  (state_in.crc17),
    .crc21_in  (state_in.crc21),
    .crc15_out (crc15_d),
    .crc17_out (crc17_d),
    .crc21_out (crc21_d)
  );

  function automatic logic [6:0] fd_length(input logic [3:0] dlc);
    case (dlc)
      4'd9:    return 7'd12;
      4'd10:   return 7'd16;
      4'd11:   return 7'd20;
      4'd12:   return 7'd24;
      4'd13:   return 7'd32;
      4'd14:   return 7'd48;
      4'd15:   return 7'd64;
      default: return {3'd0, dlc};
    endcase
  endfunction

  function automatic logic [2:0] gray3(input logic [2:0] v);
    return v ^ (v >> 1);
  endfunction

  always_comb begin
    dec_state_t  s;
    logic        error_fe;
    logic        error_ce;
    logic        done;
    logic        overload;
    logic        end_dynamic;
    logic        mismatch;
    logic [20:0] value;

    s           = state_in;
    s.exp_stuff = exp_stuff_d;
    s.exp_fixed = exp_fixed_d;
    s.run       = run_d;
    s.last      = last_d;
    s.dyn       = dyn_d;
    s.crc15     = crc15_d;
    s.crc17     = crc17_d;
    s.crc21     = crc21_d;
    error_fe    = stuff_error;
    error_ce    = 1'b0;
    done        = 1'b0;
    overload    = 1'b0;
    end_dynamic = 1'b0;

    // count unchanged: flags unchanged. The state out carries them too.
    left_out = left_in[2:0];

    // The field register shifts in every plain bit, so a field's value is its low bits.
    value = {state_in.field[19:0], bit_in};

    // received CRC bit against the top of the shifted register
    if (state_in.st == F_CRC15)
      mismatch = bit_in ^ state_in.crc15[14];
    else
      mismatch = bit_in ^ (state_in.crc21sel ? state_in.crc21[20] : state_in.crc17[16]);

    if (!is_stuff) begin
      s.field = value;
      if (state_in.st inside {F_ID, F_DLC, F_DATA, F_CRC15, F_SC, F_CRC}) begin
        s.count  = field_end ? 5'd0 : state_in.count + 5'd1;
        left_out = field_end ? 3'd0 : left_in[3:1];
      end
      unique case (state_in.st)
        F_SOF: begin
          if (bit_in)
            s.mode = M_IDLE;
          else
            s.st = F_ID;
        end
        F_ID: begin
          if (field_end)
            s.st = F_RTR;
        end
        F_RTR: begin
          s.rtr = bit_in;
          s.st  = F_IDE;
        end
        F_IDE: begin
          if (bit_in)
            error_fe = 1'b1;
          else
            s.st = F_FDF;
        end
        F_FDF: begin
          s.flag = bit_in;
          s.st   = bit_in ? F_RES : F_DLC;
        end
        F_RES: s.st = F_BRS;
        F_BRS: begin
          s.brs = bit_in;
          if (bit_in)
            s.dphase = 1'b1;
          s.st = F_ESI;
        end
        F_ESI: s.st = F_DLC;
        F_DLC: if (field_end) begin
          s.crc21sel = state_in.flag && value[3:0] > 4'd10;
          if (state_in.flag)
            s.nb = fd_length(value[3:0]);
          else
            s.nb = state_in.rtr ? 7'd0 : ((value[3:0] > 4'd8) ? 7'd8 : {3'd0, value[3:0]});
          if (value[3:0] != 4'd0 && (state_in.flag || !state_in.rtr))
            s.st = F_DATA;
          else if (state_in.flag)
            end_dynamic = 1'b1;
          else
            s.st = F_CRC15;
        end
        F_DATA: if (field_end) begin
          s.seen = state_in.seen + 7'd1;
          s.nb   = state_in.nb - 7'd1;
          if (last_byte) begin
            if (state_in.flag)
              end_dynamic = 1'b1;
            else
              s.st = F_CRC15;
          end
        end
        F_CRC15: begin
          if (field_end) begin
            s.dynamic = 1'b0;
            if (state_in.can_miss || mismatch)
              error_ce = 1'b1;
            else
              s.st = F_CRCDEL;
          end else begin
            s.can_miss = state_in.can_miss || mismatch;
          end
        end
        F_SC, F_CRC: begin
          s.fixed_count = state_in.fixed_count + 5'd1;
          if (s.fixed_count[1:0] == 2'd0)
            s.exp_fixed = 1'b1;
          if (state_in.st == F_SC) begin
            if (field_end) begin
              if (value[3:1] != gray3(state_in.dyn) || (^value[3:0]))
                error_ce = 1'b1;
              else
                s.st = F_CRC;
            end
          end else if (field_end) begin
            if (state_in.brs) begin
              s.dphase    = 1'b0;
              s.delimiter = 1'b1;
            end
            if (state_in.can_miss || mismatch)
              error_ce = 1'b1;
            else
              s.st = F_CRCDEL;
          end else begin
            s.can_miss = state_in.can_miss || mismatch;
          end
        end
        F_CRCDEL: begin
          s.delimiter = 1'b0;
          if (!bit_in)
            error_fe = 1'b1;
          else
            s.st = F_ACK;
        end
        F_ACK: s.st = F_ACKDEL;
        F_ACKDEL: begin
          if (!bit_in)
            error_fe = 1'b1;
          else begin
            s.st     = F_EOF;
            s.count  = 5'd0;
            left_out = 3'd0;
          end
        end
        F_EOF: begin
          // A dominant last bit ends the frame without error and starts an
          // overload flag, so the decoder waits for 11 Tn of high level as
          // after an error.
          if (field_end) begin
            s.mode   = M_IDLE;
            s.count  = 5'd0;
            left_out = 3'd0;
            done     = 1'b1;
            overload = !bit_in;
          end else if (!bit_in) begin
            error_fe = 1'b1;
          end else begin
            s.count  = state_in.count + 5'd1;
            left_out = left_in[3:1];
          end
        end
        default: ;
      endcase
      if (end_dynamic) begin
        s.dynamic   = 1'b0;
        s.st        = F_SC;
        s.exp_fixed = 1'b1;
      end
    end

    emit         = done || error_fe || error_ce;
    format_error = error_fe;
    crc_error    = error_ce && !error_fe;
    to_wait      = error_fe || error_ce || overload;
    if (to_wait) begin
      s.mode      = M_WAIT;
      s.dphase    = 1'b0;
      s.delimiter = 1'b0;
    end
    s.can_last = left_out[1:0];
    state_out  = s;
  end

endmodule
