// -----------------------------------------------------------------------------
// sbd_results.sv : record arbiter, results FIFO and host stream
// -----------------------------------------------------------------------------

module sbd_results #(
  parameter int LANES = 4
) (
  // Core side, on the res gate
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fifo_clear,
  input  logic               ring_abort,
  input  logic [LANES-1:0]   rec_valid,
  input  logic [LANES*128-1:0] rec_data,
  output logic [LANES-1:0]   rec_ready,
  output logic               res_busy,

  // Host side
  input  logic               clk_host,
  input  logic               rst_host_n,
  input  logic               test_mode,
  output logic               rst_host_sync_n,
  input  logic               core_hold_n,
  output logic [63:0]        res_data,
  output logic               res_last,
  output logic               res_valid,
  input  logic               res_ready
);

  localparam int LaneBits = (LANES > 1) ? $clog2(LANES) : 1;

  // A record must have been offered for this many cycles before it is taken.
  // The ring reset reaches clk_core through a two-stage synchronizer, which
  // takes up to three edges, so a record built from a configuration that has
  // started to clear is always still in its lane when ring_abort rises.
  localparam logic [1:0] RecordAge = 2'd3;

  // Entries of free space kept back for records already granted
  localparam logic [9:0] FullLimit = 10'd504;

  // Host hold after its own reset, in clk_host cycles. It must cover the core
  // noticing the host reset (up to six clk_core cycles through u_sched and
  // the res gate) plus the three-stage write pointer synchronizer.
  localparam logic [3:0] HostHoldCycles = 4'd15;

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    end
    return value;
  endfunction

  // ===========================================================================
  // Core side
  // ===========================================================================

  logic [8:0]  read_gray;
  logic [8:0]  read_gray_stage2;
  logic [8:0]  read_gray_sync;
  logic [8:0]  read_records;
  logic [8:0]  write_visible;
  logic [8:0]  write_gray;
  logic [9:0]  write_entry;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] low_hold;
  logic        second_pending;
  logic        commit_pending;
  logic        room;
  logic        wait_zero;
  logic        take;
  logic [127:0] taken_record;
  logic        hold_off;

  // ---------------------------------------------------------------------------
  // Read pointer synchronizer
  // ---------------------------------------------------------------------------

  // Three stages, one more than the host reset synchronizer in u_sched, so a
  // read pointer cleared by a host reset is never seen before fifo_clear.
  sbd_sync #(
    .WIDTH (9)
  ) u_read_ptr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_stage2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray_sync <= '0;
      read_records   <= '0;
    end else begin
      read_gray_sync <= read_gray_stage2;
      read_records   <= from_gray(read_gray_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  logic [1:0]          record_age [LANES];
  logic [LANES-1:0]    old_enough;
  logic [LANES-1:0]    grant_next;
  logic [LaneBits-1:0] rr_next;
  logic [LaneBits-1:0] grant_lane;

  assign hold_off = fifo_clear | ring_abort | wait_zero;
  assign take     = (rec_ready & rec_valid) != '0;

  for (genvar k = 0; k < LANES; k++) begin : g_age
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_age[k] <= '0;
      end else if (!rec_valid[k] || rec_ready[k]) begin
        record_age[k] <= '0;
      end else if (record_age[k] != RecordAge) begin
        record_age[k] <= record_age[k] + 2'd1;
      end
    end

    assign old_enough[k] = rec_valid[k] & (record_age[k] == RecordAge);
  end

  // Round robin, at most one grant every other cycle
  always_comb begin
    logic found;
    logic [LaneBits:0] index;
    found      = 1'b0;
    grant_lane = '0;
    grant_next = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      index = {1'b0, rr_next} + (LaneBits + 1)'(offset);
      if (index >= (LaneBits + 1)'(LANES)) begin
        index = index - (LaneBits + 1)'(LANES);
      end
      if (!found && old_enough[index[LaneBits-1:0]]) begin
        found      = 1'b1;
        grant_lane = index[LaneBits-1:0];
      end
    end
    if (found && !hold_off && room && rec_ready == '0) begin
      grant_next[grant_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= '0;
      rr_next   <= '0;
    end else begin
      rec_ready <= grant_next;
      if (grant_next != '0) begin
        rr_next <= (grant_lane == LaneBits'(LANES - 1)) ? '0 : grant_lane + 1'b1;
      end
    end
  end

  always_comb begin
    taken_record = '0;
    for (int k = 0; k < LANES; k++) begin
      taken_record = taken_record | ({128{rec_ready[k]}} & rec_data[128*k+:128]);
    end
  end

  // ---------------------------------------------------------------------------
  // Write pipeline
  // ---------------------------------------------------------------------------

  // Entry 2n holds record bits 127:64 and entry 2n+1 bits 63:0. A reset that
  // cuts a record returns the write address to the visible pointer, so the
  // record is dropped whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en       <= 1'b0;
      write_addr     <= '0;
      write_data     <= '0;
      low_hold       <= '0;
      second_pending <= 1'b0;
      commit_pending <= 1'b0;
      write_entry    <= '0;
      write_visible  <= '0;
      write_gray     <= '0;
    end else if (fifo_clear) begin
      write_en       <= 1'b0;
      second_pending <= 1'b0;
      commit_pending <= 1'b0;
      write_entry    <= '0;
      write_visible  <= '0;
      write_gray     <= '0;
    end else if (ring_abort) begin
      write_en       <= 1'b0;
      second_pending <= 1'b0;
      commit_pending <= 1'b0;
      write_entry    <= {write_visible, 1'b0};
    end else begin
      commit_pending <= 1'b0;

      if (take) begin
        write_en       <= 1'b1;
        write_addr     <= write_entry[8:0];
        write_data     <= taken_record[127:64];
        low_hold       <= taken_record[63:0];
        second_pending <= 1'b1;
        write_entry    <= write_entry + 10'd1;
      end else if (second_pending) begin
        write_en       <= 1'b1;
        write_addr     <= write_entry[8:0];
        write_data     <= low_hold;
        second_pending <= 1'b0;
        commit_pending <= 1'b1;
        write_entry    <= write_entry + 10'd1;
      end else begin
        write_en       <= 1'b0;
      end

      if (commit_pending) begin
        write_visible <= write_visible + 9'd1;
        write_gray    <= to_gray(write_visible + 9'd1);
      end
    end
  end

  // After any clear, writes wait until the host's read pointer is seen at 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_zero <= 1'b1;
      room      <= 1'b0;
      res_busy  <= 1'b1;
    end else begin
      if (fifo_clear) begin
        wait_zero <= 1'b1;
      end else if (read_records == 9'd0) begin
        wait_zero <= 1'b0;
      end

      room     <= ((write_entry - {read_records, 1'b0}) <= FullLimit);
      res_busy <= (rec_ready != '0) | take | write_en | second_pending | commit_pending | wait_zero;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO memories
  // ---------------------------------------------------------------------------

  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] read_lo;
  logic [31:0] read_hi;

  sbd_sram_2p_512x32 u_fifo_lo (
    .write_clk  (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[31:0]),
    .read_clk   (clk_host),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_lo)
  );

  sbd_sram_2p_512x32 u_fifo_hi (
    .write_clk  (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[63:32]),
    .read_clk   (clk_host),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_hi)
  );

  // ===========================================================================
  // Host side
  // ===========================================================================

  logic       host_rst_n;
  logic       core_up;
  logic [8:0] write_gray_stage2;
  logic [8:0] write_gray_sync;
  logic [8:0] write_records;
  logic [3:0] host_hold_count;
  logic       host_hold;
  logic       flush_pending;
  logic       flush_now;
  logic       mid_record;

  sbd_reset_sync u_host_reset_sync (
    .clk       (clk_host),
    .rst_in_n  (rst_host_n),
    .test_mode (test_mode),
    .rst_out_n (rst_host_sync_n)
  );

  assign host_rst_n = rst_host_sync_n;

  // Core hold enters with synchronized assertion
  sbd_sync u_core_hold_in (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     (core_hold_n),
    .q     (core_up)
  );

  // Three stages, one more than u_core_hold_in
  sbd_sync #(
    .WIDTH (9)
  ) u_write_ptr_sync (
    .clk   (clk_host),
    .rst_n (host_rst_n),
    .d     (write_gray),
    .q     (write_gray_stage2)
  );

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      write_gray_sync <= '0;
      write_records   <= '0;
    end else begin
      write_gray_sync <= write_gray_stage2;
      write_records   <= from_gray(write_gray_sync);
    end
  end

  // ---------------------------------------------------------------------------
  // Hold and flush
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_hold_count <= HostHoldCycles;
    end else if (!core_up) begin
      host_hold_count <= 4'd4;
    end else if (host_hold_count != 4'd0) begin
      host_hold_count <= host_hold_count - 4'd1;
    end
  end

  assign host_hold = !core_up | (host_hold_count != 4'd0);

  // A flush waits for the end of a record whose first beat has left, and
  // withdraws an untaken first beat, so the host never sees half a record.
  assign flush_now = flush_pending & !mid_record & !res_valid;

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      flush_pending <= 1'b1;
    end else begin
      flush_pending <= host_hold | (flush_pending & !flush_now);
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic [9:0]  read_entry;
  logic        issued;
  logic        issued_last;
  logic [63:0] read_word;
  logic        word_valid;
  logic        word_last;
  logic [64:0] queue0;
  logic [64:0] queue1;
  logic [1:0]  queue_count;
  logic        stream_valid;
  logic [64:0] stream_entry;
  logic        stream_ready;
  logic        stream_take;
  logic [1:0]  occupancy;
  logic        not_empty;
  logic        word_bypass;

  assign stream_valid = (queue_count != 2'd0) | word_valid;
  assign stream_entry = (queue_count != 2'd0) ? queue0 : {word_last, read_word};
  assign stream_take  = stream_valid & stream_ready;
  assign word_bypass  = (queue_count == 2'd0) & stream_take;
  assign occupancy    = 2'(issued) + 2'(word_valid) + queue_count;
  assign not_empty    = (read_entry[9:1] != write_records);

  // Reads are issued against registered state only
  always_comb begin
    read_en = 1'b0;
    if (occupancy - 2'(stream_take) <= 2'd1) begin
      if (!flush_pending) begin
        read_en = not_empty;
      end else begin
        read_en = mid_record & read_entry[0];
      end
    end
  end

  assign read_addr = read_entry[8:0];

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_entry  <= '0;
      read_gray   <= '0;
      issued      <= 1'b0;
      issued_last <= 1'b0;
    end else if (flush_now) begin
      read_entry  <= '0;
      read_gray   <= '0;
      issued      <= 1'b0;
    end else begin
      issued      <= read_en;
      issued_last <= read_entry[0];
      if (read_en) begin
        read_entry <= read_entry + 10'd1;
        if (read_entry[0]) begin
          read_gray <= to_gray(read_entry[9:1] + 9'd1);
        end
      end
    end
  end

  // Read data is registered with no logic in front
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= {read_hi, read_lo};
    end
  end

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      word_valid <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= issued & !flush_now;
      word_last  <= issued_last;
    end
  end

  // Two entries absorb the reads still in flight when the skid fills
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      queue0      <= '0;
      queue1      <= '0;
      queue_count <= '0;
    end else if (flush_now) begin
      queue_count <= '0;
    end else begin
      case (queue_count)
        2'd0: begin
          if (word_valid && !word_bypass) begin
            queue0      <= {word_last, read_word};
            queue_count <= 2'd1;
          end
        end
        2'd1: begin
          if (stream_take && word_valid) begin
            queue0      <= {word_last, read_word};
          end else if (stream_take) begin
            queue_count <= 2'd0;
          end else if (word_valid) begin
            queue1      <= {word_last, read_word};
            queue_count <= 2'd2;
          end
        end
        default: begin
          if (stream_take && word_valid) begin
            queue0      <= queue1;
            queue1      <= {word_last, read_word};
          end else if (stream_take) begin
            queue0      <= queue1;
            queue_count <= 2'd1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  logic        skid_valid;
  logic [64:0] skid_entry;
  logic        load_out;
  logic        out_second;
  logic        stream_ok;
  logic        skid_ok;
  logic        first_out;

  assign stream_ready = !skid_valid;
  assign load_out     = res_ready | !res_valid;
  assign out_second   = res_valid & res_last;
  // A record is open from the edge that takes its first beat, so during a
  // flush its second beat still leaves, also when it follows straight on.
  assign first_out    = mid_record | (res_valid & res_ready & !res_last);
  assign stream_ok    = !flush_pending | (first_out & stream_entry[64] & !out_second);
  assign skid_ok      = !flush_pending | (first_out & skid_entry[64] & !out_second);

  // res_ready drives the load enable here and nowhere else
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      res_valid  <= 1'b0;
      res_data   <= '0;
      res_last   <= 1'b0;
      skid_valid <= 1'b0;
      skid_entry <= '0;
    end else if (flush_now) begin
      res_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (load_out) begin
      if (skid_valid) begin
        skid_valid <= 1'b0;
        res_valid  <= skid_ok;
        {res_last, res_data} <= skid_entry;
      end else if (stream_take && stream_ok) begin
        res_valid  <= 1'b1;
        {res_last, res_data} <= stream_entry;
      end else begin
        res_valid  <= 1'b0;
      end
    end else begin
      if (flush_pending && !res_last) begin
        res_valid  <= 1'b0;
      end
      if (stream_take && stream_ok) begin
        skid_valid <= 1'b1;
        skid_entry <= stream_entry;
      end else if (skid_valid && !skid_ok) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      mid_record <= 1'b0;
    end else if (flush_now) begin
      mid_record <= 1'b0;
    end else if (res_valid && res_ready) begin
      mid_record <= !res_last;
    end
  end

endmodule
