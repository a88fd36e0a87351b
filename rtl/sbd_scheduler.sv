// -----------------------------------------------------------------------------
// sbd_scheduler.sv : run control, descriptors, requests, credits, gate enables
// -----------------------------------------------------------------------------

module sbd_scheduler #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_core_n,
  input  logic             test_mode,

  // Resets of the other domains and derived clears
  input  logic             rst_ring_sync_n,
  input  logic             rst_host_sync_n,
  output logic             rst_core_sync_n,
  output logic             core_hold_n,
  output logic             fifo_clear,
  output logic             ring_abort,

  // Ring control and status
  input  logic             start_toggle,
  input  logic             stop_toggle,
  input  logic             desc_request,
  input  logic [7:0]       desc_index,
  input  logic [63:0]      desc_data,
  input  logic [7:0]       cfg_run_first,
  input  logic [8:0]       cfg_run_count,
  output logic [1:0]       status_code,
  output logic             status_port_error,
  output logic             start_ack,
  output logic             desc_ack,

  // Memory port
  output logic [27:0]      mem_req_addr,
  output logic             mem_req_valid,
  input  logic             mem_req_ready,
  input  logic             port_valid,

  // Selector
  output logic [LANES-1:0] sel_load,
  input  logic [LANES-1:0] stage_busy,
  input  logic [LANES-1:0] stage_full,

  // Lanes
  output logic             run_clear,
  output logic [LANES-1:0] seg_push,
  output logic [7:0]       seg_number,
  output logic [16:0]      seg_length,
  output logic             seg_continued,
  output logic             seg_successor_continued,
  input  logic [LANES-1:0] seg_room,
  input  logic [LANES-1:0] credit_return,
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] rec_valid,
  input  logic             res_busy,

  // Clock gate enables
  output logic [LANES-1:0] lane_gate_en,
  output logic             sel_gate_en,
  output logic             res_gate_en
);

  localparam int LaneBits   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int TagDepth   = 64;
  localparam int LaneCredit = 128;

  // Cycles that a cleared FIFO side stays held after the cause has gone. The
  // core hold must outlast two clk_host periods so that the host side always
  // sees it, and the host stretch covers the three-stage read pointer
  // synchronizer in u_res with the res gate open.
  localparam int CoreHoldCycles = 12;
  localparam int HostHoldCycles = 8;

  logic rst_n;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  sbd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  assign rst_n = rst_core_sync_n;

  // The other domains' resets arrive with synchronized assertion, so running
  // logic sees them only at its own edges. Both read 0 (in reset) after a
  // core reset until their first real samples arrive.
  logic ring_up;
  logic host_up;

  sbd_sync u_ring_reset_in (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_ring_sync_n),
    .q     (ring_up)
  );

  sbd_sync u_host_reset_in (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_host_sync_n),
    .q     (host_up)
  );

  assign ring_abort = ~ring_up;

  // ---------------------------------------------------------------------------
  // FIFO clear and hold
  // ---------------------------------------------------------------------------

  logic [3:0] core_hold_count;
  logic [3:0] host_hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hold_count <= 4'(CoreHoldCycles);
      host_hold_count <= 4'(HostHoldCycles);
      core_hold_n     <= 1'b0;
      fifo_clear      <= 1'b1;
    end else begin
      if (core_hold_count != 4'd0) begin
        core_hold_count <= core_hold_count - 4'd1;
      end

      if (!host_up) begin
        host_hold_count <= 4'(HostHoldCycles);
      end else if (host_hold_count != 4'd0) begin
        host_hold_count <= host_hold_count - 4'd1;
      end

      core_hold_n <= (core_hold_count == 4'd0);
      fifo_clear  <= (core_hold_count != 4'd0) | !host_up | (host_hold_count != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring control synchronizers
  // ---------------------------------------------------------------------------

  // Three stages, one more than the ring reset synchronizer, so that toggles
  // cleared by a ring reset are seen only after ring_abort is already set.
  // The descriptor request shares them.
  logic [2:0] control_stage2;
  logic [2:0] control_sync;

  sbd_sync #(
    .WIDTH (3)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({start_toggle, stop_toggle, desc_request}),
    .q     (control_stage2)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_sync <= '0;
    end else begin
      control_sync <= control_stage2;
    end
  end

  logic start_sync;
  logic stop_sync;
  logic desc_request_sync;

  assign start_sync        = control_sync[2];
  assign stop_sync         = control_sync[1];
  assign desc_request_sync = control_sync[0];

  // Start and stop are ignored until the synchronizers hold real samples
  logic [2:0] arm_count;
  logic       start_seen;
  logic       stop_seen;
  logic [1:0] start_delay;
  logic       control_quiet;
  logic       start_event;
  logic       stop_event;

  // The start acknowledge leaves two cycles after the status code has
  // changed, so the ring never sees the acknowledge ahead of the run state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_count   <= 3'd5;
      start_seen  <= 1'b0;
      stop_seen   <= 1'b0;
      start_delay <= '0;
      start_ack   <= 1'b0;
    end else begin
      if (arm_count != 3'd0) begin
        arm_count <= arm_count - 3'd1;
      end
      start_seen  <= start_sync;
      stop_seen   <= stop_sync;
      start_delay <= {start_delay[0], start_seen};
      start_ack   <= start_delay[1];
    end
  end

  assign control_quiet = (arm_count != 3'd0) | ring_abort;
  assign start_event   = !control_quiet & (start_sync != start_seen);
  assign stop_event    = !control_quiet & (stop_sync != stop_seen);

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  logic       running;
  logic       draining;
  logic       done;
  logic       port_error;
  logic [2:0] clear_count;
  logic [2:0] quiet_count;
  logic [8:0] segment_count;
  logic       run_start;
  logic       run_abort;
  logic       drained;
  logic       finished;
  logic       active;
  logic       word_error;

  assign segment_count = ((cfg_run_count == 9'd0) || (cfg_run_count > 9'd256)) ? 9'd256 : cfg_run_count;
  assign run_start     = start_event & !running;
  assign run_abort     = (stop_event | ring_abort) & running & !draining;
  assign active        = running & !draining & (clear_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      done        <= 1'b0;
      port_error  <= 1'b0;
      clear_count <= 3'd0;
      quiet_count <= 3'd0;
    end else begin
      if (run_start) begin
        running     <= 1'b1;
        done        <= 1'b0;
        port_error  <= 1'b0;
        clear_count <= 3'd4;
      end else if (run_abort) begin
        draining    <= 1'b1;
      end else if (draining && drained) begin
        draining    <= 1'b0;
        running     <= 1'b0;
        clear_count <= 3'd4;
      end else if (done && running) begin
        running     <= 1'b0;
      end else if (clear_count != 3'd0) begin
        clear_count <= clear_count - 3'd1;
      end

      // Lane status lags a closing gate by a few cycles, so idle must persist
      if (!finished) begin
        quiet_count <= 3'd0;
      end else if (quiet_count != 3'd4) begin
        quiet_count <= quiet_count + 3'd1;
      end

      if (finished && quiet_count == 3'd4 && !run_abort) begin
        done <= 1'b1;
      end

      if (word_error && !run_start) begin
        port_error <= 1'b1;
      end
    end
  end

  assign status_port_error = port_error;

  // Status code for clk_ring: 00 idle, 01 running, 11 done. running and done
  // overlap for one cycle at the end of a run, which the code shows as done,
  // so every change flips one bit. A core reset clears bit 0 at once and bit
  // 1 at the next edge, which passes through 10 (neither) and never shows
  // running.
  logic status_started;
  logic status_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_started <= 1'b0;
    end else begin
      status_started <= running | done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_finished <= 1'b0;
    end else begin
      status_finished <= done;
    end
  end

  assign status_code = {status_finished, status_started};

  // ---------------------------------------------------------------------------
  // Descriptor table
  // ---------------------------------------------------------------------------

  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_read_data;
  logic        desc_capture;
  logic        desc_hold_valid;
  logic [7:0]  desc_hold_index;
  logic [63:0] desc_hold_data;
  logic        fetch_issue;
  logic        desc_write_now;

  sbd_sram_1p_256x64 u_desc (
    .clk        (clk),
    .enable     (table_enable),
    .write_en   (table_write),
    .addr       (table_addr),
    .write_data (desc_hold_data),
    .read_data  (table_read_data)
  );

  // Ring descriptor writes wait while the scheduler reads
  assign desc_capture   = desc_request_sync & !desc_ack & !desc_hold_valid & !table_write;
  assign desc_write_now = desc_hold_valid & !fetch_issue;

  // Request and acknowledge handshake. The acknowledge rises at the edge
  // where the macro takes the write. A core reset before then clears the
  // acknowledge, so the same descriptor is written again after the release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_hold_valid <= 1'b0;
      desc_ack        <= 1'b0;
    end else begin
      if (desc_capture) begin
        desc_hold_valid <= 1'b1;
      end else if (desc_write_now) begin
        desc_hold_valid <= 1'b0;
      end

      if (table_write) begin
        desc_ack <= 1'b1;
      end else if (!desc_request_sync) begin
        desc_ack <= 1'b0;
      end
    end
  end

  // Held index and data have no reset, so the macro's data pins never change
  // with a core reset
  always_ff @(posedge clk) begin
    if (desc_capture) begin
      desc_hold_index <= desc_index;
      desc_hold_data  <= desc_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor lookahead
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [27:0] addr;
    logic [16:0] length;
    logic        continued;
  } segment_t;

  logic [8:0]          fetch_index;
  logic                read_stage1;
  logic                read_stage2;
  logic                desc_valid;
  logic [63:0]         desc_word;
  segment_t            desc_segment;
  segment_t            head_segment;
  segment_t            next_segment;
  logic                head_valid_seg;
  logic                next_valid_seg;
  logic [8:0]          push_index;
  logic [LaneBits-1:0] push_lane;
  logic                push;
  logic                push_last;
  logic [LANES-1:0]    lane_active;
  logic [LANES-1:0]    seg_push_q;

  assign fetch_issue = active & (fetch_index != segment_count) & !read_stage1 & !read_stage2 & !desc_valid
                     & !(head_valid_seg & next_valid_seg);

  // Table port registers. The core reset reaches the enables synchronously
  // and the address not at all, so the macro pins change only at clk_core
  // edges and a reset cannot write a wrong entry. An access loaded before
  // the reset completes at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= 1'b0;
      table_write  <= 1'b0;
    end else begin
      table_enable <= fetch_issue | desc_write_now;
      table_write  <= desc_write_now;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= fetch_issue ? (cfg_run_first + fetch_index[7:0]) : desc_hold_index;
  end

  // Read data is registered with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_word <= '0;
    end else begin
      desc_word <= table_read_data;
    end
  end

  assign desc_segment.addr      = desc_word[27:0];
  assign desc_segment.length    = (desc_word[43:28] == 16'd0) ? 17'h10000 : {1'b0, desc_word[43:28]};
  assign desc_segment.continued = desc_word[44];

  assign push_last = (push_index + 9'd1 == segment_count);
  assign push      = active & head_valid_seg & (next_valid_seg | push_last)
                   & !lane_active[push_lane] & seg_room[push_lane] & !seg_push_q[push_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index    <= '0;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      desc_valid     <= 1'b0;
      head_valid_seg <= 1'b0;
      next_valid_seg <= 1'b0;
      head_segment   <= '0;
      next_segment   <= '0;
      push_index     <= '0;
      push_lane      <= '0;
    end else if (run_start || run_abort) begin
      fetch_index    <= '0;
      read_stage1    <= 1'b0;
      read_stage2    <= 1'b0;
      desc_valid     <= 1'b0;
      head_valid_seg <= 1'b0;
      next_valid_seg <= 1'b0;
      push_index     <= '0;
      push_lane      <= '0;
    end else begin
      read_stage1 <= fetch_issue;
      read_stage2 <= read_stage1;
      desc_valid  <= read_stage2;

      if (fetch_issue) begin
        fetch_index <= fetch_index + 9'd1;
      end

      // Queue of two: head is the next segment to push, next its successor
      if (push) begin
        push_index <= push_index + 9'd1;
        push_lane  <= (push_lane == LaneBits'(LANES - 1)) ? '0 : push_lane + 1'b1;
      end

      if (push) begin
        if (desc_valid && !next_valid_seg) begin
          head_segment   <= desc_segment;
          head_valid_seg <= 1'b1;
          next_valid_seg <= 1'b0;
        end else if (desc_valid) begin
          head_segment   <= next_segment;
          next_segment   <= desc_segment;
          head_valid_seg <= 1'b1;
          next_valid_seg <= 1'b1;
        end else begin
          head_segment   <= next_segment;
          head_valid_seg <= next_valid_seg;
          next_valid_seg <= 1'b0;
        end
      end else if (desc_valid) begin
        if (!head_valid_seg) begin
          head_segment   <= desc_segment;
          head_valid_seg <= 1'b1;
        end else begin
          next_segment   <= desc_segment;
          next_valid_seg <= 1'b1;
        end
      end
    end
  end

  // Segment push to the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_push_q              <= '0;
      seg_number              <= '0;
      seg_length              <= '0;
      seg_continued           <= 1'b0;
      seg_successor_continued <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        seg_push_q[k] <= push & (push_lane == LaneBits'(k));
      end
      if (push) begin
        seg_number              <= push_index[7:0];
        seg_length              <= head_segment.length;
        seg_continued           <= head_segment.continued & (push_index != 9'd0);
        seg_successor_continued <= !push_last & next_segment.continued;
      end
    end
  end

  assign seg_push = seg_push_q;

  // ---------------------------------------------------------------------------
  // Request issue
  // ---------------------------------------------------------------------------

  logic [27:0]         lane_addr [LANES];
  logic [16:0]         lane_left [LANES];
  logic [7:0]          lane_credit [LANES];
  logic [1:0]          lane_age [LANES];
  logic [LANES-1:0]    lane_pending;
  logic [LANES-1:0]    lane_ticked;
  logic [LANES-1:0]    eligible;
  logic [LaneBits-1:0] rr_next;
  logic                issue;
  logic [LaneBits-1:0] issue_lane;
  logic [27:0]         issue_addr;
  logic [6:0]          tag_count;
  logic                skid_valid;
  logic [27:0]         skid_addr;
  logic [LaneBits-1:0] skid_lane;
  logic [LaneBits-1:0] req_lane;
  logic                accepted;
  logic [LaneBits-1:0] accepted_lane;

  // A lane may issue only once its previous request is accepted and at least
  // two cycles old, so requests of one lane are accepted four cycles apart.
  for (genvar k = 0; k < LANES; k++) begin : g_eligible
    assign eligible[k] = active & lane_active[k] & (lane_credit[k] != 8'd0) & !lane_pending[k]
                       & (lane_age[k] >= 2'd2);
  end

  // Round robin from the lane after the last issue
  always_comb begin
    logic found;
    logic [LaneBits:0] index;
    found      = 1'b0;
    issue_lane = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      index = {1'b0, rr_next} + (LaneBits + 1)'(offset);
      if (index >= (LaneBits + 1)'(LANES)) begin
        index = index - (LaneBits + 1)'(LANES);
      end
      if (!found && eligible[index[LaneBits-1:0]]) begin
        found      = 1'b1;
        issue_lane = index[LaneBits-1:0];
      end
    end
    issue      = found & !skid_valid & (tag_count != 7'(TagDepth));
    issue_addr = lane_addr[issue_lane];
  end

  // Per-lane segment progress, credit and request age
  for (genvar k = 0; k < LANES; k++) begin : g_lane_state
    logic issue_here;
    logic credit_here;

    assign issue_here  = issue & (issue_lane == LaneBits'(k));
    // A stopped lane clock leaves credit_return at its last value
    assign credit_here = credit_return[k] & lane_ticked[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_addr[k]    <= '0;
        lane_left[k]    <= '0;
        lane_active[k]  <= 1'b0;
        lane_credit[k]  <= 8'(LaneCredit);
        lane_age[k]     <= 2'd3;
        lane_pending[k] <= 1'b0;
        lane_ticked[k]  <= 1'b1;
      end else begin
        lane_ticked[k] <= lane_gate_en[k];

        if (run_abort) begin
          lane_left[k]   <= '0;
          lane_active[k] <= 1'b0;
        end else if (push && push_lane == LaneBits'(k)) begin
          lane_addr[k]   <= head_segment.addr;
          lane_left[k]   <= head_segment.length;
          lane_active[k] <= 1'b1;
        end else if (issue_here) begin
          lane_addr[k]   <= lane_addr[k] + 28'd1;
          lane_left[k]   <= lane_left[k] - 17'd1;
          lane_active[k] <= (lane_left[k] != 17'd1);
        end

        if (run_clear) begin
          lane_credit[k] <= 8'(LaneCredit);
        end else if (issue_here && !credit_here) begin
          lane_credit[k] <= lane_credit[k] - 8'd1;
        end else if (!issue_here && credit_here) begin
          lane_credit[k] <= lane_credit[k] + 8'd1;
        end

        if (issue_here) begin
          lane_pending[k] <= 1'b1;
        end else if (accepted && accepted_lane == LaneBits'(k)) begin
          lane_pending[k] <= 1'b0;
        end

        if (accepted && accepted_lane == LaneBits'(k)) begin
          lane_age[k] <= 2'd1;
        end else if (lane_age[k] != 2'd3) begin
          lane_age[k] <= lane_age[k] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rr_next <= '0;
    end else if (issue) begin
      rr_next <= (issue_lane == LaneBits'(LANES - 1)) ? '0 : issue_lane + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request output register and skid
  // ---------------------------------------------------------------------------

  // Only the output register and the skid flag depend on mem_req_ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_addr  <= '0;
      req_lane      <= '0;
      skid_valid    <= 1'b0;
      skid_addr     <= '0;
      skid_lane     <= '0;
    end else if (!mem_req_valid || mem_req_ready) begin
      if (skid_valid) begin
        mem_req_valid <= 1'b1;
        mem_req_addr  <= skid_addr;
        req_lane      <= skid_lane;
        skid_valid    <= 1'b0;
      end else if (issue) begin
        mem_req_valid <= 1'b1;
        mem_req_addr  <= issue_addr;
        req_lane      <= issue_lane;
      end else begin
        mem_req_valid <= 1'b0;
      end
    end else if (issue) begin
      skid_valid <= 1'b1;
      skid_addr  <= issue_addr;
      skid_lane  <= issue_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted      <= 1'b0;
      accepted_lane <= '0;
    end else begin
      accepted      <= mem_req_valid & mem_req_ready;
      accepted_lane <= req_lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag FIFO
  // ---------------------------------------------------------------------------

  // The head entry is held in its own register so that the lane of a
  // returning word comes straight from a flop.
  logic [LaneBits-1:0] tag_memory [TagDepth];
  logic [5:0]          tag_write_ptr;
  logic [5:0]          tag_read_ptr;
  logic [6:0]          tag_stored;
  logic                head_valid;
  logic [LaneBits-1:0] head_lane;
  logic                head_free;
  logic                tag_pop;
  logic                tag_bypass;
  logic                tag_write;

  assign tag_pop    = port_valid & head_valid;
  assign head_free  = !head_valid | tag_pop;
  assign tag_bypass = head_free & (tag_stored == 7'd0) & issue;
  assign tag_write  = issue & !tag_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < TagDepth; entry++) begin
        tag_memory[entry] <= '0;
      end
    end else if (tag_write) begin
      tag_memory[tag_write_ptr] <= issue_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_ptr <= '0;
      tag_read_ptr  <= '0;
      tag_stored    <= '0;
      tag_count     <= '0;
      head_valid    <= 1'b0;
      head_lane     <= '0;
    end else begin
      if (tag_write) begin
        tag_write_ptr <= tag_write_ptr + 6'd1;
      end

      if (head_free && tag_stored != 7'd0) begin
        head_valid   <= 1'b1;
        head_lane    <= tag_memory[tag_read_ptr];
        tag_read_ptr <= tag_read_ptr + 6'd1;
      end else if (tag_bypass) begin
        head_valid   <= 1'b1;
        head_lane    <= issue_lane;
      end else if (head_free) begin
        head_valid   <= 1'b0;
      end

      tag_stored <= tag_stored + 7'(tag_write) - 7'(head_free && tag_stored != 7'd0);
      tag_count  <= tag_count + 7'(issue) - 7'(tag_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Returned words
  // ---------------------------------------------------------------------------

  // Words of an aborted run still return and are dropped
  for (genvar k = 0; k < LANES; k++) begin : g_load
    assign sel_load[k] = port_valid & head_valid & (head_lane == LaneBits'(k)) & !stage_full[k] & !draining;
  end

  assign word_error = port_valid & (!head_valid | (!draining & stage_full[head_lane]));

  // ---------------------------------------------------------------------------
  // Run end
  // ---------------------------------------------------------------------------

  assign drained = (tag_count == 7'd0) & !mem_req_valid & !skid_valid & !read_stage1 & !read_stage2;

  assign finished = running & !draining & (clear_count == 3'd0) & (push_index == segment_count)
                  & (lane_active == '0) & (tag_count == 7'd0) & !mem_req_valid & !skid_valid & !port_valid
                  & (stage_busy == '0) & (lane_busy == '0) & (rec_valid == '0) & !res_busy;

  // ---------------------------------------------------------------------------
  // Clock gate enables
  // ---------------------------------------------------------------------------

  logic             run_clear_next;
  logic [LANES-1:0] lane_reason;
  logic             sel_reason;
  logic             res_reason;
  logic [1:0]       lane_hang [LANES];
  logic [1:0]       sel_hang;
  logic [1:0]       res_hang;

  assign run_clear_next = run_start | run_abort | draining | (clear_count > 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_clear <= 1'b0;
    end else begin
      run_clear <= run_clear_next;
    end
  end

  // A lane opens in the cycle before the selector's first write of its word
  for (genvar k = 0; k < LANES; k++) begin : g_lane_reason
    assign lane_reason[k] = run_clear_next | run_clear | (push & (push_lane == LaneBits'(k))) | seg_push_q[k]
                          | (port_valid & head_valid & (head_lane == LaneBits'(k))) | stage_busy[k]
                          | lane_busy[k] | rec_valid[k];
  end

  assign sel_reason = run_clear_next | run_clear | (tag_count != 7'd0) | port_valid | (stage_busy != '0);
  assign res_reason = run_clear_next | run_clear | (rec_valid != '0) | res_busy | fifo_clear | ring_abort;

  // Each gate stays open three cycles past its last reason, which covers the
  // registered lane status catching up with a write or a push.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_gate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_hang[k]    <= 2'd3;
        lane_gate_en[k] <= 1'b1;
      end else begin
        lane_hang[k]    <= lane_reason[k] ? 2'd3 : lane_hang[k] - 2'(lane_hang[k] != 2'd0);
        lane_gate_en[k] <= lane_reason[k] | (lane_hang[k] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_hang    <= 2'd3;
      res_hang    <= 2'd3;
      sel_gate_en <= 1'b1;
      res_gate_en <= 1'b1;
    end else begin
      sel_hang    <= sel_reason ? 2'd3 : sel_hang - 2'(sel_hang != 2'd0);
      res_hang    <= res_reason ? 2'd3 : res_hang - 2'(res_hang != 2'd0);
      sel_gate_en <= sel_reason | (sel_hang != 2'd0);
      res_gate_en <= res_reason | (res_hang != 2'd0);
    end
  end

endmodule
