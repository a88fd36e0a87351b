// -----------------------------------------------------------------------------
// sbd_config.sv : configuration and status registers, descriptor staging
// -----------------------------------------------------------------------------
// Registers of interface section 4.2 in clk_ring. Configuration reaches
// clk_core as static signals: it is written only while the engine is stopped
// and start crosses through a synchronizer after the last write. start and
// stop are toggles that the scheduler synchronizes, and start is
// acknowledged. A descriptor write is a four-phase request and acknowledge.
// Refusal rules follow interface section 4.3.

module sbd_config (
  input  logic         clk,
  input  logic         rst_n,

  // Ring node access
  input  logic [7:0]   access_command,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  input  logic         access_strobe,
  output logic [31:0]  read_data,
  output logic [7:0]   access_status,

  // Core status, synchronized here
  input  logic         core_reset_n,      // the core's synchronized reset
  input  logic [1:0]   status_code,
  input  logic         status_port_error,
  input  logic         start_ack,
  input  logic         desc_ack,

  // Control toggles and descriptor request
  output logic         start_toggle,
  output logic         stop_toggle,
  output logic         desc_request,
  output logic [7:0]   desc_index,
  output logic [63:0]  desc_data,

  // Static configuration
  output logic [7:0]   cfg_run_first,
  output logic [8:0]   cfg_run_count,
  output logic [1:0]   cfg_protocol,
  output logic         cfg_parity,
  output logic         cfg_odd,
  output logic         cfg_spi_falling,
  output logic [15:0]  cfg_channels,
  output logic [15:0]  cfg_bit_time,
  output logic [15:0]  cfg_data_bit_time,
  output logic [19:0]  cfg_char_time,
  output logic [15:0]  cfg_switch_data,
  output logic [15:0]  cfg_switch_delimiter,
  output logic [15:0]  cfg_switch_ack,
  output logic [15:0]  cfg_half_delimiter,
  output logic [3:0]   cfg_match_enable,
  output logic         cfg_matched_only,
  output logic [319:0] cfg_term_value,
  output logic [319:0] cfg_term_mask
);

  localparam logic [7:0] CmdWrite      = 8'h01;
  localparam logic [7:0] CmdRead       = 8'h02;
  localparam logic [7:0] StatusDone    = 8'h01;
  localparam logic [7:0] StatusRefused = 8'h02;
  localparam logic [7:0] StatusUnknown = 8'h03;

  // ---------------------------------------------------------------------------
  // Core status synchronizers
  // ---------------------------------------------------------------------------
  logic       core_up;
  logic [1:0] status_code_s;
  logic       port_error_s;
  logic       start_ack_s;
  logic       desc_ack_s;

  sbd_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_reset_n, status_code, status_port_error, start_ack, desc_ack}),
    .q     ({core_up, status_code_s, port_error_s, start_ack_s, desc_ack_s})
  );

  // Run state code: 00 idle, 01 running, 11 done, 10 neither. Each change
  // flips one bit, so a read never sees running and done together.
  logic running_s;
  logic done_s;

  assign running_s = status_code_s == 2'b01;
  assign done_s    = status_code_s == 2'b11;

  logic core_in_reset;
  logic start_pending;
  logic desc_pending;
  logic running;

  assign core_in_reset = !core_up;
  assign desc_pending  = desc_request || desc_ack_s;
  assign running       = (running_s || start_pending) && !core_in_reset;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [31:0] value_lo [4];
  logic [31:0] value_hi [4];
  logic [31:0] mask_lo  [4];
  logic [31:0] mask_hi  [4];
  logic [31:0] id_term  [4];
  logic [4:0]  proto_q;
  logic [31:0] bit_time_q;
  logic [31:0] sample_point_q;
  logic [4:0]  match_q;
  logic [16:0] run_q;
  logic [31:0] desc_lo_q;

  // Address decode
  typedef enum logic [3:0] {
    R_NONE, R_CTRL, R_STATUS, R_RUN, R_PROTO, R_CHANNELS, R_BIT_TIME, R_MATCH,
    R_SAMPLE_POINT, R_TERM, R_ID, R_DESC_LO, R_DESC_HI
  } reg_t;

  reg_t       which;
  logic [1:0] term;
  logic [1:0] term_word;

  always_comb begin
    which     = R_NONE;
    term      = access_addr[3:2];
    term_word = access_addr[1:0];
    if (access_addr[15:12] == 4'h1 && access_addr[11:9] == 3'd0) begin
      if (access_addr[0])
        which = R_DESC_HI;
      else
        which = R_DESC_LO;
    end else if (access_addr[15:4] == 12'h001)
      which = R_TERM;
    else if (access_addr[15:2] == 14'h0008) begin
      which = R_ID;
      term  = access_addr[1:0];
    end else begin
      unique case (access_addr)
        16'h0000: which = R_CTRL;
        16'h0001: which = R_STATUS;
        16'h0002: which = R_RUN;
        16'h0003: which = R_PROTO;
        16'h0004: which = R_CHANNELS;
        16'h0005: which = R_BIT_TIME;
        16'h0006: which = R_MATCH;
        16'h0007: which = R_SAMPLE_POINT;
        default:  which = R_NONE;
      endcase
    end
  end

  // Read data, sampled by the ring node at byte 4
  always_comb begin
    read_data = '0;
    unique case (which)
      R_STATUS:       read_data = {28'd0, core_in_reset, port_error_s && !start_pending,
                                   done_s && !start_pending, running};
      R_RUN:          read_data = {15'd0, run_q};
      R_PROTO:        read_data = {27'd0, proto_q};
      R_CHANNELS:     read_data = {16'd0, cfg_channels};
      R_BIT_TIME:     read_data = bit_time_q;
      R_MATCH:        read_data = {27'd0, match_q};
      R_SAMPLE_POINT: read_data = sample_point_q;
      R_TERM: begin
        unique case (term_word)
          2'd0:    read_data = value_lo[term];
          2'd1:    read_data = value_hi[term];
          2'd2:    read_data = mask_lo[term];
          default: read_data = mask_hi[term];
        endcase
      end
      R_ID:           read_data = id_term[term];
      default:        read_data = '0;
    endcase
  end

  // Status of the access, given in byte 8
  logic is_write;
  logic is_read;
  logic write_ok;

  assign is_write = access_command == CmdWrite;
  assign is_read  = access_command == CmdRead;

  always_comb begin
    access_status = StatusUnknown;
    write_ok      = 1'b0;
    if (is_read) begin
      unique case (which)
        R_STATUS, R_RUN, R_PROTO, R_CHANNELS, R_BIT_TIME, R_MATCH, R_SAMPLE_POINT, R_TERM, R_ID:
          access_status = StatusDone;
        default: access_status = StatusUnknown;
      endcase
    end else if (is_write) begin
      unique case (which)
        R_CTRL: begin
          if (access_wdata[1] || !access_wdata[0])
            access_status = StatusDone;                 // stop, or nothing
          else if (running || core_in_reset)
            access_status = StatusRefused;              // start
          else
            access_status = StatusDone;
        end
        R_RUN, R_PROTO, R_CHANNELS, R_BIT_TIME, R_MATCH, R_SAMPLE_POINT, R_TERM, R_ID:
          access_status = running ? StatusRefused : StatusDone;
        R_DESC_LO: access_status = StatusDone;
        R_DESC_HI: access_status = (core_in_reset || desc_pending) ? StatusRefused : StatusDone;
        default:   access_status = StatusUnknown;
      endcase
      write_ok = access_status == StatusDone;
    end
  end

  logic do_write;
  assign do_write = access_strobe && is_write && write_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        value_lo[t] <= '0;
        value_hi[t] <= '0;
        mask_lo[t]  <= '0;
        mask_hi[t]  <= '0;
        id_term[t]  <= '0;
      end
      proto_q        <= '0;
      cfg_channels   <= '0;
      bit_time_q     <= '0;
      match_q        <= '0;
      sample_point_q <= '0;
      run_q          <= '0;
      desc_lo_q      <= '0;
      start_toggle   <= 1'b0;
      stop_toggle    <= 1'b0;
    end else if (do_write) begin
      unique case (which)
        R_CTRL: begin
          if (access_wdata[1])
            stop_toggle <= !stop_toggle;
          else if (access_wdata[0])
            start_toggle <= !start_toggle;
        end
        R_RUN:          run_q          <= access_wdata[16:0];
        R_PROTO:        proto_q        <= access_wdata[4:0];
        R_CHANNELS:     cfg_channels   <= access_wdata[15:0];
        R_BIT_TIME:     bit_time_q     <= access_wdata;
        R_MATCH:        match_q        <= access_wdata[4:0];
        R_SAMPLE_POINT: sample_point_q <= access_wdata;
        R_TERM: begin
          unique case (term_word)
            2'd0:    value_lo[term] <= access_wdata;
            2'd1:    value_hi[term] <= access_wdata;
            2'd2:    mask_lo[term]  <= access_wdata;
            default: mask_hi[term]  <= access_wdata;
          endcase
        end
        R_ID:       id_term[term] <= access_wdata;
        R_DESC_LO:  desc_lo_q     <= access_wdata;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Start in flight
  // ---------------------------------------------------------------------------
  // Set by a start that is taken and cleared when its acknowledge is seen. A
  // core reset clears the acknowledge, so comparing toggle and acknowledge
  // alone would show running around that reset.
  logic start_write;

  assign start_write = do_write && which == R_CTRL && !access_wdata[1] && access_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (start_write) begin
      start_pending <= 1'b1;
    end else if (start_ack_s == start_toggle) begin
      start_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor request
  // ---------------------------------------------------------------------------
  logic desc_write;

  assign desc_write = do_write && which == R_DESC_HI;

  // The request falls when the acknowledge is seen. A DESC_HI is taken only
  // when both are low, so set and clear never meet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_request <= 1'b0;
    end else if (desc_write) begin
      desc_request <= 1'b1;
    end else if (desc_ack_s) begin
      desc_request <= 1'b0;
    end
  end

  // Index and data have no reset. They change only at a DESC_HI that is
  // taken, so they are stable whenever the core can see the request, also
  // across a ring reset that clears the request.
  always_ff @(posedge clk) begin
    if (desc_write) begin
      desc_index <= access_addr[8:1];
      desc_data  <= {access_wdata, desc_lo_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Static configuration outputs
  // ---------------------------------------------------------------------------
  assign cfg_run_first     = run_q[7:0];
  assign cfg_run_count     = run_q[16:8];
  assign cfg_protocol      = proto_q[1:0];
  assign cfg_parity        = proto_q[2];
  assign cfg_odd           = proto_q[3];
  assign cfg_spi_falling   = proto_q[4];
  assign cfg_bit_time      = bit_time_q[15:0];
  assign cfg_data_bit_time = bit_time_q[31:16];
  assign cfg_match_enable  = match_q[3:0];
  assign cfg_matched_only  = match_q[4];

  // One character time of high level: 10 T or 11 T for UART, 11 Tn for CAN FD
  logic [19:0] t20;
  assign t20 = {4'd0, bit_time_q[15:0]};
  assign cfg_char_time = (t20 << 3) + (t20 << 1)
                       + ((proto_q[1:0] == 2'd3 || proto_q[2]) ? t20 : 20'd0);

  // ---------------------------------------------------------------------------
  // CAN FD bit-rate switch counts
  // ---------------------------------------------------------------------------
  // The data bit rate runs from the BRS sample point to the CRC delimiter
  // sample point, so BRS lasts SPn + Td - SPd samples and the delimiter
  // SPd + Tn - SPn. A sample point of 0 is taken as the bit time. The counts
  // are formed here, where the configuration is static, so the framers only
  // load them. Sample points outside the bit time are clamped to a count of
  // at least 1 and at most 0xFFFF.
  logic signed [18:0] nominal_time;
  logic signed [18:0] data_time;
  logic signed [18:0] nominal_point;
  logic signed [18:0] data_point;
  logic signed [18:0] delimiter_length;
  logic signed [18:0] brs_to_esi;
  logic signed [18:0] crc_to_delimiter;
  logic signed [18:0] delimiter_to_ack;

  function automatic logic [15:0] clamp_count(input logic signed [18:0] v);
    if (v < 19'sd1)
      return 16'd1;
    else if (v > 19'sd65535)
      return 16'hFFFF;
    else
      return v[15:0];
  endfunction

  always_comb begin
    nominal_time  = 19'(bit_time_q[15:0]);
    data_time     = 19'(bit_time_q[31:16]);
    nominal_point = (sample_point_q[15:0] == 16'd0) ? nominal_time : 19'(sample_point_q[15:0]);
    data_point    = (sample_point_q[31:16] == 16'd0) ? data_time : 19'(sample_point_q[31:16]);

    delimiter_length = data_point + nominal_time - nominal_point;
    if (delimiter_length < 19'sd0)
      delimiter_length = 19'sd0;

    brs_to_esi       = nominal_point - (nominal_time >>> 1) + data_time - data_point + (data_time >>> 1);
    crc_to_delimiter = data_time - (data_time >>> 1) + (delimiter_length >>> 1);
    delimiter_to_ack = delimiter_length - (delimiter_length >>> 1) + (nominal_time >>> 1);
  end

  // Registered, so that the counts cross into clk_core from flops. Each
  // follows BIT_TIME and SAMPLE_POINT one clk_ring cycle later, long before
  // a start can follow the write. The reset values are the counts of an
  // all-zero configuration.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_switch_data      <= 16'd1;
      cfg_switch_delimiter <= 16'd1;
      cfg_switch_ack       <= 16'd1;
      cfg_half_delimiter   <= 16'd0;
    end else begin
      cfg_switch_data      <= clamp_count(brs_to_esi);
      cfg_switch_delimiter <= clamp_count(crc_to_delimiter);
      cfg_switch_ack       <= clamp_count(delimiter_to_ack);
      cfg_half_delimiter   <= delimiter_length[16:1];
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_term
    assign cfg_term_value[80*t +: 80] = {id_term[t][15:0], value_hi[t], value_lo[t]};
    assign cfg_term_mask[80*t +: 80]  = {id_term[t][31:16], mask_hi[t], mask_lo[t]};
  end

endmodule
