// -----------------------------------------------------------------------------
// sbd_pkg.sv : shared lane constants, decoder state, frame and record layout
// -----------------------------------------------------------------------------

package sbd_pkg;

  // ---------------------------------------------------------------------------
  // Protocols
  // ---------------------------------------------------------------------------
  localparam logic [1:0] PROTOCOL_UART  = 2'd0;
  localparam logic [1:0] PROTOCOL_SPI   = 2'd1;
  localparam logic [1:0] PROTOCOL_I2C   = 2'd2;
  localparam logic [1:0] PROTOCOL_CANFD = 2'd3;

  // ---------------------------------------------------------------------------
  // Record fields (interface section 3)
  // ---------------------------------------------------------------------------
  localparam int RECORD_WIDTH        = 128;
  localparam int REC_PROTOCOL_LSB    = 126;
  localparam int REC_MATCH_LSB       = 122;
  localparam int REC_LENGTH_LSB      = 118;
  localparam int REC_FLAG            = 117;
  localparam int REC_REPLAYED        = 116;
  localparam int REC_STRADDLE        = 115;
  localparam int REC_FORMAT_ERROR    = 114;
  localparam int REC_CRC_ERROR       = 113;
  localparam int REC_SEGMENT_LSB     = 105;
  localparam int REC_OFFSET_LSB      = 84;
  localparam int REC_ID_LSB          = 64;
  localparam int REC_DATA_LSB        = 0;

  localparam int OFFSET_WIDTH        = 21;
  localparam int ENTRY_INDEX_WIDTH   = 18;

  // ---------------------------------------------------------------------------
  // Static configuration seen by a lane
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  protocol;
    logic        parity;
    logic        odd;
    logic        spi_falling;
    logic [15:0] bit_time;
    logic [15:0] data_bit_time;
    logic [19:0] char_time;         // UART: 10 T or 11 T; CAN FD: 11 Tn
    logic [15:0] switch_data;       // CAN FD: BRS sample to ESI sample
    logic [15:0] switch_delimiter;  // last CRC bit sample to CRC delimiter sample
    logic [15:0] switch_ack;        // CRC delimiter sample to ACK slot sample
    logic [15:0] half_delimiter;    // CRC delimiter sample after a change
  } lane_cfg_t;

  // ---------------------------------------------------------------------------
  // Decoder state, the union of the four framers. It is also the context that
  // a lane hands to its successor. Field use per protocol:
  //   UART : st (state), field[7:0] byte, count bits, nbytes chars, ce parity,
  //          high_run high samples still missing to one character time
  //   SPI  : st[0] active, field[7:0] MOSI byte, field[15:8] MISO byte
  //   I2C  : st[0] active, st[1] pending, st[2] pending level, st[3] address
  //   SPI and I2C take an entry again for every further frame that ends in
  //   it, with the samples of the earlier frames held.
  //   CAN  : st phase, every CAN field below. cnt is the distance of the next
  //          bit sample from the phase reference, which lies can_skew samples
  //          before the entry end. In the wait, high_run less can_skew is the
  //          count of high samples still needed. nb counts the data bytes to
  //          come, and within a frame data bytes from seen on are zero. A
  //          frame start clears the record fields, and a field that ends is
  //          written from can_put, both at the next entry, where the CRC
  //          registers also take the steps held in can_crc_*. An entry with
  //          a third bit sample is taken twice, and can_third holds the
  //          sample that the second pass decodes.
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  prev;        // previous sample of the four lane channels
    logic [4:0]  st;          // framer state or CAN field
    logic [1:0]  mode;        // CAN: idle, wait, frame
    logic        straddle;    // frame began in an earlier segment
    logic [20:0] start_off;   // sample offset of the frame's first sample
    logic [63:0] data;        // first eight data bytes
    logic [15:0] id;
    logic [6:0]  nbytes;      // bytes stored or counted (saturating)
    logic [4:0]  count;       // bits within the current field
    logic [20:0] field;       // field shift register
    logic        fe;
    logic        ce;
    logic        flag;
    logic [15:0] cnt;         // samples to the next bit sample
    logic        cnt_on;
    logic [19:0] high_run;    // samples of high level, saturating
    logic        dphase;      // CAN: data bit time in use
    logic        delimiter;   // CAN: CRC delimiter after a bit-rate switch due
    logic [14:0] crc15;
    logic [16:0] crc17;
    logic [20:0] crc21;
    logic [2:0]  run;         // CAN: equal bits in a row
    logic        last;        // CAN: previous bit
    logic        dynamic;     // CAN: dynamic stuffing applies
    logic        exp_stuff;
    logic        exp_fixed;
    logic [2:0]  dyn;         // CAN: dynamic stuff bits modulo 8
    logic [4:0]  fixed_count;
    logic [6:0]  nb;          // CAN: data bytes of the frame
    logic [6:0]  seen;        // CAN: data bytes received
    logic        rtr;
    logic        brs;
    logic        crc21sel;
    logic [2:0]  can_skew;
    logic [1:0]  can_last;    // CAN: field ends after one (bit 0) or two (bit 1) more bits
    logic [8:0]  can_long;    // bit i: high_run greater than i
    logic        can_miss;    // a received CRC bit differed
    logic [1:0]  can_crc_reset;     // CRC steps of the last pass
    logic [1:0]  can_crc_update15;
    logic [1:0]  can_crc_update17;
    logic [1:0]  can_crc_shift15;
    logic [1:0]  can_crc_shift17;
    logic [1:0]  can_crc_bits;
    logic        can_crc_clear;     // frame start after the last step
    logic        again;             // further pass over the same entry
    logic [7:0]  can_third;         // bit sample left for the second pass
    logic        can_begun;         // frame start of the last pass
    logic [20:0] can_start;         // its offset, less the carry below
    logic        can_start_carry;   // can_start[20:3] still to be incremented
    logic        can_put_id;        // field of the last pass still to be written
    logic        can_put_length;
    logic [7:0]  can_put_byte;
    logic [10:0] can_put_value;
  } dec_state_t;

  localparam int CONTEXT_WIDTH = $bits(dec_state_t);

  // CAN FD line events of one entry, found from the entry and the
  // configuration alone. Change 0 needs the previous entry's last sample, so
  // the tables leave it out, and the first_* fields give the bit sample that
  // a change at time 0 would add.
  typedef struct packed {
    logic [7:0]      line;
    logic [7:1]      change;
    logic [7:0]      strobe_n;
    logic [7:0]      strobe_d;
    logic [7:0]      strobe_delimiter;
    logic [7:0]      first_n;
    logic [7:0]      first_d;
    logic [7:0]      first_delimiter;
    logic [7:0]      low_before;
    logic [3:0]      since;
    logic [7:0][7:0] next_n;
    logic [7:0][7:0] next_d;
    logic [7:0][7:0] next_data;
    logic [7:0][7:0] next_delimiter;
    logic [7:0][7:0] next_ack;
    logic [7:0][7:0] begin_at;
    logic [7:0][7:0] begin_strobe;
  } can_events_t;

  // A decoded frame, before segment attribution and matching
  typedef struct packed {
    logic [20:0] start_off;
    logic        straddle;
    logic [6:0]  length;
    logic [15:0] id;
    logic [63:0] data;
    logic        flag;
    logic        fe;
    logic        ce;
  } frame_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic dec_state_t reset_state();
    dec_state_t s;
    s = '0;
    s.prev = 4'hF;
    return s;
  endfunction

  // CAN FD: bits of the multi-bit field in st, zero for a single-bit state.
  // F_ID 1, F_DLC 8, F_DATA 9, F_CRC15 10, F_SC 11, F_CRC 12, F_EOF 16.
  function automatic logic [4:0] can_width(input logic [4:0] st, input logic crc21sel);
    logic [4:0] w;
    case (st)
      5'd1:    w = 5'd11;
      5'd8:    w = 5'd4;
      5'd9:    w = 5'd8;
      5'd10:   w = 5'd15;
      5'd11:   w = 5'd4;
      5'd12:   w = crc21sel ? 5'd21 : 5'd17;
      5'd16:   w = 5'd7;
      default: w = 5'd0;
    endcase
    return w;
  endfunction

  // CAN FD: whether the field in st ends after one (bit 0) or two (bit 1)
  // more field bits. The decoder state carries it in can_last, formed with
  // the state that it describes, so the decode loop reads it from flops.
  function automatic logic [1:0] can_field_last(input logic [4:0] count, input logic [4:0] st,
                                                input logic crc21sel);
    logic [4:0] width;
    width = can_width(st, crc21sel);
    return {(count + 5'd2) == width, (count + 5'd1) == width};
  endfunction

  function automatic logic [63:0] put_byte(input logic [63:0] data, input logic [6:0] index,
                                           input logic [7:0] value);
    logic [63:0] d;
    d = data;
    for (int i = 0; i < 8; i++)
      if (index == 7'(i))
        d[8*i +: 8] = value;
    return d;
  endfunction

  function automatic logic [6:0] inc_sat(input logic [6:0] v);
    return (v == 7'h7F) ? v : v + 7'd1;
  endfunction

  function automatic frame_t make_frame(input dec_state_t s);
    frame_t f;
    f.start_off = s.straddle ? 21'd0 : s.start_off;
    f.straddle  = s.straddle;
    f.length    = s.nbytes;
    f.id        = s.id;
    f.data      = s.data;
    f.flag      = s.flag;
    f.fe        = s.fe;
    f.ce        = s.ce;
    return f;
  endfunction

endpackage
