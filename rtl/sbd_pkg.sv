// -----------------------------------------------------------------------------
// sbd_pkg.sv : shared lane constants, record and context layout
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
  // Sample events from bit recovery to the framers
  // ---------------------------------------------------------------------------
  localparam logic [2:0] EVENT_NONE    = 3'd0;
  localparam logic [2:0] EVENT_BIT     = 3'd1;
  localparam logic [2:0] EVENT_TIMEOUT = 3'd2;
  localparam logic [2:0] EVENT_CS_FALL = 3'd3;
  localparam logic [2:0] EVENT_CS_RISE = 3'd4;
  localparam logic [2:0] EVENT_START   = 3'd5;
  localparam logic [2:0] EVENT_STOP    = 3'd6;

  // ---------------------------------------------------------------------------
  // Record fields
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

  // ---------------------------------------------------------------------------
  // Decoder state and lane handoff context
  // ---------------------------------------------------------------------------
  localparam int OFFSET_WIDTH        = 21;
  localparam int ENTRY_INDEX_WIDTH   = 18;

  // Bit recovery: prev[3:0], phase[15:0], run_left[19:0], run_done, data_phase
  localparam int RECOVERY_STATE_WIDTH = 42;
  // Framer state, the union of the four framers
  localparam int FRAMER_STATE_WIDTH   = 48;
  // Frame store: data[63:0], id[15:0]
  localparam int STORE_STATE_WIDTH    = 80;
  // CRC registers: crc21, crc17, crc15
  localparam int CRC_STATE_WIDTH      = 53;

  localparam int CTX_IDLE            = 0;
  localparam int CTX_RECOVERY_LSB    = 1;
  localparam int CTX_FRAMER_LSB      = CTX_RECOVERY_LSB + RECOVERY_STATE_WIDTH;
  localparam int CTX_STORE_LSB       = CTX_FRAMER_LSB + FRAMER_STATE_WIDTH;
  localparam int CTX_CRC_LSB         = CTX_STORE_LSB + STORE_STATE_WIDTH;
  localparam int CONTEXT_WIDTH       = CTX_CRC_LSB + CRC_STATE_WIDTH;

endpackage
